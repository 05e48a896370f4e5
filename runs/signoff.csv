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
