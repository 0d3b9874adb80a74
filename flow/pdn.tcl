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
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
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
# row of points along the M9 strap of its net that runs under the middle of the square.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getBBox]
set sources {}
foreach {net_name offset} {VDD 20.0 VSS 40.0} {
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
    for {set y $offset} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + 40.0}]} {
        for {set x $offset} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + 40.0}]} {
            set nearest {}
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                set centre [expr {($x0 + $x1) / 2.0}]
                if {abs($centre - $x) <= 5.0 && $y - 4.0 >= $y0 && $y + 4.0 <= $y1} {
                    if {$nearest eq "" || abs($centre - $x) < abs($nearest - $x)} {
                        set nearest $centre
                    }
                }
            }
            if {$nearest ne ""} {
                foreach step {-4.0 -2.0 0.0 2.0 4.0} {
                    lappend points [format {["M9", %.3f, %.3f]} $nearest [expr {$y + $step}]]
                }
            }
        }
    }
    puts "pdn: [expr {[llength $points] / 5}] feeds on $net_name"
    lappend sources "sources.$net_name = \[\n    [join $points ",\n    "]\n\]"
}
set out [open $build/reports/power_sources.toml w]
puts $out [join $sources \n]
close $out

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
