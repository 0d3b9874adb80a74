# one hand-off SDC read into a fresh timing run of the final netlist, as chip integration would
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
read_verilog $::env(NETLIST)
link_design vrp
read_spef $::env(SPEF)

# The log between the two markers holds only what read_sdc said.
puts "sdc begin $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
puts "sdc end"
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
