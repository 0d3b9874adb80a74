source flow/stage.tcl
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_constraints
stage_settings

detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1

# fill, without decap cells, whose metal can come too close to the wires
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLER_ASAP7_75t_R
                  FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

source flow/route_markers.tcl
count_route_markers $reports/5_route_drc.rpt $reports/5_route_markers.txt
check_antennas -report_file $reports/5_route_antennas.rpt

write_db $build/5_route.odb
write_def $build/5_route.def
