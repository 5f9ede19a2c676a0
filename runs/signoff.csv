name,figure,value
dru,bench_bist_end_ns,3397.7
dru,bench_bist_start_ns,1397.7
dru,bench_latency_extra_cycles,10
dru,bench_pixels_per_cycle,2
dru,bench_workload_end_ns,22692
dru,bench_workload_start_ns,593.3
dru,cell_area_um2,5434.49
dru,core_area_um2,29002
dru,die_area_um2,30408.6
dru,excepted_endpoints,1566
dru,exceptions,29
dru,hold_slack_ns,0.017054
dru,max_delays_ns,14.889
dru,period_ns,0.889
dru,power_mw,29.5451
dru,setup_slack_ns,0.092211
dru,synth_cells,27356
dru,timed_endpoints,90431
dru,wire_length_um,297316
