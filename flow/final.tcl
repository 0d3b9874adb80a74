source flow/stage.tcl
source flow/clock_measure.tcl
read_db $build/5_2_eco.odb
set ::clock_tree_built 1
read_constraints
stage_settings

# database and views, before extraction drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def

# The kit has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/6_final_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/6_final_hold.txt
report_wns > $reports/6_final_summary.txt
report_tns >> $reports/6_final_summary.txt
report_worst_slack -min >> $reports/6_final_summary.txt
report_design_area >> $reports/6_final_summary.txt
report_check_types -max_slew -max_capacitance -violators >> $reports/6_final_summary.txt
report_failing_paths -format tsv -file $reports/6_final_failing.tsv

set ::stage 6_final
source flow/clock_report.tcl
