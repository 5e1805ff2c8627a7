name,figure,value
sft_tile,bench_cycles,36415
sft_tile,bench_fits_per_kcycle,500
sft_tile,cell_area_um2,3596.46
sft_tile,core_area_um2,6122.2
sft_tile,die_area_um2,6479.59
sft_tile,excepted_endpoints,0
sft_tile,exceptions,2
sft_tile,hold_slack_ns,0.000381
sft_tile,period_ns,0.8889
sft_tile,power_mw,5.98063
sft_tile,setup_slack_ns,0.018069
sft_tile,synth_cells,16441
sft_tile,timed_endpoints,22096
sft_tile,wire_length_um,97504.7
sft_tile_1250,bench_cycles,39717
sft_tile_1250,bench_fits_per_kcycle,500
sft_tile_1250,cell_area_um2,3650.44
sft_tile_1250,core_area_um2,6122.2
sft_tile_1250,die_area_um2,6479.59
sft_tile_1250,excepted_endpoints,0
sft_tile_1250,exceptions,2
sft_tile_1250,hold_slack_ns,0.004932
sft_tile_1250,period_ns,0.8
sft_tile_1250,power_mw,6.82432
sft_tile_1250,setup_slack_ns,0.009996
sft_tile_1250,synth_cells,16917
sft_tile_1250,timed_endpoints,22096
sft_tile_1250,wire_length_um,104110
sft_top,bench_cycles,36415
sft_top,bench_fits_per_kcycle,500
sft_top,cell_area_um2,4416.57
sft_top,core_area_um2,96821.5
sft_top,die_area_um2,96992.2
sft_top,excepted_endpoints,3360
sft_top,exceptions,15
sft_top,hold_slack_ns,0.005041
sft_top,max_delays_ns,10.8889
sft_top,period_ns,0.8889
sft_top,power_mw,85.8405
sft_top,setup_slack_ns,0.049195
sft_top,synth_cells,18526
sft_top,timed_endpoints,21204
sft_top,wire_length_um,366427
sft_top_1250,bench_cycles,39717
sft_top_1250,bench_fits_per_kcycle,500
sft_top_1250,cell_area_um2,4485.46
sft_top_1250,core_area_um2,96821.5
sft_top_1250,die_area_um2,96992.2
sft_top_1250,excepted_endpoints,3360
sft_top_1250,exceptions,15
sft_top_1250,hold_slack_ns,0.011119
sft_top_1250,max_delays_ns,10.8
sft_top_1250,period_ns,0.8
sft_top_1250,power_mw,66.9759
sft_top_1250,setup_slack_ns,0.008489
sft_top_1250,synth_cells,19675
sft_top_1250,timed_endpoints,21224
sft_top_1250,wire_length_um,377296
sft_top_eco,bench_cycles,36415
sft_top_eco,bench_fits_per_kcycle,500
sft_top_eco,cell_area_um2,4419.2
sft_top_eco,core_area_um2,96821.5
sft_top_eco,die_area_um2,96992.2
sft_top_eco,excepted_endpoints,3360
sft_top_eco,exceptions,15
sft_top_eco,hold_slack_ns,0.005351
sft_top_eco,max_delays_ns,10.8889
sft_top_eco,period_ns,0.8889
sft_top_eco,power_mw,59.368
sft_top_eco,setup_slack_ns,0.022347
sft_top_eco,synth_cells,18700
sft_top_eco,timed_endpoints,21224
sft_top_eco,wire_length_um,366528
