name,figure,value
tisc_asap7,bench_convergence_cycles,7397
tisc_asap7,bench_latency_cycles,12
tisc_asap7,bench_planted_skew_codes,64
tisc_asap7,bench_samples_per_cycle,12
tisc_asap7,cell_area_um2,8232.54
tisc_asap7,core_area_um2,17917
tisc_asap7,die_area_um2,18500.1
tisc_asap7,excepted_endpoints,2498
tisc_asap7,exceptions,21
tisc_asap7,hold_slack_ns,0.005742
tisc_asap7,max_delays_ns,15.8888
tisc_asap7,period_ns,0.8888
tisc_asap7,power_mw,35.9465
tisc_asap7,setup_slack_ns,0.045184
tisc_asap7,synth_cells,59101
tisc_asap7,timed_endpoints,31491
tisc_asap7,wire_length_um,268254
tisc_asap7_eco,bench_convergence_cycles,7397
tisc_asap7_eco,bench_latency_cycles,12
tisc_asap7_eco,bench_planted_skew_codes,64
tisc_asap7_eco,bench_samples_per_cycle,12
tisc_asap7_eco,cell_area_um2,8382.81
tisc_asap7_eco,core_area_um2,17917
tisc_asap7_eco,die_area_um2,18500.1
tisc_asap7_eco,excepted_endpoints,2900
tisc_asap7_eco,exceptions,21
tisc_asap7_eco,hold_slack_ns,0.003305
tisc_asap7_eco,max_delays_ns,15.8888
tisc_asap7_eco,period_ns,0.8888
tisc_asap7_eco,power_mw,40.3927
tisc_asap7_eco,setup_slack_ns,0.038432
tisc_asap7_eco,synth_cells,59099
tisc_asap7_eco,timed_endpoints,31491
tisc_asap7_eco,wire_length_um,265271
tisc_sg13g2,bench_convergence_cycles,7450
tisc_sg13g2,bench_latency_cycles,12
tisc_sg13g2,bench_planted_skew_codes,64
tisc_sg13g2,bench_samples_per_cycle,12
tisc_sg13g2,cell_area_um2,1.03649e+06
tisc_sg13g2,core_area_um2,2.38231e+06
tisc_sg13g2,die_area_um2,2.42959e+06
tisc_sg13g2,excepted_endpoints,2500
tisc_sg13g2,exceptions,21
tisc_sg13g2,hold_slack_ns,0.035118
tisc_sg13g2,max_delays_ns,65.464
tisc_sg13g2,period_ns,5.464
tisc_sg13g2,power_mw,124.766
tisc_sg13g2,setup_slack_ns,0.032925
tisc_sg13g2,synth_cells,54629
tisc_sg13g2,timed_endpoints,31289
tisc_sg13g2,wire_length_um,2.73252e+06
tisc_sg13g2_eco,bench_convergence_cycles,7450
tisc_sg13g2_eco,bench_latency_cycles,12
tisc_sg13g2_eco,bench_planted_skew_codes,64
tisc_sg13g2_eco,bench_samples_per_cycle,12
tisc_sg13g2_eco,cell_area_um2,1.08415e+06
tisc_sg13g2_eco,core_area_um2,2.38231e+06
tisc_sg13g2_eco,die_area_um2,2.42959e+06
tisc_sg13g2_eco,excepted_endpoints,2904
tisc_sg13g2_eco,exceptions,21
tisc_sg13g2_eco,hold_slack_ns,0.0142
tisc_sg13g2_eco,max_delays_ns,65.464
tisc_sg13g2_eco,period_ns,5.464
tisc_sg13g2_eco,power_mw,153.359
tisc_sg13g2_eco,setup_slack_ns,0.030771
tisc_sg13g2_eco,synth_cells,54615
tisc_sg13g2_eco,timed_endpoints,31290
tisc_sg13g2_eco,wire_length_um,2.73011e+06
