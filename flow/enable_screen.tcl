# Setup slack at the SRAM access enables on a routed database, at the slow corner with its
# extracted parasitics: each SRAM's ce_in, wen_in and ren_in, and the enable of the clock
# gate in front of each SRAM clock pin where there is one. Writes
# $build/reports/6_final_enables.txt, one line a pin, worst first.
source flow/stage.tcl
read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints
stage_settings
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef

set block [ord::get_db_block]

proc slack_at {pin} {
    set paths [find_timing_paths -to $pin -path_delay max -scene slow -group_path_count 1]
    if {![llength $paths]} {
        return [list "" ""]
    }
    set path [lindex $paths 0]
    list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]]
}

set lines {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach {enable clock} {ce_in clk wen_in wclk ren_in rclk} {
        if {[$master findMTerm $enable] eq "NULL"} {
            continue
        }
        set name [$inst getName]
        lassign [slack_at [get_pins $name/$enable]] slack start
        lappend lines [list $slack $name/$enable $start]

        # the gate that drives the clock pin, if any
        set clock_net [[$inst findITerm $clock] getNet]
        if {$clock_net eq "NULL"} {
            continue
        }
        set driver [$clock_net getFirstOutput]
        if {$driver ne "NULL" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
            set gate [[$driver getInst] getName]
            lassign [slack_at [get_pins $gate/ENA]] slack start
            lappend lines [list $slack $gate/ENA $start]
        }
    }
}

set report [open $reports/6_final_enables.txt w]
puts $report "slack_ps pin startpoint (setup, slow corner, extracted)"
foreach line [lsort -real -index 0 [lmap line $lines { expr {[lindex $line 0] eq "" ? [lreplace $line 0 0 1e9] : $line} }]] {
    lassign $line slack pin start
    if {$slack == 1e9} {
        set slack unconstrained
    }
    puts $report "$slack $pin $start"
}
close $report
puts "enables: [llength $lines] pins in $reports/6_final_enables.txt"
