name,figure,value
galax_harq,bench_cycles,15112
galax_harq,bench_llr_per_cycle,16
galax_harq,bench_workload_end_ns,9807.9
galax_harq,bench_workload_start_ns,6131.9
galax_harq,cell_area_um2,7392.21
galax_harq,core_area_um2,123404
galax_harq,die_area_um2,126615
galax_harq,excepted_endpoints,8046
galax_harq,exceptions,32
galax_harq,hold_slack_ns,0.011855
galax_harq,max_delays_ns,13.4
galax_harq,period_ns,0.8889
galax_harq,power_mw,157.672
galax_harq,setup_slack_ns,0.088804
galax_harq,synth_cells,34290
galax_harq,timed_endpoints,43527
galax_harq,wire_length_um,460227
galax_harq_1g25,bench_cycles,15112
galax_harq_1g25,bench_llr_per_cycle,16
galax_harq_1g25,bench_workload_end_ns,9807.9
galax_harq_1g25,bench_workload_start_ns,6131.9
galax_harq_1g25,cell_area_um2,7583.48
galax_harq_1g25,core_area_um2,123404
galax_harq_1g25,die_area_um2,126615
galax_harq_1g25,excepted_endpoints,8064
galax_harq_1g25,exceptions,33
galax_harq_1g25,hold_slack_ns,0.005766
galax_harq_1g25,max_delays_ns,13.4
galax_harq_1g25,period_ns,0.8
galax_harq_1g25,power_mw,173.866
galax_harq_1g25,setup_slack_ns,0.037714
galax_harq_1g25,synth_cells,34507
galax_harq_1g25,timed_endpoints,43503
galax_harq_1g25,wire_length_um,429303
galax_harq_broadcast,bench_cycles,15112
galax_harq_broadcast,bench_llr_per_cycle,16
galax_harq_broadcast,bench_workload_end_ns,9807.9
galax_harq_broadcast,bench_workload_start_ns,6131.9
galax_harq_broadcast,cell_area_um2,7621.32
galax_harq_broadcast,core_area_um2,123404
galax_harq_broadcast,die_area_um2,126615
galax_harq_broadcast,excepted_endpoints,8046
galax_harq_broadcast,exceptions,32
galax_harq_broadcast,hold_slack_ns,0.011855
galax_harq_broadcast,max_delays_ns,13.4
galax_harq_broadcast,period_ns,0.8889
galax_harq_broadcast,power_mw,157.683
galax_harq_broadcast,setup_slack_ns,0.088804
galax_harq_broadcast,synth_cells,34340
galax_harq_broadcast,timed_endpoints,43527
galax_harq_broadcast,wire_length_um,461209
galax_harq_eco,bench_cycles,15112
galax_harq_eco,bench_llr_per_cycle,16
galax_harq_eco,bench_workload_end_ns,9807.9
galax_harq_eco,bench_workload_start_ns,6131.9
galax_harq_eco,cell_area_um2,7392.35
galax_harq_eco,core_area_um2,123404
galax_harq_eco,die_area_um2,126615
galax_harq_eco,excepted_endpoints,8046
galax_harq_eco,exceptions,32
galax_harq_eco,hold_slack_ns,0.011855
galax_harq_eco,max_delays_ns,13.4
galax_harq_eco,period_ns,0.8889
galax_harq_eco,power_mw,157.677
galax_harq_eco,setup_slack_ns,0.088804
galax_harq_eco,synth_cells,34240
galax_harq_eco,timed_endpoints,43527
galax_harq_eco,wire_length_um,460237
galax_harq_lp,bench_cycles,15112
galax_harq_lp,bench_llr_per_cycle,16
galax_harq_lp,bench_workload_end_ns,9807.9
galax_harq_lp,bench_workload_start_ns,6131.9
galax_harq_lp,cell_area_um2,7489.96
galax_harq_lp,core_area_um2,123404
galax_harq_lp,die_area_um2,126615
galax_harq_lp,excepted_endpoints,8080
galax_harq_lp,exceptions,32
galax_harq_lp,hold_slack_ns,0.01345
galax_harq_lp,max_delays_ns,13.4
galax_harq_lp,period_ns,0.8889
galax_harq_lp,power_mw,110.614
galax_harq_lp,setup_slack_ns,0.032676
galax_harq_lp,synth_cells,34454
galax_harq_lp,timed_endpoints,43561
galax_harq_lp,wire_length_um,434400
galax_harq_spares,bench_cycles,15112
galax_harq_spares,bench_llr_per_cycle,16
galax_harq_spares,bench_workload_end_ns,9807.9
galax_harq_spares,bench_workload_start_ns,6131.9
galax_harq_spares,cell_area_um2,7621.32
galax_harq_spares,core_area_um2,123404
galax_harq_spares,die_area_um2,126615
galax_harq_spares,excepted_endpoints,8046
galax_harq_spares,exceptions,32
galax_harq_spares,hold_slack_ns,0.011855
galax_harq_spares,max_delays_ns,13.4
galax_harq_spares,period_ns,0.8889
galax_harq_spares,power_mw,157.683
galax_harq_spares,setup_slack_ns,0.088804
galax_harq_spares,synth_cells,34240
galax_harq_spares,timed_endpoints,43527
galax_harq_spares,wire_length_um,461172
galax_harq_sq,bench_cycles,15112
galax_harq_sq,bench_llr_per_cycle,16
galax_harq_sq,bench_workload_end_ns,9807.9
galax_harq_sq,bench_workload_start_ns,6131.9
galax_harq_sq,cell_area_um2,7305.73
galax_harq_sq,core_area_um2,123580
galax_harq_sq,die_area_um2,126636
galax_harq_sq,excepted_endpoints,8046
galax_harq_sq,exceptions,32
galax_harq_sq,hold_slack_ns,0.00627
galax_harq_sq,max_delays_ns,13.4
galax_harq_sq,period_ns,0.8889
galax_harq_sq,power_mw,157.599
galax_harq_sq,setup_slack_ns,0.03639
galax_harq_sq,synth_cells,34340
galax_harq_sq,timed_endpoints,43575
galax_harq_sq,wire_length_um,497877
