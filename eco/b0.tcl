source flow/stage.tcl
source flow/clock_measure.tcl
set start $::env(ECO_START)
# The ECO keeps the 5 ps of hold margin over the sign-off uncertainty that every repair of
# the A0 flow keeps, for the difference between these estimates and sign-off's, and for the
# rerouting that follows.
set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
file mkdir $reports

read_db $start/6_final.odb
set ::clock_tree_built 1
read_constraints
read_sdc constraints/vrp_b0.sdc
stage_settings
read_spef -corner slow $start/6_final.spef
read_spef -corner fast $start/6_final.spef

set block [ord::get_db_block]

# B0 figures on the A0 layout
proc summary {file} {
    set out [open $file w]
    foreach corner {slow fast} {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        puts $out [format "%s setup %.2f hold %.2f" $corner $setup $hold]
    }
    puts $out "hold endpoints [llength [sta::find_timing_paths -path_delay min -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]"
    puts $out "slew pins [sta::max_slew_violation_count]"
    puts $out "capacitance pins [sta::max_capacitance_violation_count]"
    close $out
}
proc lines {file} {
    set source [open $file]
    set text [string trim [read $source]]
    close $source
    string map {"\n" "; "} $text
}

summary $reports/eco_start.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} > $reports/eco_start_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_start_electrical.txt
puts "eco start: [lines $reports/eco_start.txt]"

# start places, to count what the ECO adds, resizes and moves
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}

# Only hold misses below the margin and electrical misses call for an edit. Without them
# the B0 database is the A0 database under B0's constraints.
set hold_misses [llength [sta::find_timing_paths -path_delay min -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $hold_misses hold endpoints under ${margin} ps, $electrical electrical misses"

if {$hold_misses || $electrical} {
    # Every A0 cell is locked, so legalization moves only the cells that the ECO adds.
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    global_route -start_incremental
    repair_design
    # Hold cells only, and only where an end misses the margin: no A0 cell is moved, and the
    # clock tree stays as it is.
    repair_timing -hold -hold_margin $margin -hold_missed_only -setup_margin 0 -max_buffer_percent 3 \
        -skip_cell_moves -skip_placing_again
    detailed_placement
    check_placement

    # The wires of every net that reaches a new or resized cell are laid again.
    set changed_nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [$inst getMaster]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set changed_nets [$net getName] $net
            }
        }
    }
    dict for {name net} $changed_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $changed_nets] nets to route again"
    global_route -end_incremental

    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
    filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLER_ASAP7_75t_R
                      FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R}
    global_connect
    check_placement

    # router markers, counted apart at the notch as in the A0 route
    detailed_route -check_only -output_drc $reports/eco_route_drc.rpt
    set xs [lsort -integer -unique [lmap point [[$block getDieAreaPolygon] getPoints] { lindex $point 0 }]]
    set ys [lsort -integer -unique [lmap point [[$block getDieAreaPolygon] getPoints] { lindex $point 1 }]]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set notch_x [expr {[lindex $xs 1] / double($dbu)}]
    set notch_y [expr {[lindex $ys 1] / double($dbu)}]
    set markers 0
    set at_notch 0
    set source [open $reports/eco_route_drc.rpt]
    set text [read $source]
    close $source
    foreach {all sources x0 y0} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        incr markers
        if {[regexp {obstruction:\s*$} $sources] && $x0 >= $notch_x - 0.001 && $y0 >= $notch_y - 0.001} {
            incr at_notch
        }
    }
    set out [open $reports/eco_route_markers.txt w]
    puts $out "violations [expr {$markers - $at_notch}]"
    puts $out "notch $at_notch"
    close $out
} else {
    file copy -force $start/reports/5_route_markers.txt $reports/eco_route_markers.txt
}
puts "eco route: [lines $reports/eco_route_markers.txt]"

# added, resized and moved cells, fill apart
set counts [dict create cells 0 added 0 resized 0 moved 0 removed 0]
set seen {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    dict incr counts cells
    if {![dict exists $start_cells $name]} {
        dict incr counts added
        continue
    }
    lappend seen $name
    lassign [dict get $start_cells $name] master location orient
    if {$master ne [$inst getMaster]} {
        dict incr counts resized
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        dict incr counts moved
    }
}
set seen [lsort $seen]
dict for {name cell} $start_cells {
    if {![string match FILLER* [[lindex $cell 0] getName]] && [lsearch -sorted $seen $name] < 0} {
        dict incr counts removed
    }
}
set out [open $reports/eco_changes.txt w]
set start_count [expr {[dict get $counts cells] - [dict get $counts added] + [dict get $counts removed]}]
puts $out "start cells $start_count"
foreach key {added resized moved removed} {
    set count [dict get $counts $key]
    puts $out [format "%s %d %.3f%%" $key $count [expr {100.0 * $count / $start_count}]]
}
close $out
puts "eco: [lines $reports/eco_changes.txt]"

write_db $build/6_final.odb
write_def $build/6_final.def

# B0 figures on the extracted B0 layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
summary $reports/6_final_summary.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/6_final_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/6_final_hold.txt
puts "eco end: [lines $reports/6_final_summary.txt]"

set ::stage 6_final
source flow/clock_report.tcl
