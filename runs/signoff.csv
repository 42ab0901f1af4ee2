name,figure,value
fpf,bench_cycles_per_pixel,24
fpf,bench_latency_cycles,67
fpf,bench_stress_end_ns,1.02543e+06
fpf,bench_stress_start_ns,509.3
fpf,cell_area_um2,995569
fpf,core_area_um2,2.97245e+06
fpf,die_area_um2,3.00265e+06
fpf,excepted_endpoints,15106
fpf,exceptions,12
fpf,hold_slack_ns,0.088663
fpf,latency_spread_cycles,0
fpf,max_delays_ns,8.333
fpf,period_ns,8.333
fpf,power_mw,38.1554
fpf,setup_slack_ns,0.615658
fpf,synth_cells,57282
fpf,timed_endpoints,71498
fpf,wire_length_um,3.21831e+06
