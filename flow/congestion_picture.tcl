set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set stage $::env(PICTURE_STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$memory.lef
}
read_def $build/$stage.def

# The routing demand that the placement's nets make (RUDY), over the cells and macros. It
# stands beside the router's own congestion figures in the stage's log.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -width 1600 [file normalize $build/reports/${stage}_congestion.png]
exit
