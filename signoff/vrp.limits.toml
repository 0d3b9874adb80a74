# Kapok-VRP sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 160000                      # ceiling: twice the planned 80,000 instances

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                    # M8 and M9 carry power only

[timing]
max_slew_ns = 0.16                  # 0.12 on clock nets, set in the SDC
max_delay_ns = 0.9                  # asynchronous resets reach their synchronizers within one core cycle

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.005, 0.027]

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 1.8
uncertainty_ns = [0.005, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.027]

[[timing.port]]
name = "idx_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "uop_*"
modes = ["func"]
input_ns = [0.0, 0.495]
output_ns = [0.0, 0.495]

[[timing.port]]
name = "sct_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]

[[timing.port]]
name = "miss_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "cmp_*"
modes = ["func"]
input_ns = [0.0, 0.315]
output_ns = [0.0, 0.315]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.81]
output_ns = [0.0, 0.81]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[power.macro_mw]
fakeram7_64x28 = 1.5
fakeregfile_128x64 = 3.0
fakeregfile_64x64 = 3.0
fakeram7_64x256 = 6.0

[[goal]]
figure = "bench_index_rate_pct"     # gather-only workload, indices per cycle as a share of LANES
min = 99

[[goal]]
figure = "bench_miss_latency_cycles"   # index line in to miss request out, uncontended
max = 12

[[goal]]
figure = "die_area_um2"             # the outline fixed at RTL freeze: 60% over the L, a 273.24 x 205.20 um box
max = 56069
