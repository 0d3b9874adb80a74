set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# The core top may deliver clk and lite_clk up to 50 ps apart at the pins, so every
# path between the two domains carries that skew on top of the base uncertainty.
set_clock_uncertainty -setup 77 -from [get_clocks clk] -to [get_clocks lite_clk]
set_clock_uncertainty -setup 77 -from [get_clocks lite_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 55 -from [get_clocks clk] -to [get_clocks lite_clk]
set_clock_uncertainty -hold 55 -from [get_clocks lite_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at the typical corner only, so they take twice the cell derate.
set memories [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# transition limits
set_max_transition 160 [current_design]
set_max_transition 120 -clock_path [all_clocks]

# budget of one interface, from the clock at its registers
proc budget {clock delay ports} {
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $delay $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $delay $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}
