name,figure,value
dru,bench_bist_end_ns,3397.7
dru,bench_bist_start_ns,1397.7
dru,bench_latency_extra_cycles,10
dru,bench_pixels_per_cycle,2
dru,bench_workload_end_ns,20478.7
dru,bench_workload_start_ns,592.3
dru,cell_area_um2,5583
dru,core_area_um2,29002
dru,die_area_um2,30408.6
dru,excepted_endpoints,1590
dru,exceptions,28
dru,hold_slack_ns,0.018023
dru,max_delays_ns,14.8
dru,period_ns,0.8
dru,power_mw,27.6791
dru,setup_slack_ns,0.077975
dru,synth_cells,25388
dru,timed_endpoints,101259
dru,wire_length_um,302661
dru-lb256,bench_bist_end_ns,3397.7
dru-lb256,bench_bist_start_ns,1397.7
dru-lb256,bench_latency_extra_cycles,10
dru-lb256,bench_pixels_per_cycle,2
dru-lb256,bench_workload_end_ns,20478.7
dru-lb256,bench_workload_start_ns,592.3
dru-lb256,cell_area_um2,5755.79
dru-lb256,core_area_um2,29262.6
dru-lb256,die_area_um2,30675.6
dru-lb256,excepted_endpoints,1586
dru-lb256,exceptions,28
dru-lb256,hold_slack_ns,0.017663
dru-lb256,max_delays_ns,14.8
dru-lb256,period_ns,0.8
dru-lb256,power_mw,27.9337
dru-lb256,setup_slack_ns,0.083284
dru-lb256,synth_cells,26285
dru-lb256,timed_endpoints,104592
dru-lb256,wire_length_um,314012
dru-rev2,bench_bist_end_ns,3397.7
dru-rev2,bench_bist_start_ns,1397.7
dru-rev2,bench_latency_extra_cycles,10
dru-rev2,bench_pixels_per_cycle,2
dru-rev2,bench_workload_end_ns,22692
dru-rev2,bench_workload_start_ns,593.3
dru-rev2,cell_area_um2,5536.92
dru-rev2,core_area_um2,29002
dru-rev2,die_area_um2,30408.6
dru-rev2,excepted_endpoints,1566
dru-rev2,exceptions,28
dru-rev2,hold_slack_ns,0.0171
dru-rev2,max_delays_ns,14.889
dru-rev2,period_ns,0.889
dru-rev2,power_mw,29.4372
dru-rev2,setup_slack_ns,0.090868
dru-rev2,synth_cells,27411
dru-rev2,timed_endpoints,99590
dru-rev2,wire_length_um,298343
dru-square,bench_bist_end_ns,3397.7
dru-square,bench_bist_start_ns,1397.7
dru-square,bench_latency_extra_cycles,10
dru-square,bench_pixels_per_cycle,2
dru-square,bench_workload_end_ns,20478.7
dru-square,bench_workload_start_ns,592.3
dru-square,cell_area_um2,5597.12
dru-square,core_area_um2,29118
dru-square,die_area_um2,30422.3
dru-square,excepted_endpoints,1586
dru-square,exceptions,28
dru-square,hold_slack_ns,0.018046
dru-square,max_delays_ns,14.8
dru-square,period_ns,0.8
dru-square,power_mw,27.864
dru-square,setup_slack_ns,0.059706
dru-square,synth_cells,25388
dru-square,timed_endpoints,101249
dru-square,wire_length_um,299373
