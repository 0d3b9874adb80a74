# Worst paths of a sign-off run, for its record: the run's own database and parasitics of
# one corner, timed with one mode's constraints as sign-off times them (propagated clocks,
# on-chip variation). One corner a session, so that no clock latency mixes corners.
# Run in openroad with SIGNOFF_RUN (build/signoff/NAME), CORNER (SS or FF), MODE_SDC and
# PATH_REPORT (the output file).
set run $::env(SIGNOFF_RUN)
set corner $::env(CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The sequential views are sign-off's own copies, whose clock gates pass the clock while
# their test enable is held at 1, as in shift mode. The kit's views pass no edge there.
foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        set view $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
        if {$group eq "SEQ"} {
            set view $run/liberty[file normalize $view]
        }
        read_liberty $view
    }
}
foreach memory {fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$memory.lib
}
read_db $run/layout/final.odb

# The port budgets ask for the clock's mean arrival at the port registers, so the
# parasitics are read ahead of the constraints, and again after them, since the timer
# keeps each net's reduced model from the first reading.
read_spef $run/parasitics/$corner.spef
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
    source $sdc
}
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
read_spef $run/parasitics/$corner.spef

set out $::env(PATH_REPORT)
set fields {-format full_clock_expanded -fields {fanout cap slew} -digits 4}
foreach {side label} {max setup min hold} {
    exec echo "== worst $label path, $corner" >> $out
    report_checks -path_delay $side -group_path_count 1 {*}$fields >> $out
    exec echo "== endpoints within 20 ps of the $label limit, $corner" >> $out
    report_checks -path_delay $side -slack_max 20 -group_path_count 100000 -format end >> $out
    foreach {from to} {clk lite_clk lite_clk clk} {
        exec echo "== worst $label path from $from registers to $to registers, $corner" >> $out
        report_checks -path_delay $side -from [all_registers -clock $from] -to [all_registers -clock $to] \
            {*}$fields >> $out
    }
}

# register-to-register setup by receiving unit, to place the worst path in the pipeline
if {[info exists ::env(PATH_UNITS)] && $::env(PATH_UNITS) ne ""} {
    foreach unit $::env(PATH_UNITS) {
        exec echo "== worst register-to-register setup path into $unit, $corner" >> $out
        report_checks -path_delay max -from [all_registers] -to [get_cells $unit.*] {*}$fields >> $out
    }
}

# named structures, as pairs of register patterns: from, to
if {[info exists ::env(PATH_PAIRS)] && $::env(PATH_PAIRS) ne ""} {
    foreach {from to} $::env(PATH_PAIRS) {
        exec echo "== worst setup path from $from to $to, $corner" >> $out
        report_checks -path_delay max -from [get_cells $from] -to [get_cells $to] {*}$fields >> $out
    }
}
