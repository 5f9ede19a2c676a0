name,figure,value
dru,bench_bist_end_ns,3397.7
dru,bench_bist_start_ns,1397.7
dru,bench_latency_extra_cycles,10
dru,bench_pixels_per_cycle,2
dru,bench_workload_end_ns,22692
dru,bench_workload_start_ns,593.3
dru,cell_area_um2,5928.4
dru,core_area_um2,29524.5
dru,die_area_um2,30943.7
dru,excepted_endpoints,1938
dru,exceptions,29
dru,hold_slack_ns,0.019149
dru,max_delays_ns,14.889
dru,period_ns,0.889
dru,power_mw,35.0494
dru,setup_slack_ns,0.12065
dru,synth_cells,30292
dru,timed_endpoints,90290
dru,wire_length_um,295315
