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
fpf16,bench_cycles_per_pixel,16
fpf16,bench_latency_cycles,67
fpf16,bench_stress_end_ns,683978
fpf16,bench_stress_start_ns,509.3
fpf16,cell_area_um2,1.34511e+06
fpf16,core_area_um2,3.55532e+06
fpf16,die_area_um2,3.58835e+06
fpf16,excepted_endpoints,18878
fpf16,exceptions,12
fpf16,hold_slack_ns,0.081301
fpf16,latency_spread_cycles,0
fpf16,max_delays_ns,8.333
fpf16,period_ns,8.333
fpf16,power_mw,47.3335
fpf16,setup_slack_ns,0.441641
fpf16,synth_cells,79645
fpf16,timed_endpoints,88884
fpf16,wire_length_um,5.13534e+06
fpf16_eco,bench_cycles_per_pixel,16
fpf16_eco,bench_latency_cycles,67
fpf16_eco,bench_stress_end_ns,683978
fpf16_eco,bench_stress_start_ns,509.3
fpf16_eco,cell_area_um2,1.34511e+06
fpf16_eco,core_area_um2,3.55532e+06
fpf16_eco,die_area_um2,3.58835e+06
fpf16_eco,excepted_endpoints,18878
fpf16_eco,exceptions,12
fpf16_eco,hold_slack_ns,0.079465
fpf16_eco,latency_spread_cycles,0
fpf16_eco,max_delays_ns,8.333
fpf16_eco,period_ns,8.333
fpf16_eco,power_mw,47.3168
fpf16_eco,setup_slack_ns,0.441083
fpf16_eco,synth_cells,79881
fpf16_eco,timed_endpoints,88883
fpf16_eco,wire_length_um,5.14094e+06
fpf16_eco2,bench_cycles_per_pixel,16
fpf16_eco2,bench_latency_cycles,67
fpf16_eco2,bench_stress_end_ns,683978
fpf16_eco2,bench_stress_start_ns,509.3
fpf16_eco2,cell_area_um2,1.34511e+06
fpf16_eco2,core_area_um2,3.55532e+06
fpf16_eco2,die_area_um2,3.58835e+06
fpf16_eco2,excepted_endpoints,18878
fpf16_eco2,exceptions,12
fpf16_eco2,hold_slack_ns,0.079465
fpf16_eco2,latency_spread_cycles,0
fpf16_eco2,max_delays_ns,8.333
fpf16_eco2,period_ns,8.333
fpf16_eco2,power_mw,47.3198
fpf16_eco2,setup_slack_ns,0.44109
fpf16_eco2,synth_cells,80180
fpf16_eco2,timed_endpoints,88883
fpf16_eco2,wire_length_um,5.14968e+06
fpf_eco,bench_cycles_per_pixel,24
fpf_eco,bench_latency_cycles,67
fpf_eco,bench_stress_end_ns,1.02543e+06
fpf_eco,bench_stress_start_ns,509.3
fpf_eco,cell_area_um2,1.00198e+06
fpf_eco,core_area_um2,2.97245e+06
fpf_eco,die_area_um2,3.00265e+06
fpf_eco,excepted_endpoints,15490
fpf_eco,exceptions,12
fpf_eco,hold_slack_ns,0.089181
fpf_eco,latency_spread_cycles,0
fpf_eco,max_delays_ns,8.333
fpf_eco,period_ns,8.333
fpf_eco,power_mw,38.5035
fpf_eco,setup_slack_ns,0.615288
fpf_eco,synth_cells,57877
fpf_eco,timed_endpoints,71978
fpf_eco,wire_length_um,3.27149e+06
fpf_eco2,bench_cycles_per_pixel,24
fpf_eco2,bench_latency_cycles,67
fpf_eco2,bench_stress_end_ns,1.02543e+06
fpf_eco2,bench_stress_start_ns,509.3
fpf_eco2,cell_area_um2,1.00214e+06
fpf_eco2,core_area_um2,2.97245e+06
fpf_eco2,die_area_um2,3.00265e+06
fpf_eco2,excepted_endpoints,15490
fpf_eco2,exceptions,12
fpf_eco2,hold_slack_ns,0.089179
fpf_eco2,latency_spread_cycles,0
fpf_eco2,max_delays_ns,8.333
fpf_eco2,period_ns,8.333
fpf_eco2,power_mw,38.507
fpf_eco2,setup_slack_ns,0.615288
fpf_eco2,synth_cells,57831
fpf_eco2,timed_endpoints,71978
fpf_eco2,wire_length_um,3.27265e+06
