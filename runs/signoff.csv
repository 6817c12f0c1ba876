name,figure,value
viola_hpr-func,bench_latency_cycles,27
viola_hpr-func,bench_requests_per_cycle,2
viola_hpr-func,bench_requests_per_cycle_random,1.856
viola_hpr-func,bench_shift_end_ns,21567.5
viola_hpr-func,bench_shift_power_end_ns,21559
viola_hpr-func,bench_shift_power_start_ns,18999
viola_hpr-func,bench_shift_start_ns,8000
viola_hpr-func,bench_workload_end_ns,6623.2
viola_hpr-func,bench_workload_start_ns,5243.8
viola_hpr-func,cell_area_um2,20321.9
viola_hpr-func,core_area_um2,75355.8
viola_hpr-func,die_area_um2,77812
viola_hpr-func,excepted_endpoints,1532
viola_hpr-func,exceptions,18
viola_hpr-func,hold_slack_ns,0.009089
viola_hpr-func,max_delays_ns,2.6897
viola_hpr-func,period_ns,0.6897
viola_hpr-func,power_mw,241.216
viola_hpr-func,setup_slack_ns,0.008322
viola_hpr-func,synth_cells,96028
viola_hpr-func,timed_endpoints,203439
viola_hpr-func,wire_length_um,1.47881e+06
viola_hpr-shift,bench_latency_cycles,27
viola_hpr-shift,bench_requests_per_cycle,2
viola_hpr-shift,bench_requests_per_cycle_random,1.856
viola_hpr-shift,bench_shift_end_ns,21567.5
viola_hpr-shift,bench_shift_power_end_ns,21559
viola_hpr-shift,bench_shift_power_start_ns,18999
viola_hpr-shift,bench_shift_start_ns,8000
viola_hpr-shift,bench_workload_end_ns,6623.2
viola_hpr-shift,bench_workload_start_ns,5243.8
viola_hpr-shift,cell_area_um2,20321.9
viola_hpr-shift,core_area_um2,75355.8
viola_hpr-shift,die_area_um2,77812
viola_hpr-shift,excepted_endpoints,1532
viola_hpr-shift,exceptions,18
viola_hpr-shift,hold_slack_ns,0.009089
viola_hpr-shift,max_delays_ns,2.6897
viola_hpr-shift,period_ns,0.6897
viola_hpr-shift,power_mw,27.401
viola_hpr-shift,setup_slack_ns,0.008322
viola_hpr-shift,synth_cells,96028
viola_hpr-shift,timed_endpoints,203439
viola_hpr-shift,wire_length_um,1.47881e+06
viola_hpr_eco-func,bench_latency_cycles,27
viola_hpr_eco-func,bench_requests_per_cycle,2
viola_hpr_eco-func,bench_requests_per_cycle_random,1.856
viola_hpr_eco-func,bench_shift_end_ns,21567.5
viola_hpr_eco-func,bench_shift_power_end_ns,21559
viola_hpr_eco-func,bench_shift_power_start_ns,18999
viola_hpr_eco-func,bench_shift_start_ns,8000
viola_hpr_eco-func,bench_workload_end_ns,6623.2
viola_hpr_eco-func,bench_workload_start_ns,5243.8
viola_hpr_eco-func,cell_area_um2,20321.9
viola_hpr_eco-func,core_area_um2,75355.8
viola_hpr_eco-func,die_area_um2,77812
viola_hpr_eco-func,excepted_endpoints,1532
viola_hpr_eco-func,exceptions,18
viola_hpr_eco-func,hold_slack_ns,0.009089
viola_hpr_eco-func,max_delays_ns,2.6897
viola_hpr_eco-func,period_ns,0.6897
viola_hpr_eco-func,power_mw,241.217
viola_hpr_eco-func,setup_slack_ns,0.007753
viola_hpr_eco-func,synth_cells,90384
viola_hpr_eco-func,timed_endpoints,203439
viola_hpr_eco-func,wire_length_um,1.47969e+06
viola_hpr_eco-shift,bench_latency_cycles,27
viola_hpr_eco-shift,bench_requests_per_cycle,2
viola_hpr_eco-shift,bench_requests_per_cycle_random,1.856
viola_hpr_eco-shift,bench_shift_end_ns,21567.5
viola_hpr_eco-shift,bench_shift_power_end_ns,21559
viola_hpr_eco-shift,bench_shift_power_start_ns,18999
viola_hpr_eco-shift,bench_shift_start_ns,8000
viola_hpr_eco-shift,bench_workload_end_ns,6623.2
viola_hpr_eco-shift,bench_workload_start_ns,5243.8
viola_hpr_eco-shift,cell_area_um2,20321.9
viola_hpr_eco-shift,core_area_um2,75355.8
viola_hpr_eco-shift,die_area_um2,77812
viola_hpr_eco-shift,excepted_endpoints,1532
viola_hpr_eco-shift,exceptions,18
viola_hpr_eco-shift,hold_slack_ns,0.009089
viola_hpr_eco-shift,max_delays_ns,2.6897
viola_hpr_eco-shift,period_ns,0.6897
viola_hpr_eco-shift,power_mw,27.4024
viola_hpr_eco-shift,setup_slack_ns,0.007753
viola_hpr_eco-shift,synth_cells,90384
viola_hpr_eco-shift,timed_endpoints,203439
viola_hpr_eco-shift,wire_length_um,1.47969e+06
