name,figure,value
fxr_recon,bench_blocks_per_3_cycles,5
fxr_recon,cell_area_um2,2796.04
fxr_recon,core_area_um2,6724.06
fxr_recon,die_area_um2,7527.01
fxr_recon,excepted_endpoints,0
fxr_recon,exceptions,2
fxr_recon,hold_slack_ns,0.004901
fxr_recon,period_ns,1.06667
fxr_recon,power_mw,34.3672
fxr_recon,setup_slack_ns,0.06176
fxr_recon,standard_cell_power_mw,5.62443
fxr_recon,synth_cells,14590
fxr_recon,timed_endpoints,17188
fxr_recon,wire_length_um,104581
fxr_recon_deep,bench_blocks_per_3_cycles,5
fxr_recon_deep,cell_area_um2,3840.53
fxr_recon_deep,core_area_um2,10510.8
fxr_recon_deep,die_area_um2,10969.7
fxr_recon_deep,excepted_endpoints,0
fxr_recon_deep,exceptions,2
fxr_recon_deep,hold_slack_ns,0.000331
fxr_recon_deep,period_ns,1.06667
fxr_recon_deep,power_mw,64.1065
fxr_recon_deep,setup_slack_ns,0.036266
fxr_recon_deep,standard_cell_power_mw,6.65928
fxr_recon_deep,synth_cells,20513
fxr_recon_deep,timed_endpoints,24132
fxr_recon_deep,wire_length_um,157206
fxr_recon_eco,bench_blocks_per_3_cycles,5
fxr_recon_eco,cell_area_um2,2796.04
fxr_recon_eco,core_area_um2,6724.06
fxr_recon_eco,die_area_um2,7527.01
fxr_recon_eco,eco_cells_added_or_moved,0
fxr_recon_eco,excepted_endpoints,0
fxr_recon_eco,exceptions,2
fxr_recon_eco,hold_slack_ns,0.004353
fxr_recon_eco,period_ns,1.06667
fxr_recon_eco,power_mw,34.3708
fxr_recon_eco,setup_slack_ns,0.061982
fxr_recon_eco,standard_cell_power_mw,5.62786
fxr_recon_eco,synth_cells,14531
fxr_recon_eco,timed_endpoints,17194
fxr_recon_eco,wire_length_um,105821
fxr_top,bench_blocks_per_3_cycles,5
fxr_top,cell_area_um2,3790.17
fxr_top,core_area_um2,54382.2
fxr_top,die_area_um2,55847.2
fxr_top,excepted_endpoints,368
fxr_top,exceptions,8
fxr_top,hold_slack_ns,0.006203
fxr_top,max_delays_ns,1
fxr_top,period_ns,1.06667
fxr_top,power_mw,203.339
fxr_top,setup_slack_ns,0.222279
fxr_top,standard_cell_power_mw,8.32462
fxr_top,synth_cells,18365
fxr_top,timed_endpoints,26406
fxr_top,wire_length_um,172077
fxr_top_deep,bench_blocks_per_3_cycles,5
fxr_top_deep,cell_area_um2,3914.22
fxr_top_deep,core_area_um2,71324.2
fxr_top_deep,die_area_um2,73005
fxr_top_deep,excepted_endpoints,368
fxr_top_deep,exceptions,8
fxr_top_deep,hold_slack_ns,0.007014
fxr_top_deep,max_delays_ns,1
fxr_top_deep,period_ns,1.06667
fxr_top_deep,power_mw,322.284
fxr_top_deep,setup_slack_ns,0.195323
fxr_top_deep,standard_cell_power_mw,8.31675
fxr_top_deep,synth_cells,18354
fxr_top_deep,timed_endpoints,26422
fxr_top_deep,wire_length_um,178423
fxr_top_eco,bench_blocks_per_3_cycles,5
fxr_top_eco,cell_area_um2,3790.17
fxr_top_eco,core_area_um2,54382.2
fxr_top_eco,die_area_um2,55847.2
fxr_top_eco,excepted_endpoints,368
fxr_top_eco,exceptions,8
fxr_top_eco,hold_slack_ns,0.006203
fxr_top_eco,max_delays_ns,1
fxr_top_eco,period_ns,1.06667
fxr_top_eco,power_mw,203.353
fxr_top_eco,setup_slack_ns,0.222279
fxr_top_eco,standard_cell_power_mw,8.32462
fxr_top_eco,synth_cells,18365
fxr_top_eco,timed_endpoints,26406
fxr_top_eco,wire_length_um,172077
