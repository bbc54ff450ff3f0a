run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
01_first_synthesis,1_floorplan,-148.4,-7235.9,-15.5,,,9926.4,68931
01_first_synthesis,2_1_global,-185.8,-14964.1,-9.8,13.35% of tiles (placer estimate),,10357.9,73222
01_first_synthesis,2_place,-180.5,-14282.2,-9.8,,,10364.5,73262
02_placement_settings,2_2_repair density 0.60 two reweights no routability,-160.6,-12255.8,-9.8,,,10372.8,73394
02_placement_settings,2_2_repair density 0.50 one reweight no routability,-169.0,-13349.2,-9.8,,,10406.4,73831
03_synthesis_options,1_floorplan plain,-143.5,-7744.9,-15.5,,,9707.8,65220
03_synthesis_options,1_floorplan booth and han-carlson,-144.4,-7430.1,-15.5,,,9777.6,65530
04_logic_budget,1_floorplan abc 1000 ps,-118.3,-6114.1,-15.5,,,9509.2,63885
04_logic_budget,1_floorplan abc 750 ps,110.8,0.0,-15.5,,,9509.2,63885
04_logic_budget,1_floorplan abc 650 ps,187.3,0.0,-15.5,,,9511.1,63885
04_logic_budget,2_place abc 1000 ps,-169.1,-13053.2,-9.8,,,9999.8,68895
05_placed_partition,1_floorplan,110.8,0.0,-15.5,,,9509.2,63885
05_placed_partition,2_1_global,-56.3,-111.4,-9.8,,,9735.7,65609
05_placed_partition,2_2_repair,-56.3,-95.6,-9.8,,,9980.2,66538
05_placed_partition,2_place func,-55.5,-88.8,-9.8,0 (global route trial),,9980.2,66538
05_placed_partition,2_place shift,5831.6,0.0,-9.8,,,9980.2,66538
05_placed_partition,2_place bist,-55.5,-88.8,-9.8,,,9980.2,66538
05_placed_partition,2_place bist with mode pins unbuffered,-138.2,-489.9,-9.8,,,9763.9,65854
07_ci_flow,2_1_global,-56.3,-111.4,-9.8,,,9735.7,65609
08_repair_trial,2_place after repair_timing (trial),1.5,0.0,-9.8,,,9980.4,66539
09_rtl_path_fixes,2_1_global,-0.6,-0.6,-9.8,,,9766.5,65208
09_rtl_path_fixes,2_place func,18.0,0.0,-9.8,,,10004.5,66078
09_rtl_path_fixes,2_place shift,5831.1,0.0,-9.8,,,10004.5,66078
09_rtl_path_fixes,2_place bist,18.0,0.0,-9.8,,,10004.5,66078
10_clock_tree,3_1_tree first tree with synthesis clock gates,-438.1,-24847.2,-598.0,,,10446.4,68700
10_clock_tree,1_floorplan no synthesis clock gates,102.7,0.0,-15.5,,,10249.2,71302
10_clock_tree,2_place,-6.8,-6.8,-9.8,,,10690.6,73291
10_clock_tree,3_1_tree,-199.1,-7430.8,-329.4,,,11128.5,75982
10_clock_tree,3_cts,6.5,0.0,8.5,,,11262.4,77790
11_routed_partition,4_1_grt,5.0,0.0,10.0,0,,11365.6,79193
11_routed_partition,4_2_route,-25.9,-66.6,-59.1,,0,11365.6,79193
11_routed_partition,final (sign-off func SS / bist SS),-38.5 / -65.1,-1176 / -2232,6.8,,0,11366,79193
12_top_clock_tree_trial,3_cts,,,-668 (approx.),,,,
13_partition_full_pass,2_place,41.7,0.0,-9.8,,,10939.5,74024
13_partition_full_pass,3_cts,6.0,0.0,9.5,,,11517.3,78469
13_partition_full_pass,4_1_grt,6.5,0.0,10.0,0,,11606.1,79617
13_partition_full_pass,4_2_route,20.2,0.0,-51.1,,0,11606.1,79617
13_partition_full_pass,final after eco (func and bist),10.5,0.0,0.0,,0,11606.1,79617
13_partition_full_pass,sign-off (SS setup / FF hold),10.5,0,-1.8,,0,11606,79617
14_top_full_pass,1_floorplan,162.9,0.0,-10.1,,,3233.8,18892
14_top_full_pass,2_place,-146.6,-593.3,-9.2,,,3870.9,21928
14_top_full_pass,3_cts,-183.4,-397.3,-179.9,,,4600.7,29575
14_top_full_pass,4_1_grt,-173.2,-375.4,-174.4,0,,4621.0,29844
14_top_full_pass,4_2_route,-25.9,-25.9,-165.2,,0,4621.0,29844
14_top_full_pass,final after eco (func and bist),-58.0,-77.7,-169.3,,0,4621.0,29844
16_top_second_pass,1_floorplan,294.6,0.0,-0.8,,,3188.8,18229
16_top_second_pass,2_place,-171.8,-2167.4,5.8,,,3786.0,21019
16_top_second_pass,3_cts,-28.0,-71.2,-43.1,,,4481.7,28185
16_top_second_pass,4_1_grt,3.8,0.0,10.0,0,,4524.4,28754
16_top_second_pass,4_2_route,164.4,0.0,-53.1,,0,4524.4,28754
16_top_second_pass,final after eco (func and bist),-33.6,-48.3,-7.6,,0,4524.4,28754
17_top_arrangement,column: record 16 at 4_1_grt read again (into the top's registers),101.5,,,,,4524.4,28754
17_top_arrangement,column: same with every signal layer at M7's RC (bound),263.9,,,,,4524.4,28754
17_top_arrangement,band with the logic over the whole band: 2_place,-68.2,-235.6,0.4,,,3601.1,19796
17_top_arrangement,band with the logic at the middle: 2_place,-731.6,-15589.2,3.7,,,3748.9,21588
17_top_arrangement,band at the middle: static drop on 2_place with M9 straps (VDD / VSS %),,,,,,3.05 / 4.65,
17_top_arrangement,band at the middle: 3_cts,-1027.4,-78026.8,-836.6,,,4952.4,35334
18_partition_closure,2_place,41.3,0.0,2.0,,,10843.3,73797
18_partition_closure,3_cts,6.9,0.0,8.3,,,11220.0,76370
18_partition_closure,4_1_grt,30.5,0.0,10.0,0,,11548.6,79407
18_partition_closure,4_2_route,26.4,0.0,-57.3,,0,11548.6,79407
20_top_band_clock,run A (target from the views' clock file; clone merged): 3_cts,-51.7,-217.4,-219.5,,,4803.2,33538
20_top_band_clock,run B (A; clock wires estimated at the trunk's rule): 3_cts,-46.3,-147.2,-165.6,,,4643.0,31344
20_top_band_clock,run C (B; hold margin 10 ps): 3_cts,-46.1,-89.4,-175.6,,,4437.4,28524
20_top_band_clock,run C: 4_1_grt (the stage's repairs),-36.5,-80.6,-64.9,0,,4665.8,31451
21_handoff_netlists,1_floorplan (current RTL and record 16 partition views),291.8,0.0,-0.8,,,3626.9,19902
21_handoff_netlists,2_1_global (reset-defined chain tails),-260.8,-1895.5,2.7,,,3715.7,20453
22_partition_rebuild,1_floorplan,91.0,0.0,-15.5,,,10876.7,76208
22_partition_rebuild,2_place,11.3,0.0,2.0,,,11180.6,77350
22_partition_rebuild,3_cts,7.8,0.0,5.0,,,11589.6,80315
22_partition_rebuild,4_1_grt (wide rule on the tree),50.1,0.0,10.0,0,,11781.6,81600
22_partition_rebuild,4_2_route,53.3,0.0,-41.1,,3,11781.6,81600
22_partition_rebuild,final_eco (extracted),12.8,0.0,-8.0,,,11781.6,81600
22_partition_rebuild,sign-off (SS setup; FF hold; routing and drc markers),12.8,0.0,-8.0,,117,11782,81600
22_partition_rebuild,top on these views: 2_place,-322.3,-57710.6,-13.0,,,4155.2,23257
22_partition_rebuild,top on these views: 3_cts,-75.1,-2892.7,-392.2,,,5012.5,32042
25_partition_grid_and_eco,2_place,11.3,0.0,2.0,,,11180.6,77350
25_partition_grid_and_eco,3_cts,7.8,0.0,5.0,,,11589.6,80315
25_partition_grid_and_eco,4_1_grt,41.2,0.0,10.0,0,,11757.5,81440
25_partition_grid_and_eco,4_2_route,48.4,0.0,-54.6,,1,11757.5,81440
25_partition_grid_and_eco,4_3_eco (routed ECO; extracted; hold with mode pins free),1.7,0.0,2.6,,0,11780.1,81749
25_partition_grid_and_eco,final_eco (extracted),15.4,0.0,2.6,,,11780.1,81749
23_top_collector_and_trunk,flow of f321a21 on the partition's tree-stage views: 2_place,-366.7,-57616.7,-25.0,,,4155.4,23262
23_top_collector_and_trunk,flow of f321a21 on the partition's tree-stage views: 3_cts,-81.8,-2275.1,-393.4,,,5016.2,32098
23_top_collector_and_trunk,placement's timing-driven resizing not kept: 2_place,-512.7,-1681.9,-23.5,,,4162.1,23058
23_top_collector_and_trunk,tree without the builder's delay buffers and mux clone; collector on its own root: 3_cts,-204.4,-5000.6,-228.2,,,4735.6,28438
23_top_collector_and_trunk,the same flow: 4_1_grt (the stage alone; the mode report stopped on the shift constraints),-210.2,-5698.0,-94.4,0,,4954.6,31331
25_partition_grid_and_eco,4_3_eco second ECO with the checker's reroute (extracted; hold with mode pins free),15.7,0.0,1.1,,0,11780.1,81749
25_partition_grid_and_eco,final_eco second ECO (extracted),15.7,0.0,1.1,,,11780.1,81749
26_top_route,flow of a3d238c on record 25's finished views: 2_place,-512.5,-1681.7,-14.7,,,4162.1,23058
26_top_route,flow of a3d238c on record 25's finished views: 3_cts (both corners in one session),-192.8,-4767.0,-207.5,,,4730.6,28368
26_top_route,reset's synthesis buffers removed: 2_place,-179.9,-1169.1,-14.7,,,4160.3,23051
26_top_route,and AXI4-Lite paths left to sessions of one corner: 3_cts (both corners; axil_clk paths false),-25.0,-86.5,5.4,,,4582.3,26369
26_top_route,4_1_grt (the stage; axil_clk paths false),-5.2,-5.2,10.0,0,,4672.0,27468
26_top_route,4_1_grt_slew (ties legalized before the route),-90.4,-210.2,6.1,0,,4674.7,27492
26_top_route,4_1_grt_shift (shift constraints),822.3,0.0,10.3,0,,4675.3,27500
26_top_route,4_1_grt_func,1.3,0.0,10.0,0,,4685.1,27641
26_top_route,4_1_grt_setup_slow (SS alone),0.3,0.0,-130.5,0,,4684.6,27645
26_top_route,4_1_grt_hold_fast (FF alone),149.9,0.0,10.0,0,,4737.7,28374
26_top_route,4_2_route (both corners; axil_clk paths timed with the mixed latency),234.1,0.0,-179.1,,0,4737.7,28374
26_top_route,final_eco (extracted; both corners; axil_clk paths timed with the mixed latency),-129.5,-3232.8,-182.5,,,4737.7,28374
27_partition_full_route_eco,4_1_grt (no wide rule at macro pins),50.1,0.0,10.0,0,,11753.4,81393
27_partition_full_route_eco,4_2_route (global-route parasitics),54.9,0.0,-54.6,,0,11753.4,81393
27_partition_full_route_eco,4_3_eco full detailed route on kept guides (extracted; hold with mode pins free),5.5,0.0,2.6,,0,11801.9,82058
27_partition_full_route_eco,final_eco (extracted),18.7,0.0,2.6,,,11801.9,82058
29_top_grid_and_clock_trial,3_cts (minimum-width trunk; placement estimate; both corners; axil_clk paths false),-132.2,-672.7,8.2,,,4694.1,27642
29_top_grid_and_clock_trial,4_1_grt (global-route parasitics; both corners; axil_clk paths false),14.5,0.0,10.0,0,,4758.6,28367
29_top_grid_and_clock_trial,4_1_grt_setup_slow (SS alone; global-route parasitics),-13.4,-13.4,-167.5,0,,4769.7,28497
29_top_grid_and_clock_trial,4_1_grt_hold_fast (FF alone; global-route parasitics),144.0,0.0,10.0,0,,4803.5,28961
29_top_grid_and_clock_trial,4_1_grt_shift_fast (shift; FF alone; global-route parasitics),874.6,0.0,10.0,0,,4803.5,28961
30_top_route_eco_signoff,4_2_route (both corners; trunk nets read broken from the SPEF; axil_clk paths timed with the mixed latency),178.1,0.0,-224.5,,0,4803.5,28961
30_top_route_eco_signoff,first finish final_eco (two-corner swap on broken parasitics; 150 cells),11.9,0.0,-247.6,,,4803.5,28961
30_top_route_eco_signoff,4_3_eco routed hold ECO (SS alone; extracted; 12 buffers; full detailed route),-15.7,-15.7,15.2,,0,4804.4,28973
30_top_route_eco_signoff,final_eco (swap at SS alone; extracted; 7 cells),13.3,0.0,15.2,,,4804.4,28973
31_top_clock_leaves_and_partition_hold,4_3_eco clock step (three AXI4-Lite leaves moved to their registers; incremental route; worst register clock slew 50.9 ps at TT),,,,,0,,
31_top_clock_leaves_and_partition_hold,4_3_eco routed hold ECO (SS alone; extracted; 12 buffers; partition pins to 20 ps; full detailed route),-13.3,-13.3,16.4,,0,4804.4,28973
31_top_clock_leaves_and_partition_hold,final_eco (swap at SS alone; extracted; 7 cells),12.9,0.0,16.4,,,4804.4,28973
31_top_clock_leaves_and_partition_hold,sign-off (SIGNOFF OPEN: clocks port skew; levels; goals; DRC clean),12.9,0.0,4.0,,0,4804.4,28973
32_top_axil_clock_balance,trial: every clock group balanced at SS on record 31's final database (nothing routed; new nets without parasitics; spread over both levels 100 ps at SS and 143 ps at FF),-24.6,,-11.5,,,,
32_top_axil_clock_balance,4_3_eco balance step (AXI4-Lite registers 661.4 to 716.4 ps at SS extracted; 17 cells in; 10 builder delay buffers out; feed behind a tap buffer; incremental route),-17.3,,-30.3,,0,,
32_top_axil_clock_balance,4_3_eco routed hold ECO (FF and SS counts; 139 buffers on 64 endpoints; full detailed route),-17.9,-17.9,14.3,,0,4814.0,29107
32_top_axil_clock_balance,final_eco (swap at SS alone; extracted; 7 cells),12.0,0.0,14.3,,,4814.0,29107
32_top_axil_clock_balance,sign-off (not recorded; stopped after LVS: slack passed; electrical failed on 2 clock pins at 0.47 ns slew; port skew met; flow change reverted),,,,,,4814.0,29107
32_top_axil_clock_balance,trial with a repeater on the gate's south wire: 4_3_eco (23 hold buffers; full detailed route; separate build),-12.2,-12.2,15.7,,0,,
32_top_axil_clock_balance,trial with a repeater: final_eco (swap at SS alone; 19 cells),11.0,0.0,15.7,,,4804.9,28987
32_top_axil_clock_balance,trial with a repeater: sign-off timing group only (electrical; slack and every port skew passed; clocks failed only on the stale pending row),11.0,0.0,3.6,,,4804.9,28987
33_top_axil_balance_signoff,4_3_eco by make (clock step with the gate repeater; AXI4-Lite balance; 23 hold buffers; full detailed route),-12.2,-23.9,15.7,,0,4804.9,28987
33_top_axil_balance_signoff,final_eco (swap at SS alone; extracted; 19 cells),11.0,0.0,15.7,,,4804.9,28987
33_top_axil_balance_signoff,sign-off (SIGNOFF OPEN: levels; goals; every port skew met; DRC clean),11.0,0.0,3.6,,0,4804.9,28987
33_top_axil_balance_signoff,release run (SIGNOFF FAIL: levels; goals; 28 checks passed; DRC clean; record 25 of 25),11.0,0.0,3.6,,0,4804.9,28987
34_top_axil_reset_relayout,partition rebuilt from a clean checkout: final_eco (every stage line equal to record 27's),18.7,0.0,2.6,,,11801.9,82058
34_top_axil_reset_relayout,top on the RTL of 361b481 at 14 threads: 2_place (8 threads gave the same lines),-271.4,-1647.7,-14.0,,,4222.7,23660
34_top_axil_reset_relayout,first start: 3_cts (880 hold buffers; hold not closed),-102.8,-2993.6,-79.9,,,5052.1,32331
34_top_axil_reset_relayout,first start: 4_1_grt (func SS -581.3 at m_axis_tvalid; stopped in its steps),-172.5,-1526.5,10.0,0,,5186.7,34000
34_top_axil_reset_relayout,stream valid gate beside its port: 4_1_grt (func SS -207.7),-173.5,-1537.7,10.0,0,,5190.1,34041
34_top_axil_reset_relayout,synchronizer at the band's foot too: 3_cts (7354 hold buffers),-113.3,-4597.0,6.3,,,5178.3,34027
34_top_axil_reset_relayout,synchronizer at the band's foot too: 4_1_grt (func SS -237.1),-188.7,-1686.4,10.0,0,,5239.2,34682
34_top_axil_reset_relayout,synchronizer at the band's foot too: 4_1_grt_setup_slow (SS alone; stopped after it),-171.0,-1543.5,-137.2,0,,5256.3,34858
34_top_axil_reset_relayout,trial (not kept): builder's delay buffers out ahead of the clock gates: 3_cts,-159.2,-6131.9,6.3,,,5265.3,35259
34_top_axil_reset_relayout,trial (not kept): 4_1_grt (func SS -195.2; stream ready -151.3),-168.2,-1497.3,10.0,0,,5314.8,35763
35_top_register_groups,3_cts (the builder's 102 delay buffers out; 75 register groups balanced; spread 32.9 ps at SS),-112.6,-482.7,7.5,,,4798.6,28951
35_top_register_groups,4_1_grt (stage line; func SS -277.7 on m_axis_tvalid),-20.4,-61.1,10.0,0,,4861.1,29610
35_top_register_groups,4_1_grt_setup_slow (first start; -84.4 on m_axis_tvalid from the synchronizer),-84.4,-96.3,-64.3,0,,4880.8,29838
35_top_register_groups,4_1_grt_setup_slow (the reset's branch rebuffered in the slew step),6.1,0.0,-55.6,0,,4879.6,29834
35_top_register_groups,4_2_route (1 marker; cleared by the ECO's full route),192.0,0.0,-207.4,,1,4900.6,30121
35_top_register_groups,4_3_eco by make (AXI4-Lite registers 86.5 ps after the collector; 261 hold buffers; full detailed route),-34.0,-160.3,25.2,,0,4921.3,30392
35_top_register_groups,final_eco (swap at SS alone; 1 cell),-34.0,-149.7,25.2,,,4921.3,30392
36_top_relayout_reset_sync,2_place (from synthesis on the RTL of 188414f; 19709 cells synthesized),-142.7,-912.1,-15.4,,,4210.3,23621
36_top_relayout_reset_sync,3_cts (75 register groups balanced; spread 28.9 ps at SS),-95.4,-469.1,8.5,,,4790.1,29007
36_top_relayout_reset_sync,4_1_grt_setup_slow (-19.2 on bist_done),-19.2,-23.7,-218.3,0,,4861.1,29786
36_top_relayout_reset_sync,4_2_route,204.2,0.0,-221.1,,0,4884.7,30110
36_top_relayout_reset_sync,4_3_eco by make (AXI4-Lite mean on the collector's; 78 hold buffers; FF hold -10.8 on write_data[7]/SI),9.3,0.0,25.4,,0,4891.9,30189
36_top_relayout_reset_sync,4_4_eco second hold round (22 buffers; FF hold +3.2; 1 marker after 64 iterations),0.0,0.0,26.2,,1,4893.5,30211
36_top_relayout_reset_sync,final_eco (swap at SS alone; 7 cells),18.6,0.0,26.2,,,4893.5,30211
37_top_gate_split,3_cts (_30897_ split: five registers to a copy; 75 register groups balanced; spread 29.2 ps at SS),-96.7,-497.6,8.6,,,4751.5,28471
37_top_gate_split,4_1_grt,-24.9,-29.3,10.0,0,,4802.8,29019
37_top_gate_split,4_1_grt_setup_slow,-21.7,-61.4,-176.8,0,,4811.5,29109
37_top_gate_split,4_1_grt_shift_fast,687.8,0.0,10.1,0,,4832.4,29396
37_top_gate_split,4_2_route,194.6,0.0,-253.8,,0,4832.4,29396
37_top_gate_split,4_3_eco by make (AXI4-Lite registers 566.0 to 644.2 ps at SS; 57 hold buffers; FF hold -2.7),-13.2,-13.9,20.7,,0,4839.9,29478
37_top_gate_split,4_4_eco second hold round (16 buffers; FF hold +5.0; 0 markers),-15.3,-20.2,19.1,,0,4841.1,29494
37_top_gate_split,final_eco (swap at SS alone; 6 cells; setup miss stays),-15.3,-20.2,19.1,,,4841.1,29494
