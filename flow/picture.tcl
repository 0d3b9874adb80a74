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

# cells, macros and pins, without wires
gui::set_display_controls "Nets/*" visible false

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -area $area -width $width [file normalize $build/reports/$stage.png]
exit
