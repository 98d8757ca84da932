date,commit,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,cell_area_um2,utilization_pct,slvt_pct,record
2026-12-25,working tree before efa1cb3 (partition RTL in progress),fxr_recon,synth,,,,,,14452,3315.9,,,top_first_placement
2026-12-25,working tree before efa1cb3 (partition RTL in progress),fxr_recon,place,65.9,0.0,11.0,not routed,not run,15474,2597.3,55.9,4.8,top_first_placement
2026-12-25,working tree before efa1cb3 (partition RTL in progress),fxr_top,synth,,,,,,18242,19866.1,,,top_first_placement
2026-12-25,working tree before efa1cb3 (partition RTL in progress),fxr_top,place,41.9,0.0,26.6,not routed,not run,23675,3801.7,66.8,2.9,top_first_placement
2026-12-25,working tree before efa1cb3 (revised partition budgets),fxr_recon,place,-5.0,-9.8,8.4,not routed,not run,15626,2619.5,56.2,6.8,partition_synthesis_margin
2026-12-25,working tree before efa1cb3 (synthesis late derate 1.10),fxr_recon,place,-5.7,-5.7,10.0,not routed,not run,15733,2625.3,56.2,5.6,partition_synthesis_margin
2026-12-25,working tree before efa1cb3 (synthesis setup margin +40 ps),fxr_recon,place,4.7,0.0,8.9,not routed,not run,16315,2659.9,56.7,9.1,partition_synthesis_margin
2026-12-25,efa1cb3 with flow files in the working tree,fxr_recon,synth,,,,,,14546,3323.1,,,first_full_flow
2026-12-25,efa1cb3 with flow files in the working tree,fxr_recon,place,15.7,0.0,9.1,not routed,not run,15701,2626.9,56.2,8.1,first_full_flow
2026-12-25,efa1cb3 with flow files in the working tree,fxr_top,synth,,,,,,18177,19983.4,,,first_full_flow
2026-12-25,efa1cb3 with flow files in the working tree,fxr_top,place,48.7,0.0,26.6,not routed,not run,23489,3836.3,66.9,3.8,first_full_flow
