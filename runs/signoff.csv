name,figure,value
vrp,bench_cycles,4973
vrp,bench_index_rate_pct,100
vrp,bench_miss_latency_cycles,9
vrp,cell_area_um2,18939.2
vrp,core_area_um2,55040.1
vrp,die_area_um2,56068.8
vrp,excepted_endpoints,8
vrp,exceptions,6
vrp,hold_slack_ns,0.006315
vrp,max_delays_ns,0.9
vrp,period_ns,0.9
vrp,power_mw,206.897
vrp,setup_slack_ns,0.010573
vrp,synth_cells,105410
vrp,timed_endpoints,82776
vrp,wire_length_um,1.06544e+06
vrp_b0,bench_cycles,4973
vrp_b0,bench_index_rate_pct,100
vrp_b0,bench_miss_latency_cycles,9
vrp_b0,cell_area_um2,18948.4
vrp_b0,core_area_um2,55040.1
vrp_b0,die_area_um2,56068.8
vrp_b0,eco_added_pct,0.111089
vrp_b0,eco_moved_pct,0
vrp_b0,excepted_endpoints,8
vrp_b0,exceptions,6
vrp_b0,hold_slack_ns,0.003824
vrp_b0,max_delays_ns,0.9
vrp_b0,period_ns,0.9
vrp_b0,power_mw,206.899
vrp_b0,setup_slack_ns,0.010612
vrp_b0,synth_cells,105410
vrp_b0,timed_endpoints,82776
vrp_b0,wire_length_um,1.06554e+06
vrp_c0,bench_cycles,4973
vrp_c0,bench_index_rate_pct,100
vrp_c0,bench_miss_latency_cycles,9
vrp_c0,cell_area_um2,19137.7
vrp_c0,core_area_um2,55040.1
vrp_c0,die_area_um2,56068.8
vrp_c0,excepted_endpoints,8
vrp_c0,exceptions,6
vrp_c0,hold_slack_ns,0.000466
vrp_c0,max_delays_ns,0.9
vrp_c0,period_ns,0.9
vrp_c0,power_mw,132.085
vrp_c0,setup_slack_ns,0.020422
vrp_c0,synth_cells,105543
vrp_c0,timed_endpoints,82856
vrp_c0,wire_length_um,1.11142e+06
vrp_c1,bench_cycles,4973
vrp_c1,bench_index_rate_pct,100
vrp_c1,bench_miss_latency_cycles,9
vrp_c1,cell_area_um2,18971.5
vrp_c1,core_area_um2,55040.1
vrp_c1,die_area_um2,56068.8
vrp_c1,excepted_endpoints,8
vrp_c1,exceptions,6
vrp_c1,hold_slack_ns,0.002486
vrp_c1,max_delays_ns,0.9
vrp_c1,period_ns,0.9
vrp_c1,power_mw,130.51
vrp_c1,setup_slack_ns,0.0221
vrp_c1,synth_cells,104981
vrp_c1,timed_endpoints,82856
vrp_c1,wire_length_um,1.06005e+06
