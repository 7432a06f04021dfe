name,figure,value
tiznit_nlc,bench_sample_latency_cycles,6
tiznit_nlc,bench_samples_per_cycle,8
tiznit_nlc,bench_update_latency_cycles,4
tiznit_nlc,bench_updates_per_cycle,4
tiznit_nlc,cell_area_um2,5397.44
tiznit_nlc,core_area_um2,10714.2
tiznit_nlc,die_area_um2,11641
tiznit_nlc,excepted_endpoints,4
tiznit_nlc,exceptions,6
tiznit_nlc,hold_slack_ns,0.007577
tiznit_nlc,max_delays_ns,0.941176
tiznit_nlc,period_ns,0.941176
tiznit_nlc,power_mw,53.9961
tiznit_nlc,sample_latency_spread,0
tiznit_nlc,setup_slack_ns,0.024198
tiznit_nlc,synth_cells,32641
tiznit_nlc,timed_endpoints,23368
tiznit_nlc,wire_length_um,281239
tiznit_nlc-1.1,bench_sample_latency_cycles,6
tiznit_nlc-1.1,bench_samples_per_cycle,8
tiznit_nlc-1.1,bench_update_latency_cycles,4
tiznit_nlc-1.1,bench_updates_per_cycle,4
tiznit_nlc-1.1,cell_area_um2,5450.35
tiznit_nlc-1.1,core_area_um2,10714.2
tiznit_nlc-1.1,die_area_um2,11641
tiznit_nlc-1.1,excepted_endpoints,4
tiznit_nlc-1.1,exceptions,6
tiznit_nlc-1.1,hold_slack_ns,0.007601
tiznit_nlc-1.1,max_delays_ns,0.941176
tiznit_nlc-1.1,period_ns,0.941176
tiznit_nlc-1.1,power_mw,54.0078
tiznit_nlc-1.1,sample_latency_spread,0
tiznit_nlc-1.1,setup_slack_ns,0.02903
tiznit_nlc-1.1,synth_cells,32690
tiznit_nlc-1.1,timed_endpoints,23388
tiznit_nlc-1.1,wire_length_um,282116
tiznit_nlc-1.2,bench_sample_latency_cycles,6
tiznit_nlc-1.2,bench_samples_per_cycle,8
tiznit_nlc-1.2,bench_update_latency_cycles,4
tiznit_nlc-1.2,bench_updates_per_cycle,4
tiznit_nlc-1.2,cell_area_um2,5450.35
tiznit_nlc-1.2,core_area_um2,10714.2
tiznit_nlc-1.2,die_area_um2,11641
tiznit_nlc-1.2,excepted_endpoints,4
tiznit_nlc-1.2,exceptions,6
tiznit_nlc-1.2,hold_slack_ns,0.007831
tiznit_nlc-1.2,max_delays_ns,0.941176
tiznit_nlc-1.2,period_ns,0.941176
tiznit_nlc-1.2,power_mw,54.0465
tiznit_nlc-1.2,sample_latency_spread,0
tiznit_nlc-1.2,setup_slack_ns,0.030216
tiznit_nlc-1.2,synth_cells,32692
tiznit_nlc-1.2,timed_endpoints,23432
tiznit_nlc-1.2,wire_length_um,284097
tiznit_nlc-1.2.1,bench_sample_latency_cycles,6
tiznit_nlc-1.2.1,bench_samples_per_cycle,8
tiznit_nlc-1.2.1,bench_update_latency_cycles,4
tiznit_nlc-1.2.1,bench_updates_per_cycle,4
tiznit_nlc-1.2.1,cell_area_um2,5450.35
tiznit_nlc-1.2.1,core_area_um2,10714.2
tiznit_nlc-1.2.1,die_area_um2,11641
tiznit_nlc-1.2.1,excepted_endpoints,4
tiznit_nlc-1.2.1,exceptions,6
tiznit_nlc-1.2.1,hold_slack_ns,0.008742
tiznit_nlc-1.2.1,max_delays_ns,0.941176
tiznit_nlc-1.2.1,period_ns,0.941176
tiznit_nlc-1.2.1,power_mw,54.0475
tiznit_nlc-1.2.1,sample_latency_spread,0
tiznit_nlc-1.2.1,setup_slack_ns,0.028988
tiznit_nlc-1.2.1,synth_cells,32692
tiznit_nlc-1.2.1,timed_endpoints,23432
tiznit_nlc-1.2.1,wire_length_um,284020
tiznit_nlc-1.3,bench_sample_latency_cycles,6
tiznit_nlc-1.3,bench_samples_per_cycle,8
tiznit_nlc-1.3,bench_update_latency_cycles,4
tiznit_nlc-1.3,bench_updates_per_cycle,4
tiznit_nlc-1.3,cell_area_um2,4951.7
tiznit_nlc-1.3,core_area_um2,10714.2
tiznit_nlc-1.3,die_area_um2,11641
tiznit_nlc-1.3,excepted_endpoints,4
tiznit_nlc-1.3,exceptions,6
tiznit_nlc-1.3,hold_slack_ns,0.008534
tiznit_nlc-1.3,max_delays_ns,0.941176
tiznit_nlc-1.3,period_ns,0.941176
tiznit_nlc-1.3,power_mw,50.7211
tiznit_nlc-1.3,sample_latency_spread,0
tiznit_nlc-1.3,setup_slack_ns,0.042881
tiznit_nlc-1.3,synth_cells,32757
tiznit_nlc-1.3,timed_endpoints,23432
tiznit_nlc-1.3,wire_length_um,254597
tiznit_nlc-1.4,bench_sample_latency_cycles,6
tiznit_nlc-1.4,bench_samples_per_cycle,8
tiznit_nlc-1.4,bench_update_latency_cycles,4
tiznit_nlc-1.4,bench_updates_per_cycle,4
tiznit_nlc-1.4,cell_area_um2,4970.8
tiznit_nlc-1.4,core_area_um2,10714.2
tiznit_nlc-1.4,die_area_um2,11641
tiznit_nlc-1.4,excepted_endpoints,4
tiznit_nlc-1.4,exceptions,6
tiznit_nlc-1.4,hold_slack_ns,0.009013
tiznit_nlc-1.4,max_delays_ns,0.888889
tiznit_nlc-1.4,period_ns,0.888889
tiznit_nlc-1.4,power_mw,53.146
tiznit_nlc-1.4,sample_latency_spread,0
tiznit_nlc-1.4,setup_slack_ns,0.025085
tiznit_nlc-1.4,synth_cells,33630
tiznit_nlc-1.4,timed_endpoints,23432
tiznit_nlc-1.4,wire_length_um,250745
tiznit_nlc-2.0,bench_sample_latency_cycles,6
tiznit_nlc-2.0,bench_samples_per_cycle,8
tiznit_nlc-2.0,bench_update_latency_cycles,4
tiznit_nlc-2.0,bench_updates_per_cycle,4
tiznit_nlc-2.0,cell_area_um2,4935.59
tiznit_nlc-2.0,core_area_um2,9764.17
tiznit_nlc-2.0,die_area_um2,10649.7
tiznit_nlc-2.0,excepted_endpoints,4
tiznit_nlc-2.0,exceptions,6
tiznit_nlc-2.0,hold_slack_ns,0.00847
tiznit_nlc-2.0,max_delays_ns,0.941176
tiznit_nlc-2.0,period_ns,0.941176
tiznit_nlc-2.0,power_mw,50.3501
tiznit_nlc-2.0,sample_latency_spread,0
tiznit_nlc-2.0,setup_slack_ns,0.022816
tiznit_nlc-2.0,synth_cells,32757
tiznit_nlc-2.0,timed_endpoints,23432
tiznit_nlc-2.0,wire_length_um,234236
tiznit_nlc-2.0.1,bench_sample_latency_cycles,6
tiznit_nlc-2.0.1,bench_samples_per_cycle,8
tiznit_nlc-2.0.1,bench_update_latency_cycles,4
tiznit_nlc-2.0.1,bench_updates_per_cycle,4
tiznit_nlc-2.0.1,cell_area_um2,4948.85
tiznit_nlc-2.0.1,core_area_um2,9764.17
tiznit_nlc-2.0.1,die_area_um2,10649.7
tiznit_nlc-2.0.1,excepted_endpoints,4
tiznit_nlc-2.0.1,exceptions,6
tiznit_nlc-2.0.1,hold_slack_ns,0.010142
tiznit_nlc-2.0.1,max_delays_ns,0.941176
tiznit_nlc-2.0.1,period_ns,0.941176
tiznit_nlc-2.0.1,power_mw,50.461
tiznit_nlc-2.0.1,sample_latency_spread,0
tiznit_nlc-2.0.1,setup_slack_ns,0.022589
tiznit_nlc-2.0.1,synth_cells,32757
tiznit_nlc-2.0.1,timed_endpoints,23432
tiznit_nlc-2.0.1,wire_length_um,237595
tiznit_nlc-2.1,bench_sample_latency_cycles,6
tiznit_nlc-2.1,bench_samples_per_cycle,8
tiznit_nlc-2.1,bench_update_latency_cycles,4
tiznit_nlc-2.1,bench_updates_per_cycle,4
tiznit_nlc-2.1,cell_area_um2,4983.95
tiznit_nlc-2.1,core_area_um2,9764.17
tiznit_nlc-2.1,die_area_um2,10649.7
tiznit_nlc-2.1,excepted_endpoints,4
tiznit_nlc-2.1,exceptions,6
tiznit_nlc-2.1,hold_slack_ns,0.00977
tiznit_nlc-2.1,max_delays_ns,0.888889
tiznit_nlc-2.1,period_ns,0.888889
tiznit_nlc-2.1,power_mw,52.8467
tiznit_nlc-2.1,sample_latency_spread,0
tiznit_nlc-2.1,setup_slack_ns,0.020941
tiznit_nlc-2.1,synth_cells,33595
tiznit_nlc-2.1,timed_endpoints,23432
tiznit_nlc-2.1,wire_length_um,233492
