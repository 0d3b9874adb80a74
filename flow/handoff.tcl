# hand-off views of the final layout, one corner a session
# With both corners loaded, the fast view would take the slow corner's delays.
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64}
set process [dict get {slow SS fast FF} $corner]
set out $build/handoff
file mkdir $out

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
foreach sdc $::env(VIEW_SDC) {
    read_sdc $sdc
}

# The block's own port environment stays out of the view, since the top brings its own
# drivers and loads.
set_drive 0 [all_inputs]
set_load 0 [all_outputs]

write_timing_model -library_name vrp_$corner $out/vrp_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $out/vrp.lef
}
