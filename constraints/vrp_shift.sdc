create_clock -name clk -period 10000 [get_ports clk]
create_clock -name lite_clk -period 10000 [get_ports lite_clk]

# Shift mode: scan_en is held at 1, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source constraints/vrp_common.sdc

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# scan chains, the last of which holds the lite_clk registers
budget $core 4000 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                   scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}
budget $core 4000 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                   scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}
budget $lite 4000 {scan_in[15] scan_out[15]}

# functional ports
budget $core 4000 {idx_* uop_* sct_* fill_* miss_* cmp_*}
budget $lite 4000 {axi_*}

# The reset pins are held by the tester and reach the first stage of their synchronizer
# only through a data pin that scan_en deselects. They are bounded as in functional mode,
# with no hold check, because that pin captures nothing during a shift.
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_n lite_rst_n}]
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]
