source flow/libraries.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
read_db $build/2_floorplan.odb
read_sdc constraints/vrp_func.sdc
read_sdc constraints/vrp_update.sdc
source $platform/setRC.tcl

# The functional constraints hold scan_en at 0. The flow frees it, so that the chains get
# hold repair and scan_en gets its buffer tree. Shift timing itself is judged at sign-off.
unset_case_analysis [get_ports scan_en]

set_dont_use {*DFFHQx4* *DFFLQx4* *DFFASRHQN* *DHLx* *DLLx* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}
set_routing_layers -signal M2-M7 -clock M2-M7

# first placement, then the chains, which follow it
global_placement -timing_driven -routability_driven -density 0.70
source flow/scan_stitch.tcl

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# legalizing moves cells, so slews are repaired once more on the final places
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/3_place_setup.txt
report_wns > $reports/3_place_summary.txt
report_tns >> $reports/3_place_summary.txt
report_design_area >> $reports/3_place_summary.txt
report_check_types -max_slew -max_capacitance -violators >> $reports/3_place_summary.txt
report_failing_paths -format tsv -file $reports/3_place_failing.tsv

write_db $build/3_place.odb
write_def $build/3_place.def

# congestion, from a trial route of a copy
set routable [check_routability -allow_congestion -report_file $reports/3_place_congestion.rpt]
puts "place: routable $routable"
