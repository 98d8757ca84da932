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
2026-12-25,5ae2ab2 with flow files in the working tree (SRAM pins on nearest tree net),fxr_recon,clock,-58.3,-5721.6,8.8,not routed,not run,19391,2988.9,61.6,3.6,partition_clock_tree
2026-12-25,5ae2ab2 with flow files in the working tree (SRAM buffer on the leaf net),fxr_recon,clock,11.9,0.0,12.0,not routed,not run,17983,2814.0,59.0,1.8,partition_clock_tree
2026-12-25,5ae2ab2 with flow files in the working tree (SRAM buffer one level up),fxr_recon,clock,66.2,0.0,12.0,not routed,not run,17916,2804.2,58.8,1.4,partition_clock_tree
2026-12-25,5ae2ab2 with flow files in the working tree (track inside SRAM pins),fxr_recon,route,62.1,0.0,12.0,1,430,18336,2829.2,59.2,1.6,partition_route
2026-12-25,5ae2ab2 with flow files in the working tree (SRAM pins clear of tracks),fxr_recon,final,62.7,0.0,10.0,0,0,18345,2831.3,59.2,2.4,partition_power_grid
2026-12-25,5ae2ab2 with flow files in the working tree (M5 straps 1.35 um),fxr_recon,final,51.5,0.0,9.7,0,0,18413,2833.3,59.3,2.6,partition_power_grid
2026-12-25,5ae2ab2 with flow files in the working tree (vias dropped on SRAM pins),fxr_top,route,116.3,0.0,12.0,0,2959,28359,4139.2,67.5,2.4,top_route
2026-12-25,5ae2ab2 with flow files in the working tree (M5 obstruction on SRAM pins),fxr_top,final,148.6,0.0,10.9,0,0,28413,4136.0,67.5,2.3,top_route
2026-12-25,74cc259 with flow files in the working tree,fxr_recon,final,76.8,0.0,7.9,0,0,17959,2811.0,59.0,2.0,partition_clock_tree
2026-12-25,74cc259 with flow files in the working tree (M9 straps 25 um),fxr_top,final,179.7,0.0,7.6,0,0,28795,4181.2,67.5,2.3,top_route
2026-12-25,2508401 with flow files in the working tree (M7 5.4 um and M8 10 um),fxr_top,final,175.2,0.0,8.4,0,0,28833,4182.6,67.5,2.3,top_power_grid
2026-12-25,2508401 with flow files in the working tree (M8 5 um),fxr_top,final,171.4,0.0,8.4,0,0,28833,4182.6,67.5,2.3,top_power_grid
2026-12-25,2508401 with flow files in the working tree (M7 2.7 um over the partitions),fxr_top,final,170.4,0.0,8.5,0,0,28731,4178.5,67.5,2.4,top_power_grid
2026-12-25,cec09e0 with flow files in the working tree (reset taken at the port),fxr_recon,eco,69.0,0.0,-7.4,not reported,0,17976,2813.3,59.1,2.0,eco
2026-12-25,32731fe (reset taken at the port buffer),fxr_recon,eco,68.4,0.0,5.7,not reported,0,17976,2813.3,59.1,2.0,eco
2026-12-25,babbb1c (reset taken inside its buffer tree),fxr_recon,eco,69.3,0.0,5.7,not reported,0,17976,2813.3,59.1,2.0,eco
2026-12-25,babbb1c (base top with the ECO partition's views; sign-off slack),fxr_top,eco,169.2,0.0,8.4,0,0,28731,4178.5,67.5,2.4,eco
2026-12-25,5f7ad26 (clean make signoff; sign-off slack),fxr_recon,signoff,76.8,0.0,7.9,0,0,17959,2811.0,59.0,2.0,closure
2026-12-25,5f7ad26 (clean make signoff; sign-off slack),fxr_top,signoff,169.2,0.0,8.4,0,0,28731,4178.5,67.5,2.4,closure
2026-12-25,13cf9a2 (clean make signoff; sign-off slack),fxr_recon,signoff,76.8,0.0,7.9,0,0,17959,2811.0,59.0,2.0,closure
2026-12-25,13cf9a2 (clean make signoff; sign-off slack),fxr_top,signoff,169.2,0.0,8.4,0,0,28731,4178.5,67.5,2.4,closure
2026-12-25,13cf9a2 (clean make signoff; sign-off slack),fxr_recon_eco,signoff,76.8,0.0,7.6,0,0,17976,2813.3,59.1,2.0,closure
2026-12-25,13cf9a2 (clean make signoff; sign-off slack),fxr_top_eco,signoff,169.2,0.0,8.4,0,0,28731,4178.5,67.5,2.4,closure
2026-12-25,4cd4037 (clean make signoff; sign-off slack),fxr_recon,signoff,76.8,0.0,7.9,0,0,17959,2811.0,59.0,2.0,closure
2026-12-25,4cd4037 (clean make signoff; sign-off slack),fxr_top,signoff,169.2,0.0,8.4,0,0,28731,4178.5,67.5,2.4,closure
2026-12-25,4cd4037 (clean make signoff; sign-off slack),fxr_recon_eco,signoff,76.8,0.0,7.6,0,0,17976,2813.3,59.1,2.0,closure
2026-12-25,4cd4037 (clean make signoff; sign-off slack),fxr_top_eco,signoff,169.2,0.0,8.4,0,0,28731,4178.5,67.5,2.4,closure
2026-12-25,4cd4037 (release 1.0),block,release,,,,,,,,,,release_1_0
2026-12-25,4cd4037 (release 1.0 layouts mapped by make recovery-map),block,map,,,,,,,,,,recovery_map
2026-12-25,1b8bf71 with flow in the working tree (trial A: hold at global route with 8 ps; macros early),fxr_recon,global,81.1,0.0,8.4,0,not run,16940,2758.4,58.2,1.6,recovery
2026-12-25,1b8bf71 with flow in the working tree (trial A),fxr_top,global,215.2,0.0,8.0,0,not run,24109,3746.3,66.7,0.6,recovery
2026-12-25,eac02eb (trial B: failing hold ends only),fxr_recon,global,63.7,0.0,8.0,0,not run,16556,2736.1,57.9,1.7,recovery
2026-12-25,eac02eb (trial B),fxr_top,global,188.5,0.0,8.0,0,not run,21979,3619.8,66.5,0.5,recovery
2026-12-25,eac02eb (trial B; sign-off slack),fxr_recon,signoff slack,75.2,0.0,6.2,0,not run,16556,2736.1,57.9,1.7,recovery
2026-12-25,eac02eb (trial B; sign-off slack),fxr_top,signoff slack,201.5,0.0,4.1,0,not run,21979,3619.8,66.5,0.5,recovery
2026-12-25,eac02eb with power recovery in the working tree (trial C),fxr_recon,global,33.8,0.0,8.0,0,not run,16553,2734.6,57.9,1.8,recovery
2026-12-25,eac02eb with power recovery in the working tree (trial C),fxr_top,global,70.1,0.0,8.0,0,not run,22236,3646.4,66.5,0.3,recovery
2026-12-25,eac02eb with power recovery and power-priced placement in the working tree (trial D),fxr_recon,global,72.3,0.0,8.0,0,not run,16630,2731.1,57.8,2.0,recovery
2026-12-25,eac02eb with power recovery and power-priced placement in the working tree (trial D),fxr_top,global,71.1,0.0,8.0,0,not run,22222,3622.9,66.5,0.2,recovery
2026-12-25,c2e610c with power-priced placement at both levels in the working tree (trial E),fxr_top,global,240.6,0.0,8.0,0,not run,21821,3612.2,66.4,0.5,recovery
2026-12-25,c2e610c with power-priced placement at both levels in the working tree (trial E; sign-off slack),fxr_top,signoff slack,253.7,0.0,-0.4,0,not run,21821,3612.2,66.4,0.5,recovery
2026-12-25,d7bbfce (trial F: power-priced placement in the partition alone),fxr_recon,global,72.3,0.0,8.0,0,not run,16630,2731.1,57.8,2.0,recovery
2026-12-25,d7bbfce (trial F),fxr_top,global,191.7,0.0,8.0,0,not run,22375,3655.0,66.5,0.5,recovery
2026-12-25,c93ec10 (clean make signoff; sign-off slack; flat hold -3.8 ps),fxr_top,signoff,212.8,0.0,5.3,0,0,22375,3655.0,66.5,0.5,recovery
2026-12-26,589a962 (clean make signoff; sign-off slack),fxr_recon,signoff,82.0,0.0,3.8,0,0,16630,2731.1,57.8,2.0,recovery
2026-12-26,589a962 (clean make signoff; sign-off slack),fxr_top,signoff,212.8,0.0,5.6,0,0,22372,3654.8,66.5,0.5,recovery
2026-12-26,589a962 (clean make signoff; sign-off slack),fxr_recon_eco,signoff,82.0,0.0,3.8,0,0,16646,2733.3,57.9,2.0,recovery
2026-12-26,589a962 (clean make signoff; sign-off slack),fxr_top_eco,signoff,210.4,0.0,5.6,0,0,22372,3654.8,66.5,0.5,recovery
2026-12-26,589a962 (release 1.1),block,release,,,,,,,,,,recovery
2026-12-26,958097a (clean make signoff; top pins moved; not the release),fxr_recon,signoff,37.0,0.0,5.1,0,0,16968,2764.1,58.3,3.4,spares
2026-12-26,958097a (clean make signoff; top pins moved; not the release),fxr_top,signoff,216.1,0.0,3.8,0,0,23653,3787.2,66.8,0.5,spares
2026-12-26,958097a (clean make signoff; top pins moved; not the release),fxr_recon_eco,signoff,35.1,0.0,5.1,0,0,16985,2766.4,58.4,3.4,spares
2026-12-26,958097a (clean make signoff; top pins moved; not the release),fxr_top_eco,signoff,216.1,0.0,3.8,0,0,23653,3787.2,66.8,0.5,spares
2026-12-26,202872d (clean make signoff; sign-off slack),fxr_recon,signoff,37.0,0.0,5.1,0,0,16968,2764.1,58.3,3.4,spares
2026-12-26,202872d (clean make signoff; sign-off slack),fxr_top,signoff,214.3,0.0,5.6,0,0,24098,3814.2,66.8,0.5,spares
2026-12-26,202872d (clean make signoff; sign-off slack),fxr_recon_eco,signoff,35.1,0.0,5.1,0,0,16985,2766.4,58.4,3.4,spares
2026-12-26,202872d (clean make signoff; sign-off slack),fxr_top_eco,signoff,214.3,0.0,5.6,0,0,24098,3814.2,66.8,0.5,spares
2026-12-26,202872d (release 1.2),block,release,,,,,,,,,,spares
2026-12-26,working tree before 8159cc5 (ECO on spares; 22 gates; timing not kept),fxr_recon_eco,eco,,,,,,16968,2764.1,58.3,3.4,eco_metal
2026-12-26,8159cc5 (ECO on spares; 19 gates; flow figures),fxr_recon_eco,eco,7.5,0.0,5.6,0,0,16968,2764.1,58.3,3.4,eco_metal
2026-12-26,9d3b36b (make signoff from an empty build folder; ECO netlist for sign-off missing),fxr_recon_eco,signoff,37.5,0.0,5.1,0,0,16968,2764.1,58.3,3.4,eco_metal
2026-12-26,6f7db04 (clean make signoff; sign-off slack),fxr_recon,signoff,37.0,0.0,5.1,0,0,16968,2764.1,58.3,3.4,eco_metal
2026-12-26,6f7db04 (clean make signoff; sign-off slack),fxr_top,signoff,214.3,0.0,5.6,0,0,24098,3814.2,66.8,0.5,eco_metal
2026-12-26,6f7db04 (clean make signoff; sign-off slack),fxr_recon_eco,signoff,37.5,0.0,5.1,0,0,16968,2764.1,58.3,3.4,eco_metal
2026-12-26,6f7db04 (clean make signoff; sign-off slack),fxr_top_eco,signoff,214.3,0.0,5.6,0,0,24098,3814.2,66.8,0.5,eco_metal
2026-12-26,6f7db04 (release 1.3),block,release,,,,,,,,,,eco_metal
2026-12-26,f3b61d7 (first deep layout),fxr_recon_deep,synth,,,,,,20436,5224.5,,,deep_layout
2026-12-26,f3b61d7 (first deep layout),fxr_recon_deep,route,6.4,0.0,8.0,0,809,24345,3820.6,58.3,1.6,deep_layout
2026-12-26,4c93746 (M5 keep-out over the macros' pins),fxr_recon_deep,final,14.8,0.0,4.8,0,0,24325,3819.6,58.2,1.6,deep_layout
2026-12-26,7924d21 (deep top on the base's grid; drop 2.69% VDD and 2.96% VSS),fxr_top_deep,final,155.6,0.0,1.6,0,0,23857,3803.7,69.5,0.5,deep_layout
2026-12-26,trial of M7 1.8 um over the partitions (drop 2.25% and 2.52%),fxr_top_deep,final,155.6,0.0,-0.1,0,0,23875,3805.0,69.5,0.6,deep_layout
2026-12-26,trial of M8 2.0 um every 6 um (drop 2.43% and 2.70%),fxr_top_deep,final,153.3,0.0,1.7,0,0,23854,3803.5,69.5,0.5,deep_layout
2026-12-26,trial of both (drop 2.03% and 2.29%),fxr_top_deep,final,152.0,0.0,2.1,0,0,23902,3807.6,69.5,0.5,deep_layout
2026-12-26,trial adding two M9 straps a net under each pad (drop 1.46% and 1.80%),fxr_top_deep,final,152.0,0.0,2.2,0,0,23902,3807.6,69.5,0.5,deep_layout
2026-12-26,trial with M7 1.35 um (drop 1.68% and 1.42%),fxr_top_deep,final,9.9,0.0,-0.7,0,0,25404,3941.4,69.6,0.7,deep_layout
2026-12-26,trial with M7 1.35 um and M9 2.0 um (drop 1.59% and 1.39%),fxr_top_deep,final,9.9,0.0,-0.8,0,0,25404,3941.4,69.6,0.7,deep_layout
2026-12-26,a53a393 (M7 1.8 um centred; drop 1.41% and 1.44%),fxr_top_deep,final,153.8,0.0,0.5,0,0,23866,3804.3,69.5,0.5,deep_layout
2026-12-26,a53a393 (first release 1.4 run; sign-off slack),fxr_recon,signoff,37.0,0.0,5.1,0,0,16968,2764.1,58.3,3.4,deep_layout
2026-12-26,a53a393 (first release 1.4 run; sign-off slack),fxr_top,signoff,214.3,0.0,5.6,0,0,24098,3814.2,66.8,0.5,deep_layout
2026-12-26,a53a393 (first release 1.4 run; sign-off slack),fxr_recon_eco,signoff,37.5,0.0,5.1,0,0,16968,2764.1,58.3,3.4,deep_layout
2026-12-26,a53a393 (first release 1.4 run; sign-off slack),fxr_top_eco,signoff,214.3,0.0,5.6,0,0,24098,3814.2,66.8,0.5,deep_layout
2026-12-26,a53a393 (first release 1.4 run; sign-off slack),fxr_recon_deep,signoff,20.1,0.0,4.4,0,0,24325,3819.6,58.2,1.6,deep_layout
2026-12-26,a53a393 (first release 1.4 run; sign-off slack; hold missed),fxr_top_deep,signoff,189.2,0.0,-0.8,0,0,23866,3804.3,69.5,0.5,deep_layout
2026-12-26,trial of a 12 ps hold margin at the deep top (sign-off slack),fxr_top_deep,signoff,190.4,0.0,0.4,0,0,24367,3835.5,69.5,0.5,deep_layout
2026-12-26,72bd7f8 (16 ps hold margin; working build; sign-off slack),fxr_top_deep,signoff,188.8,0.0,6.2,0,0,25765,3924.8,69.6,0.5,deep_layout
2026-12-26,a53a393 (first release 1.4 run; deep top missed hold),block,release,,,,,,,,,,deep_layout
2026-12-26,395549b (release 1.4 run; sign-off slack),fxr_recon,signoff,37.0,0.0,5.1,0,0,16968,2764.1,58.3,3.4,deep_layout
2026-12-26,395549b (release 1.4 run; sign-off slack),fxr_top,signoff,214.3,0.0,5.6,0,0,24098,3814.2,66.8,0.5,deep_layout
2026-12-26,395549b (release 1.4 run; sign-off slack),fxr_recon_eco,signoff,37.5,0.0,5.1,0,0,16968,2764.1,58.3,3.4,deep_layout
2026-12-26,395549b (release 1.4 run; sign-off slack),fxr_top_eco,signoff,214.3,0.0,5.6,0,0,24098,3814.2,66.8,0.5,deep_layout
2026-12-26,395549b (release 1.4 run; sign-off slack),fxr_recon_deep,signoff,20.1,0.0,4.4,0,0,24325,3819.6,58.2,1.6,deep_layout
2026-12-26,395549b (release 1.4 run; sign-off slack),fxr_top_deep,signoff,188.8,0.0,6.2,0,0,25765,3924.8,69.6,0.5,deep_layout
2026-12-26,395549b (release 1.4),block,release,,,,,,,,,,deep_layout
2026-12-26,trial after 1.4: no north or south margin; pins on the M5 straps,fxr_recon_deep,route,10.6,0.0,8.0,not kept,52,24568,3843.4,58.5,1.9,deep_layout
2026-12-26,trial after 1.4: no north or south margin; south pins off the straps,fxr_recon_deep,final,-15.7,-15.7,3.5,not kept,not kept,24588,3844.1,58.5,1.9,deep_layout
2026-12-26,trial after 1.4: no north or south margin; south pins off the straps (sign-off slack),fxr_recon_deep,signoff,18.2,0.0,2.4,not kept,not run,24588,3844.1,58.5,1.9,deep_layout
2026-12-26,trial after 1.4: top on the partition without north or south margin,fxr_top_deep,route,138.9,0.0,16.0,0,1040,26243,3974.1,69.6,0.5,deep_layout
2026-12-26,after 1.4: 0.54 um north and south margin,fxr_recon_deep,final,12.1,0.0,3.9,0,0,24363,3818.7,58.2,1.7,deep_layout
2026-12-26,after 1.4: 0.54 um north and south margin (working build; sign-off slack),fxr_recon_deep,signoff,31.7,0.0,1.1,0,0,24363,3818.7,58.2,1.7,deep_layout
2026-12-26,after 1.4: top with 11.88 um channels between the partitions,fxr_top_deep,final,158.2,0.0,8.6,0,0,26036,3937.9,68.6,0.5,deep_layout
2026-12-26,after 1.4: top with 11.88 um channels between the partitions (working build; sign-off slack),fxr_top_deep,signoff,174.5,0.0,7.5,0,0,26036,3937.9,68.6,0.5,deep_layout
2026-12-27,after 1.4: core's north edge on a whole step (64.26 um core),fxr_recon_deep,final,15.9,0.0,6.0,0,0,24318,3828.0,58.3,1.7,deep_layout
2026-12-27,after 1.4: core's north edge on a whole step (working build; sign-off slack),fxr_recon_deep,signoff,34.8,0.0,2.9,0,0,24318,3828.0,58.3,1.7,deep_layout
2026-12-27,after 1.4: top with 10.26 um channels and its last partition against the core's north edge,fxr_top_deep,final,148.8,0.0,5.6,0,0,26132,3943.1,70.5,0.3,deep_layout
2026-12-27,after 1.4: top with 10.26 um channels and its last partition against the core's north edge (working build; sign-off slack),fxr_top_deep,signoff,163.1,0.0,7.8,0,0,26132,3943.1,70.5,0.3,deep_layout
2026-12-27,13ef65e (release 1.5 run; sign-off slack),fxr_recon,signoff,37.0,0.0,5.1,0,0,16968,2764.1,58.3,3.4,deep_layout
2026-12-27,13ef65e (release 1.5 run; sign-off slack),fxr_top,signoff,214.3,0.0,5.6,0,0,24098,3814.2,66.8,0.5,deep_layout
2026-12-27,13ef65e (release 1.5 run; sign-off slack),fxr_recon_eco,signoff,37.5,0.0,5.1,0,0,16968,2764.1,58.3,3.4,deep_layout
2026-12-27,13ef65e (release 1.5 run; sign-off slack),fxr_top_eco,signoff,214.3,0.0,5.6,0,0,24098,3814.2,66.8,0.5,deep_layout
2026-12-27,13ef65e (release 1.5 run; sign-off slack),fxr_recon_deep,signoff,34.8,0.0,2.9,0,0,24318,3828.0,58.3,1.7,deep_layout
2026-12-27,13ef65e (release 1.5 run; sign-off slack),fxr_top_deep,signoff,163.1,0.0,7.8,0,0,26132,3943.1,70.5,0.3,deep_layout
2026-12-27,13ef65e (release 1.5),block,release,,,,,,,,,,deep_layout
2026-12-27,ce7efa4 (outline taken from the larger netlist),fxr_recon,route,,,,0,811,17135,2782.4,58.4,2.3,release_1_6
2026-12-27,083fa01 (partition hold margin 7 ps; sign-off slack),fxr_recon,signoff,62.0,0.0,3.0,0,0,17265,2790.7,58.7,1.5,release_1_6
2026-12-27,083fa01 (partition hold margin 7 ps; flat skew 103.8 ps),fxr_top,final,175.6,0.0,5.7,0,0,24318,3838.0,66.9,0.4,release_1_6
2026-12-27,7401a31 (release 1.6 run; sign-off slack),fxr_recon,signoff,61.8,0.0,4.9,0,0,17353,2796.0,58.8,1.5,release_1_6
2026-12-27,7401a31 (release 1.6 run; sign-off slack),fxr_top,signoff,222.3,0.0,6.2,0,0,23781,3790.2,66.8,0.6,release_1_6
2026-12-27,7401a31 (release 1.6 run; sign-off slack),fxr_recon_eco,signoff,62.0,0.0,4.4,0,0,17353,2796.0,58.8,1.5,release_1_6
2026-12-27,7401a31 (release 1.6 run; sign-off slack),fxr_top_eco,signoff,222.3,0.0,6.2,0,0,23781,3790.2,66.8,0.6,release_1_6
2026-12-27,7401a31 (release 1.6 run; sign-off slack),fxr_recon_deep,signoff,36.3,0.0,0.3,0,0,24596,3840.5,58.4,1.6,release_1_6
2026-12-27,7401a31 (release 1.6 run; sign-off slack),fxr_top_deep,signoff,195.3,0.0,7.0,0,0,25732,3914.2,70.4,0.4,release_1_6
2026-12-27,82fa690 (release 1.6; make release),block,release,,,,,,,,,,release_1_6
2026-12-27,7d959f0 (deep partition at the base's 8 ps hold margin; sign-off hold),fxr_recon_deep,signoff,,,-6.2,0,0,24453,3841.4,58.4,1.5,release_1_7
2026-12-27,16e6a76 with the deep partition's hold margin at 18 ps (trial; the flow's final timing),fxr_recon_deep,final,34.7,0.0,14.5,0,0,27762,4051.9,60.4,1.3,release_1_7
2026-12-27,e648e61 (deep partition demapper and scan inputs 10 ps earlier; sign-off hold),fxr_recon_deep,signoff,,,-0.4,0,0,24615,3854.0,58.6,1.5,release_1_7
2026-12-27,7d959f0 (release 1.7 run; sign-off slack),fxr_recon,signoff,57.2,0.0,3.5,0,0,16995,2771.2,58.4,2.2,release_1_7
2026-12-27,7d959f0 (release 1.7 run; sign-off slack),fxr_top,signoff,208.9,0.0,4.7,0,0,23511,3788.7,66.8,0.5,release_1_7
2026-12-27,7d959f0 (release 1.7 run; sign-off slack),fxr_recon_eco,signoff,47.8,0.0,3.5,0,0,16995,2771.2,58.4,2.2,release_1_7
2026-12-27,7d959f0 (release 1.7 run; sign-off slack),fxr_top_eco,signoff,208.9,0.0,4.7,0,0,23511,3788.7,66.8,0.5,release_1_7
2026-12-27,592424c (release 1.7 run; sign-off slack),fxr_recon_deep,signoff,37.5,0.0,4.8,0,0,24659,3857.6,58.6,1.5,release_1_7
2026-12-27,592424c (release 1.7 run; sign-off slack),fxr_top_deep,signoff,184.2,0.0,1.5,0,0,26040,3976.2,70.5,0.5,release_1_7
2026-12-27,f6a6bd6 (release 1.7; make release),block,release,,,,,,,,,,release_1_7
