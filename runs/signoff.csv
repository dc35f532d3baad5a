name,figure,value
peace_lpe,bench_pairs_per_window,5
peace_lpe,bench_window_cycles,640
peace_lpe,bench_workload_from_ns,52485
peace_lpe,bench_workload_to_ns,54439
peace_lpe,cell_area_um2,8229.62
peace_lpe,core_area_um2,22979.4
peace_lpe,die_area_um2,23914.8
peace_lpe,excepted_endpoints,980
peace_lpe,exceptions,9
peace_lpe,hold_slack_ns,0.012251
peace_lpe,max_delays_ns,1
peace_lpe,period_ns,1
peace_lpe,power_mw,153.317
peace_lpe,setup_slack_ns,0.138262
peace_lpe,synth_cells,59135
peace_lpe,timed_endpoints,29928
peace_lpe,wire_length_um,344264
peace_lpe6,bench_pairs_per_window,6
peace_lpe6,bench_window_cycles,640
peace_lpe6,bench_workload_from_ns,62755
peace_lpe6,bench_workload_to_ns,64709
peace_lpe6,cell_area_um2,8881.42
peace_lpe6,core_area_um2,24748.7
peace_lpe6,die_area_um2,25719.1
peace_lpe6,excepted_endpoints,1004
peace_lpe6,exceptions,9
peace_lpe6,hold_slack_ns,0.009227
peace_lpe6,max_delays_ns,1
peace_lpe6,period_ns,1
peace_lpe6,power_mw,160.688
peace_lpe6,setup_slack_ns,0.156298
peace_lpe6,synth_cells,64143
peace_lpe6,timed_endpoints,32230
peace_lpe6,wire_length_um,354918
peace_lpe_1200mhz,bench_pairs_per_window,5
peace_lpe_1200mhz,bench_window_cycles,640
peace_lpe_1200mhz,bench_workload_from_ns,52340
peace_lpe_1200mhz,bench_workload_to_ns,53970
peace_lpe_1200mhz,cell_area_um2,8103.56
peace_lpe_1200mhz,core_area_um2,22979.4
peace_lpe_1200mhz,die_area_um2,23914.8
peace_lpe_1200mhz,excepted_endpoints,980
peace_lpe_1200mhz,exceptions,9
peace_lpe_1200mhz,hold_slack_ns,0.011389
peace_lpe_1200mhz,max_delays_ns,0.833
peace_lpe_1200mhz,pairs_per_us,9.37875
peace_lpe_1200mhz,period_ns,0.833
peace_lpe_1200mhz,power_mw,183.338
peace_lpe_1200mhz,setup_slack_ns,0.014501
peace_lpe_1200mhz,synth_cells,57716
peace_lpe_1200mhz,timed_endpoints,30376
peace_lpe_1200mhz,wire_length_um,327206
peace_lpe_1_0,bench_pairs_per_window,5
peace_lpe_1_0,bench_window_cycles,640
peace_lpe_1_0,bench_workload_from_ns,52485
peace_lpe_1_0,bench_workload_to_ns,54439
peace_lpe_1_0,cell_area_um2,8401.45
peace_lpe_1_0,core_area_um2,22979.4
peace_lpe_1_0,die_area_um2,23914.8
peace_lpe_1_0,excepted_endpoints,2696
peace_lpe_1_0,exceptions,9
peace_lpe_1_0,hold_slack_ns,0.012104
peace_lpe_1_0,max_delays_ns,1
peace_lpe_1_0,period_ns,1
peace_lpe_1_0,power_mw,153.241
peace_lpe_1_0,setup_slack_ns,0.157634
peace_lpe_1_0,synth_cells,57245
peace_lpe_1_0,timed_endpoints,29666
peace_lpe_1_0,wire_length_um,324077
peace_lpe_1_1,bench_pairs_per_window,5
peace_lpe_1_1,bench_window_cycles,640
peace_lpe_1_1,bench_workload_from_ns,52485
peace_lpe_1_1,bench_workload_to_ns,54439
peace_lpe_1_1,cell_area_um2,8405.94
peace_lpe_1_1,core_area_um2,22979.4
peace_lpe_1_1,die_area_um2,23914.8
peace_lpe_1_1,excepted_endpoints,2696
peace_lpe_1_1,exceptions,9
peace_lpe_1_1,hold_slack_ns,0.012103
peace_lpe_1_1,max_delays_ns,1
peace_lpe_1_1,period_ns,1
peace_lpe_1_1,power_mw,153.242
peace_lpe_1_1,setup_slack_ns,0.15765
peace_lpe_1_1,synth_cells,57758
peace_lpe_1_1,timed_endpoints,29666
peace_lpe_1_1,wire_length_um,324162
