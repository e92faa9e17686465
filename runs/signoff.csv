name,figure,value
ofe_tile,bench_cycles,2963
ofe_tile,bench_iteration_cycles,512
ofe_tile,cell_area_um2,6397.22
ofe_tile,core_area_um2,9020.27
ofe_tile,die_area_um2,9233.2
ofe_tile,excepted_endpoints,0
ofe_tile,exceptions,4
ofe_tile,hold_slack_ns,0.003843
ofe_tile,period_ns,0.694
ofe_tile,power_mw,28.264
ofe_tile,setup_slack_ns,0.005055
ofe_tile,synth_cells,37327
ofe_tile,timed_endpoints,29028
ofe_tile,wire_length_um,243916
ofe_tile_recovery,bench_cycles,2963
ofe_tile_recovery,bench_iteration_cycles,512
ofe_tile_recovery,cell_area_um2,6397.05
ofe_tile_recovery,core_area_um2,9020.27
ofe_tile_recovery,die_area_um2,9233.2
ofe_tile_recovery,excepted_endpoints,0
ofe_tile_recovery,exceptions,4
ofe_tile_recovery,hold_slack_ns,0.003843
ofe_tile_recovery,period_ns,0.694
ofe_tile_recovery,power_mw,28.0596
ofe_tile_recovery,rerouted_beyond_removals,0
ofe_tile_recovery,setup_slack_ns,0.005058
ofe_tile_recovery,synth_cells,37327
ofe_tile_recovery,timed_endpoints,29028
ofe_tile_recovery,wire_length_um,243916
ofe_top,bench_cycles,45752
ofe_top,bench_iteration_cycles,525
ofe_top,bench_warp_cycles,6227
ofe_top,bench_workload_from_ns,58
ofe_top,bench_workload_to_ns,15298
ofe_top,cell_area_um2,5205.86
ofe_top,core_area_um2,237395
ofe_top,die_area_um2,243298
ofe_top,excepted_endpoints,10
ofe_top,exceptions,7
ofe_top,hold_slack_ns,0.008479
ofe_top,max_delays_ns,0.694
ofe_top,period_ns,0.694
ofe_top,power_mw,498.427
ofe_top,setup_slack_ns,0.013189
ofe_top,synth_cells,17103
ofe_top,timed_endpoints,68919
ofe_top,wire_length_um,1.21532e+06
ofe_top_eco,bench_cycles,45792
ofe_top_eco,bench_iteration_cycles,525
ofe_top_eco,bench_warp_cycles,6227
ofe_top_eco,bench_workload_from_ns,61
ofe_top_eco,bench_workload_to_ns,15309
ofe_top_eco,cell_area_um2,5257.45
ofe_top_eco,core_area_um2,237395
ofe_top_eco,die_area_um2,243298
ofe_top_eco,excepted_endpoints,16
ofe_top_eco,exceptions,7
ofe_top_eco,hold_slack_ns,0.00723
ofe_top_eco,max_delays_ns,0.694
ofe_top_eco,period_ns,0.694
ofe_top_eco,power_mw,498.546
ofe_top_eco,setup_slack_ns,0.012168
ofe_top_eco,synth_cells,17327
ofe_top_eco,timed_endpoints,69182
ofe_top_eco,wire_length_um,1.21941e+06
ofe_top_recovery,bench_cycles,45792
ofe_top_recovery,bench_iteration_cycles,525
ofe_top_recovery,bench_warp_cycles,6227
ofe_top_recovery,bench_workload_from_ns,61
ofe_top_recovery,bench_workload_to_ns,15309
ofe_top_recovery,cell_area_um2,5257.45
ofe_top_recovery,core_area_um2,237395
ofe_top_recovery,die_area_um2,243298
ofe_top_recovery,excepted_endpoints,16
ofe_top_recovery,exceptions,7
ofe_top_recovery,hold_slack_ns,0.007247
ofe_top_recovery,max_delays_ns,0.694
ofe_top_recovery,period_ns,0.694
ofe_top_recovery,power_mw,496.041
ofe_top_recovery,rerouted_beyond_removals,0
ofe_top_recovery,setup_slack_ns,0.012168
ofe_top_recovery,synth_cells,17327
ofe_top_recovery,timed_endpoints,69182
ofe_top_recovery,wire_length_um,1.21941e+06
