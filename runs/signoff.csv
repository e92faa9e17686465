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
ofe_tile,power_mw,28.2669
ofe_tile,setup_slack_ns,0.005055
ofe_tile,synth_cells,37327
ofe_tile,timed_endpoints,29028
ofe_tile,wire_length_um,243916
