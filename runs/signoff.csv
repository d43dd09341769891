name,figure,value
tisc_asap7,bench_convergence_cycles,7397
tisc_asap7,bench_latency_cycles,12
tisc_asap7,bench_planted_skew_codes,64
tisc_asap7,bench_samples_per_cycle,12
tisc_asap7,cell_area_um2,8382.73
tisc_asap7,core_area_um2,17917
tisc_asap7,die_area_um2,18500.1
tisc_asap7,excepted_endpoints,2900
tisc_asap7,exceptions,21
tisc_asap7,hold_slack_ns,0.003305
tisc_asap7,max_delays_ns,15.8888
tisc_asap7,period_ns,0.8888
tisc_asap7,power_mw,40.3927
tisc_asap7,setup_slack_ns,0.038426
tisc_asap7,synth_cells,59026
tisc_asap7,timed_endpoints,31491
tisc_asap7,wire_length_um,265259
tisc_sg13g2,bench_convergence_cycles,7450
tisc_sg13g2,bench_latency_cycles,12
tisc_sg13g2,bench_planted_skew_codes,64
tisc_sg13g2,bench_samples_per_cycle,12
tisc_sg13g2,cell_area_um2,1.08414e+06
tisc_sg13g2,core_area_um2,2.38231e+06
tisc_sg13g2,die_area_um2,2.42959e+06
tisc_sg13g2,excepted_endpoints,2904
tisc_sg13g2,exceptions,21
tisc_sg13g2,hold_slack_ns,0.0142
tisc_sg13g2,max_delays_ns,65.464
tisc_sg13g2,period_ns,5.464
tisc_sg13g2,power_mw,153.359
tisc_sg13g2,setup_slack_ns,0.030771
tisc_sg13g2,synth_cells,54621
tisc_sg13g2,timed_endpoints,31290
tisc_sg13g2,wire_length_um,2.73001e+06
