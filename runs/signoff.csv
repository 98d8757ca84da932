name,figure,value
fxr_recon,bench_blocks_per_3_cycles,5
fxr_recon,cell_area_um2,2771.18
fxr_recon,core_area_um2,6724.06
fxr_recon,die_area_um2,7527.01
fxr_recon,excepted_endpoints,0
fxr_recon,exceptions,2
fxr_recon,hold_slack_ns,0.003498
fxr_recon,period_ns,1.06667
fxr_recon,power_mw,34.342
fxr_recon,setup_slack_ns,0.057181
fxr_recon,standard_cell_power_mw,5.59994
fxr_recon,synth_cells,14511
fxr_recon,timed_endpoints,17188
fxr_recon,wire_length_um,102528
fxr_recon_deep,bench_blocks_per_3_cycles,5
fxr_recon_deep,cell_area_um2,3857.58
fxr_recon_deep,core_area_um2,10510.8
fxr_recon_deep,die_area_um2,10969.7
fxr_recon_deep,excepted_endpoints,0
fxr_recon_deep,exceptions,2
fxr_recon_deep,hold_slack_ns,0.004786
fxr_recon_deep,period_ns,1.06667
fxr_recon_deep,power_mw,64.0364
fxr_recon_deep,setup_slack_ns,0.037546
fxr_recon_deep,standard_cell_power_mw,6.58935
fxr_recon_deep,synth_cells,20510
fxr_recon_deep,timed_endpoints,24132
fxr_recon_deep,wire_length_um,162721
fxr_recon_eco,bench_blocks_per_3_cycles,5
fxr_recon_eco,cell_area_um2,2771.18
fxr_recon_eco,core_area_um2,6724.06
fxr_recon_eco,die_area_um2,7527.01
fxr_recon_eco,eco_cells_added_or_moved,0
fxr_recon_eco,excepted_endpoints,0
fxr_recon_eco,exceptions,2
fxr_recon_eco,hold_slack_ns,0.003465
fxr_recon_eco,period_ns,1.06667
fxr_recon_eco,power_mw,34.3452
fxr_recon_eco,setup_slack_ns,0.047814
fxr_recon_eco,standard_cell_power_mw,5.60309
fxr_recon_eco,synth_cells,14531
fxr_recon_eco,timed_endpoints,17194
fxr_recon_eco,wire_length_um,104059
fxr_top,bench_blocks_per_3_cycles,5
fxr_top,cell_area_um2,3788.66
fxr_top,core_area_um2,54382.2
fxr_top,die_area_um2,55847.2
fxr_top,excepted_endpoints,368
fxr_top,exceptions,8
fxr_top,hold_slack_ns,0.004651
fxr_top,max_delays_ns,1
fxr_top,period_ns,1.06667
fxr_top,power_mw,203.433
fxr_top,setup_slack_ns,0.208914
fxr_top,standard_cell_power_mw,8.52095
fxr_top,synth_cells,18344
fxr_top,timed_endpoints,26402
fxr_top,wire_length_um,167910
fxr_top_deep,bench_blocks_per_3_cycles,5
fxr_top_deep,cell_area_um2,3976.18
fxr_top_deep,core_area_um2,71324.2
fxr_top_deep,die_area_um2,73005
fxr_top_deep,excepted_endpoints,368
fxr_top_deep,exceptions,8
fxr_top_deep,hold_slack_ns,0.001531
fxr_top_deep,max_delays_ns,1
fxr_top_deep,period_ns,1.06667
fxr_top_deep,power_mw,322.523
fxr_top_deep,setup_slack_ns,0.184166
fxr_top_deep,standard_cell_power_mw,8.83495
fxr_top_deep,synth_cells,18247
fxr_top_deep,timed_endpoints,26418
fxr_top_deep,wire_length_um,181365
fxr_top_eco,bench_blocks_per_3_cycles,5
fxr_top_eco,cell_area_um2,3788.66
fxr_top_eco,core_area_um2,54382.2
fxr_top_eco,die_area_um2,55847.2
fxr_top_eco,excepted_endpoints,368
fxr_top_eco,exceptions,8
fxr_top_eco,hold_slack_ns,0.004651
fxr_top_eco,max_delays_ns,1
fxr_top_eco,period_ns,1.06667
fxr_top_eco,power_mw,203.445
fxr_top_eco,setup_slack_ns,0.208914
fxr_top_eco,standard_cell_power_mw,8.52129
fxr_top_eco,synth_cells,18344
fxr_top_eco,timed_endpoints,26402
fxr_top_eco,wire_length_um,167910
