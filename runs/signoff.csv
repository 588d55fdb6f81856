name,figure,value
btb_top,bench_full_end_ns,34571
btb_top,bench_full_start_ns,17487.3
btb_top,bench_idle_end_ns,37275.4
btb_top,bench_idle_start_ns,36941.8
btb_top,bench_workload_cycles,15358
btb_top,bench_workload_predictions,5120
btb_top,bench_workload_taken,5120
btb_top,cell_area_um2,2017.1
btb_top,core_area_um2,99955.8
btb_top,die_area_um2,102876
btb_top,excepted_endpoints,6
btb_top,exceptions,7
btb_top,hold_slack_ns,0.004984
btb_top,max_delays_ns,1.111
btb_top,period_ns,1.111
btb_top,power_mw,164.788
btb_top,setup_slack_ns,0.009705
btb_top,synth_cells,10680
btb_top,throughput_loss_cycles,-2
btb_top,timed_endpoints,15524
btb_top,wire_length_um,214013
btb_top_final,bench_full_end_ns,34571
btb_top_final,bench_full_start_ns,17487.3
btb_top_final,bench_idle_end_ns,37275.4
btb_top_final,bench_idle_start_ns,36941.8
btb_top_final,bench_workload_cycles,15358
btb_top_final,bench_workload_predictions,5120
btb_top_final,bench_workload_taken,5120
btb_top_final,cell_area_um2,2129.26
btb_top_final,core_area_um2,99955.8
btb_top_final,die_area_um2,102876
btb_top_final,excepted_endpoints,6
btb_top_final,exceptions,7
btb_top_final,hold_slack_ns,0.000268
btb_top_final,max_delays_ns,1.111
btb_top_final,period_ns,1.111
btb_top_final,power_mw,165.286
btb_top_final,setup_slack_ns,0.017225
btb_top_final,synth_cells,11056
btb_top_final,throughput_loss_cycles,-2
btb_top_final,timed_endpoints,15914
btb_top_final,wire_length_um,224124
btb_way,bench_full_end_ns,34571
btb_way,bench_full_start_ns,17487.3
btb_way,bench_idle_end_ns,37275.4
btb_way,bench_idle_start_ns,36941.8
btb_way,bench_workload_cycles,15358
btb_way,bench_workload_predictions,5120
btb_way,bench_workload_taken,5120
btb_way,cell_area_um2,2207.85
btb_way,core_area_um2,8950.25
btb_way,die_area_um2,9786.33
btb_way,excepted_endpoints,0
btb_way,exceptions,7
btb_way,hold_slack_ns,6.6e-05
btb_way,period_ns,1.111
btb_way,power_mw,37.0153
btb_way,setup_slack_ns,0.003033
btb_way,synth_cells,12531
btb_way,timed_endpoints,20267
btb_way,wire_length_um,118338
btb_way_final,bench_full_end_ns,34571
btb_way_final,bench_full_start_ns,17487.3
btb_way_final,bench_idle_end_ns,37275.4
btb_way_final,bench_idle_start_ns,36941.8
btb_way_final,bench_workload_cycles,15358
btb_way_final,bench_workload_predictions,5120
btb_way_final,bench_workload_taken,5120
btb_way_final,cell_area_um2,2240.65
btb_way_final,core_area_um2,8950.25
btb_way_final,die_area_um2,9786.33
btb_way_final,excepted_endpoints,0
btb_way_final,exceptions,7
btb_way_final,hold_slack_ns,0.002015
btb_way_final,period_ns,1.111
btb_way_final,power_mw,37.1312
btb_way_final,setup_slack_ns,0.003386
btb_way_final,synth_cells,12682
btb_way_final,timed_endpoints,20363
btb_way_final,wire_length_um,124309
