# hand-off constraints of one mode at one corner, written from the final layout's timing
# Every budget is written with the register that sign-off's mean clock arrival picks at
# this corner, so the file sources nothing and needs no clock-tree variable to load.
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64}
set process [dict get {slow SS fast FF} $corner]

foreach vt {LVT SLVT RVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process].lib.gz
    }
}
foreach memory $memories {
    read_liberty $platform/lib/NLDM/$memory.lib
}
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
    read_sdc $sdc
}

write_sdc -no_timestamp $::env(SDC_OUT)
