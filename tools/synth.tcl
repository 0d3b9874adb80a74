# gatesyn tools/synth.tcl OUT_DIR LANES SDC RTL_FILES..
lassign $argv out_dir lanes sdc
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]

# libraries at the slow corner, lvt first so that flops and clock buffers take it
set libs {}
foreach vt {LVT SLVT RVT} {
    foreach group {SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz
                   OA_${vt}_SS_nldm_211120.lib.gz} {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
foreach memory {fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64} {
    lappend libs $platform/lib/NLDM/$memory.lib
}
read_liberty $libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$memory.lef
}
source $platform/setRC.tcl

# Every flop must have a scan twin: DFFHQN maps to SDFH and DFFLQN to SDFL, while the
# Q-output flops, set/reset flops and latches have none. Scan and clock-gate cells are
# placed by the flow and by the RTL, never by synthesis.
set_dont_use {*DFFHQx4* *DFFLQx4* *DFFASRHQN* *DHLx* *DLLx* *SDF* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Logic maps to lvt and, where that is too slow, slvt. The rvt library is read for the
# clock gates that the RTL instantiates and for leakage recovery after placement.
set_dont_use {*_ASAP7_75t_R}

# registers kept by name and polarity for the equivalence checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top vrp -parameter LANES=$lanes $rtl_files
link_design

# Clock gates are instantiated in the RTL; some are always enabled in a given
# configuration and would otherwise be dropped.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

read_sdc -read_dir /opt/signoff $sdc

# The port budgets count from the mean clock arrival at the port registers, which the SDC
# can only name once the tree is built. An ideal latency near the tree's insertion at SS
# puts ports and registers on one edge meanwhile. Without it the estimate charges its own
# tree to every output and none to the inputs.
set_clock_latency 280 [all_clocks]

synthesize -effort medium -stages $out_dir/stages
write_netlist $out_dir/synth.v

report_results > $out_dir/synth_results.txt
report_estimate -path_count 2 > $out_dir/synth_estimate.txt
report_cell_usage -flat > $out_dir/synth_cells.txt

# threshold mix: slvt is capped at 35% of the cells
set counts [dict create L 0 SL 0 R 0 other 0]
set netlist [open $out_dir/synth.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*\S+_ASAP7_75t_(SL|L|R)\s} $line -> vt]} {
        dict incr counts $vt
    } elseif {[regexp {^\s*fake\S+\s} $line]} {
        dict incr counts other
    }
}
close $netlist
set total 0
dict for {vt count} $counts { incr total $count }
set slvt_share [expr {100.0 * [dict get $counts SL] / $total}]
set report [open $out_dir/synth_vt.txt w]
puts $report [format "cells %d  lvt %d  slvt %d  rvt %d  macros %d  slvt share %.1f%%" \
    $total [dict get $counts L] [dict get $counts SL] [dict get $counts R] [dict get $counts other] $slvt_share]
close $report
puts [format "synthesis: %d cells, slvt %.1f%%" $total $slvt_share]
if {$slvt_share > 35.0} {
    error "slvt share [format %.1f $slvt_share]% is above the 35% cap"
}
