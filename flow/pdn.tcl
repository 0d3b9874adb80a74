source flow/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/2_2_scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5 to M7, and a mesh on M8 and M9 that carries
# nothing but power
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.6 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.5
# The M9 offset puts a VSS strap under the east column of VSS bumps, over the die's last
# 8 um, as well as under every other bump of each rail.
add_pdn_stripe -grid core -layer M9 -width 4.0 -spacing 1.0 -pitch 10.0 -offset 7.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 and between M8 and M9 break the kit's cut
# spacing, so their cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 supply pins are reached by the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo 1.0
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# feed points for the drop analysis
# The core's bumps sit over the block on a 40 um pitch for each rail, the VSS grid offset
# by half a pitch from the VDD grid. Each bump is a 10 um square on M9, so each feed is a
# row of points along each M9 strap of its net that runs under the square.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getBBox]
set sources {}
foreach {net_name offset} {VDD 10.0 VSS 30.0} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend straps [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire yMin] / double($dbu)}] \
                                     [expr {[$wire xMax] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
            }
        }
    }
    set points {}
    set feeds 0
    for {set y $offset} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + 40.0}]} {
        for {set x $offset} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + 40.0}]} {
            set fed 0
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                set left [expr {max($x0, $x - 5.0)}]
                set right [expr {min($x1, $x + 5.0)}]
                if {$right - $left < 1.6} {
                    continue
                }
                foreach step {-4.0 -2.0 0.0 2.0 4.0} {
                    set point_y [expr {$y + $step}]
                    if {$point_y >= $y0 + 0.8 && $point_y <= $y1 - 0.8} {
                        lappend points [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2.0}] $point_y]
                        set fed 1
                    }
                }
            }
            incr feeds $fed
        }
    }
    puts "pdn: $feeds feeds on $net_name, [llength $points] points"
    lappend sources "sources.$net_name = \[\n    [join $points ",\n    "]\n\]"
}
set out [open $build/reports/power_sources.toml w]
puts $out [join $sources \n]
close $out

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
