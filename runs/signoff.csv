name,figure,value
btb_way,bench_full_end_ns,34571
btb_way,bench_full_start_ns,17487.3
btb_way,bench_idle_end_ns,37275.4
btb_way,bench_idle_start_ns,36941.8
btb_way,bench_workload_cycles,15358
btb_way,bench_workload_predictions,5120
btb_way,bench_workload_taken,5120
btb_way,cell_area_um2,2190.7
btb_way,core_area_um2,9053.13
btb_way,die_area_um2,9893.87
btb_way,excepted_endpoints,0
btb_way,exceptions,7
btb_way,hold_slack_ns,-0.00283
btb_way,period_ns,1.111
btb_way,power_mw,36.8632
btb_way,setup_slack_ns,-0.049311
btb_way,synth_cells,12531
btb_way,timed_endpoints,20267
btb_way,wire_length_um,117725
