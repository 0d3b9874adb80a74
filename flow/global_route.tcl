source flow/stage.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints
stage_settings

# M5 kept off the pin edge of macros whose M4 supply stripes end close to their pins
# On the 128x64 register file they end 24 nm inside the pins. A via dropped onto a pin
# there gets a patch for M4's minimum area that the router lays inward, over the stripes.
# With M5 blocked over the pin edge, every pin is left on M4, away from the macro.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set pin_edge ""
    set stripe_edge ""
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $m4} {
                    continue
                }
                if {[$mterm getSigType] in {POWER GROUND}} {
                    set stripe_edge [expr {$stripe_edge eq "" ? [$box xMin] : min($stripe_edge, [$box xMin])}]
                } else {
                    set pin_edge [expr {$pin_edge eq "" ? [$box xMax] : max($pin_edge, [$box xMax])}]
                }
            }
        }
    }
    if {$pin_edge eq "" || $stripe_edge eq "" || $stripe_edge - $pin_edge >= 0.05 * $dbu} {
        continue
    }
    set box [$inst getBBox]
    set reach [expr {round(0.03 * $dbu)}]
    if {[$inst getOrient] in {R0 MX}} {
        set strip [list [expr {[$box xMin] - $reach}] [expr {[$box xMin] + $pin_edge + $reach}]]
    } else {
        set strip [list [expr {[$box xMax] - $pin_edge - $reach}] [expr {[$box xMax] + $reach}]]
    }
    odb::dbObstruction_create $block $m5 [lindex $strip 0] [$box yMin] [lindex $strip 1] [$box yMax]
    puts "global route: M5 kept off the pins of [$inst getName]"
}

global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# repair on the global routes
# The routed wires to the index SRAMs' data pins come out longer than these estimates, by up
# to a quarter in transition, so transition is repaired 20% under its limit.
global_route -start_incremental
repair_design -slew_margin 20
repair_timing -setup
repair_timing -hold -hold_margin 5
repair_design -slew_margin 20
detailed_placement
global_route -end_incremental

check_antennas -report_file $reports/5_1_grt_antennas.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/5_1_grt_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/5_1_grt_hold.txt
report_wns > $reports/5_1_grt_summary.txt
report_tns >> $reports/5_1_grt_summary.txt
report_worst_slack -min >> $reports/5_1_grt_summary.txt
report_design_area >> $reports/5_1_grt_summary.txt
report_check_types -max_slew -max_capacitance -violators >> $reports/5_1_grt_summary.txt
report_failing_paths -format tsv -file $reports/5_1_grt_failing.tsv

write_db $build/5_1_grt.odb
write_def $build/5_1_grt.def
