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
