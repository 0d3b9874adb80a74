create_clock -name clk -period 900 [get_ports clk]
create_clock -name lite_clk -period 1800 [get_ports lite_clk]

# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/vrp_common.sdc

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# index line
budget $core 360 {idx_valid idx_data[*] idx_ready}

# micro-op
budget $core 495 {uop_valid uop_data[*] uop_ready}

# scatter insert and retire
budget $core 450 {sct_*}

# fill return
budget $core 405 {fill_*}

# miss request
budget $core 450 {miss_*}

# completion
budget $core 315 {cmp_*}

# scan ports, which in this mode only see the chain ends
budget $core 450 {scan_in[*] scan_out[*]}

# axi4-lite
budget $lite 810 {axi_*}

# rst_n and lite_rst_n are asynchronous and feed only the first stage of their own
# synchronizer. The wire is bounded to one core cycle, and hold is left out because
# the synchronizer resolves a late or early edge.
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_n lite_rst_n}]
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]
