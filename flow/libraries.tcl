set platform $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64}

# slow corner for setup, fast corner for hold; the SRAMs have a typical view only
define_corners slow fast
foreach {corner process date} {slow SS 220123 fast FF 220123} {
    foreach vt {LVT SLVT RVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_$date.lib
        foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process].lib.gz
        }
    }
    foreach memory $memories {
        read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
    }
}
