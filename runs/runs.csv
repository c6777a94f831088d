run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,slvt_pct,commit,note
partition_reference,partition,3_place,-89.4,-1993.7,9.7,0.099,,2856,25134,6.7,031f58c,core before 8eb3f63; scan_en timed at one period; repair to zero
partition_baseline_current_core,partition,3_place,18.5,0,9.7,0.099,,2295,18934,0.2,031f58c,placement flow of 031f58c on the core of 958fed2; worst endpoints are SE pins
partition_scan_en_multicycle,partition,3_place,25.1,0,9.9,0.100,,2305,18983,0.0,af5f1d0,repair margin 20 ps
partition_kogge_stone,partition,3_place,21.4,0,10.0,0.099,,2554,21720,0.0,af5f1d0,synth -extra-map +/choices/kogge-stone.v; repair margin 20 ps
partition_kogge_stone_slvt_mapping,partition,3_place,71.9,0,10.0,0.100,,2518,21259,19.6,af5f1d0,ABC maps to LVT RVT SLVT; recovery moved 81 cells to LVT
partition_kogge_stone_margin60,partition,3_place,71.3,0,10.0,0.099,,2554,21720,0.3,af5f1d0,repair margin 60 ps
partition_global_place,partition,3_1_global_place,-25.8,-222.4,,0.100,,,18389,0.0,af5f1d0,CI target; 223 s from an empty build/partition
partition_final,partition,3_place,70.7,0,9.9,0.100,,2305,18983,0.1,af5f1d0,ripple carries; repair margin 60 ps; 415 hold buffers
partition_cts_sram_leaf,partition,4_cts,8.2,0,18.7,,,,,,838eafa,SRAM clock pins on the nearest register leaf; stack SRAM rclk slew 214.8 ps; hold margin 20
partition_cts_sram_buffers_margin20,partition,4_cts,8.6,0,20.0,,,,22346,,838eafa,SRAM clock buffers (BUFx6f); hold margin 20; 3094 hold buffers
partition_cts,partition,4_cts,43.7,0,8.5,,,2494,20950,0.8,838eafa,SRAM clock buffers (BUFx12f); hold margin 10; 1698 hold buffers; mean latency 193.8 ps SS
partition_global_route,partition,5_1_global_route,13.8,0,8.2,0,,2502,21064,1.2,838eafa,layer adjustment 0.25 on M2-M6; M2 usage 40.7%; repair after global route
partition_route,partition,6_final,24.9,0,5.7,0,0,2502,21064,1.2,24b6217,extracted (OpenRCX) SS and FF; 50 min detailed route on 8 threads; netlist before the scan-out tie buffer removal
partition_first_signoff,partition,6_final,16.0,0,5.7,0,0,2477,21064,1.2,f7a5dc2,sign-off run without function group and decks; routed before the scan-output fix; IR 0.66%; power 19.35 mW
cluster_place,cluster,3_place,-20.0,-712.1,13.3,,,3036,20058,3.5,cf562cf,columns a track short of 12 um; res_cause[5:4] held at 0 by case analysis; estimated wires and ideal clocks
cluster_cts,cluster,4_cts,-51.3,-5754.7,13.4,,,3224,21944,3.7,cf562cf,partition pins on a branch of their own balanced with 0 ps partition latency (placed views); 1521 hold buffers; clk latency 350.5 ps SS
cluster_global_route,cluster,5_1_global_route,-183.9,-1923.1,-102.7,0,,,,,268603d,"no layer adjustment; stage unfinished: setup repaired from -231.1 ps, hold repair on 832 endpoints not finished in the time box; no database"
partition_rebuilt_signoff,partition,6_final,11.5,0,4.5,0,0,2477,21063,1.2,0ec0355,"whole sign-off run: 27 passed, record missing its runs/signoff.csv"
partition_signoff_record,partition,6_final,11.5,0,4.5,0,0,2477,21063,1.2,054bc5f,whole sign-off run with --record: SIGNOFF PASS
partition_flags_cts,partition,4_cts,41.8,0,9.3,,,,,,84e6f32,stack written flags; 1674 hold buffers; placed +61.6 ps
partition_flags_global_route,partition,5_1_global_route,-7.6,-7.6,0.3,0,,,,,84e6f32,148 hold buffers after setup repair to +20.2 ps
partition_flags_route,partition,6_final,5.6,0,-3.3,0,0,,,,84e6f32,flow's extraction; 44 loads over the 320 ps slew limit on one fanout-101 net
partition_flags_eco,partition,7_eco,12.6,0,7.8,0,0,,21851,0.9,c6323ea,repair with 20% slew margin; 5 nets buffered; 60 hold buffers; flow's extraction
partition_flags_signoff,partition,7_eco,3.5,0,4.4,0,0,2549,21851,0.9,c6323ea,whole sign-off run with --record: SIGNOFF PASS; IR 0.76%; power 19.48 mW; mutants 93.3% and 95%
cluster_place_desc_ready,cluster,3_place,5.2,0,10.7,,,,,,1b00382,run A; estimated wires and ideal clocks
cluster_cts_desc_ready,cluster,4_cts,7.6,0,12.9,,,,,,1b00382,run A; 1905 hold buffers; partition latency 162.4 ps
cluster_global_route_clocks_m2,cluster,5_1_global_route,-101.2,-19247.5,-64.5,0,,,,,1b00382,run A; clocks down to M2; stopped in hold repair
cluster_global_route_clocks_m5,cluster,5_1_global_route,-3.2,-14.2,7.2,0,,,,,3508679,run A2 from run A's placement; partition pins levelled; clocks on M5 to M7; after repair
cluster_final_first_place,cluster,3_place,12.2,0,13.1,,,,,,c6323ea,frozen RTL; output registers left in the merge region
cluster_final_first_global_route,cluster,5_1_global_route,-148.8,-6947.2,10.4,0,,,,,c6323ea,desc_data ports at -743.9 ps before repair; stopped
cluster_final_third_cts,cluster,4_cts,-8.8,,13.4,,,,22375,2.6,dd30600,output registers in the descriptor box (784 cells); 1808 hold buffers
cluster_final_third_global_route,cluster,5_1_global_route,-294.8,-13245.9,-237.0,0,,,,,dd30600,25 extra rounds to zero overflow; -2641.6 ps before slew repair and -947 ps after; stopped in hold repair
cluster_middle_row_north_cts,cluster,4_cts,11.2,,13.0,,,,,,d78db2e,"floorplan variant on top of this commit and not committed: middle row facing north, a fourth channel in the height; dropped"
cluster_middle_row_north_global_route_probe,cluster,5_1_global_route,-132.7,,-1.0,21782,,,,,d78db2e,floorplan variant not committed; three congestion rounds before repair; 9825 on the committed floorplan
cluster_m7_probe_before,cluster,5_1_global_route,-94.8,-6621.9,,9823,,,,,ae75b6c,three-round probe of the frozen-RTL tree; M7 over the partitions at zero capacity in the router; before repair
cluster_m7_probe_after,cluster,5_1_global_route,-81.1,-3913.1,,1631,,,,,739b9f8,same tree and probe with the router's range ending at an emptied M8; before repair
cluster_m7_full_route,cluster,5_1_global_route,-1730.9,-100184.4,-234.7,0,,,,,739b9f8,37 extra rounds; detours of about 350 um in the descriptor box; before repair; stopped
cluster_descriptor_unit_place,cluster,3_place,12.0,0,13.2,743,,,,,7865f07,descriptor unit with its read multiplexers spread over the column channel; overflow from a three-round probe
cluster_descriptor_unit_cts,cluster,4_cts,17.8,0,11.0,,,,21637,1.0,7865f07,1754 hold buffers
cluster_descriptor_unit_global_route,cluster,5_1_global_route,8.5,0,5.3,0,,,,,7865f07,-44.9 ps before repair; descriptor ports then on M5 and M7
cluster_descriptor_unit_route,cluster,5_2_route,,,,0,25291,,,,7865f07,descriptor ports on M5 (committed in 09b7f88); 32025 then 25042 and 25291 violations after three passes; 22000 at the merge box's north edge; stopped
cluster_merge_spread_cts,cluster,4_cts,22.4,0,13.9,,,,21903,1.9,09b7f88,merge unit spread by rank at density 0.55 (not committed as such); 2024 hold buffers
cluster_merge_spread_global_route,cluster,5_1_global_route,2.0,0,6.9,0,,,,,09b7f88,-39.0 ps before repair; same run as the row above
cluster_merge_spread_route,cluster,5_2_route,,,,0,10136,,,,09b7f88,20444 then 10383 and 10136 violations after three passes; merge box north part 65 to 78% covered; stopped
cluster_density_040_place,cluster,3_place,10.9,0,13.1,,,,,,09b7f88,global placement at 0.40; densest 10 um square 66%
cluster_density_040_cts,cluster,4_cts,15.4,0,12.0,,,,,,09b7f88,507 hold buffers
cluster_density_040_global_route,cluster,5_1_global_route,5.9,0,11.3,0,,,,,09b7f88,-51.3 ps before repair
cluster_density_040_route,cluster,5_2_route,,,,0,1835,,,,09b7f88,18721 8727 8023 3914 3172 2971 2943 2791 2684 2562 2326 then 1835 after the twelfth pass; 1828 in x 120-160 y 200-220 um; the stage then stopped reading its own SPEF (STA-1670)
cluster_strip_spread_place,cluster,3_place,11.6,0,15.4,,,,,,ec3ceeb,strip cells spread by rank in y out of the merge box; densest 10 um square 45% after repair (was 66%)
cluster_strip_spread_cts,cluster,4_cts,22.4,0,13.6,,,,,,ec3ceeb,1686 hold buffers (507 before); scan inputs now timed for setup in the functional mode
cluster_strip_spread_global_route,cluster,5_1_global_route,-40.6,-140.4,10.3,0,,,22845,2.5,ec3ceeb,-64.4 before repair; worst path clk_axil to clk in the register read multiplexer; cells are logic cells
cluster_strip_spread_route,cluster,5_2_route,,,,0,214,,,,ec3ceeb,16672 6924 6249 1307 785 625 445 408 377 349 318 252 then 214 at iteration 12 (the cap); 205 in x 130-170 y 200-220 um (167 M3 shorts); SPEF read-back failed again (STA-1670) at the levelling buffers' nets
cluster_names_cts,cluster,4_cts,22.4,0,13.6,,,,,,c92f168,same tree as ec3ceeb with the levelling buffers' nets renamed; 1686 hold buffers
cluster_names_global_route,cluster,5_1_global_route,-40.6,-140.4,10.3,0,,,22845,2.5,c92f168,same as ec3ceeb
cluster_names_route,cluster,6_final,-84.6,-1700.1,5.6,0,320,,22845,2.5,c92f168,"iterations 0 to 20: 16672 6924 6249 1307 785 625 445 408 377 349 318 252 214 195 182 176 167 then 1450 556 445 320; 319 in x 130-170 y 200-220 um, 209 with VDD or VSS (198 M3 shorts); extracted timing, worst path merge.rule_count to desc_out.queued"
cluster_names_signoff,cluster,6_final,-84.6,-1318.0,5.6,,49,3115,22845,2.5,c92f168,"whole sign-off run with --record, no ECO stage: SIGNOFF FAIL, 23 passed; clocks and electrical failed; routing (320), drc (49 in 238 of 1190 windows), lvs (6 shorts) and slack open; IR 0.63% VDD 0.70% VSS; 161.2 mW"
cluster_names_eco,cluster,7_eco,,,,,13,,,,fe228e4,"ECO on the routed top of c92f168 after its sign-off run: 316 slew nets repaired with 395 buffers, setup -84.6 to +5.1 ps on the SPEF with wire-load estimates for new nets, no hold misses; detailed route 10913 1455 1136 297 206 104 74 54 49 45 41 41 26 26 20 20 15 19 18 18 13; then check_placement after fill failed (DPL-0033: 9 overlaps, 9 padding failures) and no database was written"
cluster_names_eco2,cluster,7_eco,-75.1,,-6.2,,10,,,,d4165ab,"second ECO on the routed top of c92f168, only cells with their old master and place locked: legalization and check_placement clean; detailed route 10868 1597 1274 282 157 136 62 56 56 30 28 28 21 21 13 13 11 11 11 10 10; extracted in the same session, worst setup axil_regs.response_data[1], worst hold rule_loader.dropped_count[10]; the session then stopped in report_check_types (STA-0562, garbled argument) and make deleted the database"
cluster_tracks_place,cluster,3_place,10.9,0,15.4,,,,,,d5320d6,pins on their layer's tracks and rail stacks two cuts wide; same netlist and settings as c92f168 otherwise
cluster_tracks_cts,cluster,4_cts,11.8,0,12.6,,,,,,d5320d6,1533 hold buffers (1686 on c92f168)
cluster_tracks_global_route,cluster,5_1_global_route,-0.0,-0.0,8.7,0,,,22573,2.3,d5320d6,-40.1 before repair; M3 resource 1307008 (1119628 on c92f168) and M5 967370 (833791)
cluster_tracks_route,cluster,6_final,-59.0,-990.8,4.4,0,2,,22573,2.3,d5320d6,"iterations 0 to 20: 13311 4421 3592 456 190 122 90 90 9 8 8 6 5 5 4 2 2 2 2 2 2 in 64 min; an M3 short against a VDD rail stack at the merge box's edge and an M2 spacing marker beside core[0]; extracted timing, worst path clk_axil request registers to axil_regs.response_data; 1232 pins over 320 ps at SS"
cluster_tracks_eco,cluster,7_eco,,,,,3261,,,,a6f7f22,"ECO on the routed top of d5320d6: 309 slew nets with 434 buffers, setup estimate -59.0 to +5.8 ps, 1 hold buffer, one register clock pin buffered; detailed route around the touched nets and the cells beside them stopped at merge.slot_tag[38]/SE (DRT-1231) twice; after that net's wire was taken off, the route in the same session stalled at 3261 violations from its fifth pass; database discarded"
cluster_tracks_signoff,cluster,6_final,-59.0,-990.8,4.4,,0,3090,22573,2.3,d5320d6,"whole sign-off run with --record, no ECO stage: SIGNOFF FAIL, 23 passed; drc and clocks failed only on their pending rows, under which nothing failed; routing (2), lvs (1 short), slack and electrical (1232 slews at SS) open; deck clean in 238 of 1190 windows; IR 0.63% VDD 0.70% VSS; 161.1 mW"
cluster_tracks_eco2,cluster,7_eco,-15.9,-27.5,-24.5,,1,,,,56332d4,"ECO on the routed top of d5320d6, every signal wire drawn again from the guides: same repair as cluster_tracks_eco (setup estimate +5.8 ps); detailed route 12066 3349 2427 130 16 5 5 2 2 2 2 2 2 2 2 2 1 1 in 36 min, one M4 spacing marker beside core[0]; extracted, worst setup axil_regs.response_data[4], worst hold job_a_pc[0]/SI from rule_loader.even_pc[70], whose clock arrives 74 ps before the capture's as on the routed top, and whose data path came out 42 ps faster once its wire was drawn again; 76 pins over 320 ps at SS"
cluster_tracks_eco_signoff,cluster,7_eco,-15.9,-27.5,-24.5,,0,3124,,,56332d4,"whole sign-off run without --record on the ECO database of cluster_tracks_eco2: SIGNOFF FAIL, 25 passed; lvs failed only on its pending row (no short left) and record on the figures recorded for cluster_tracks_signoff; routing (1 M4 spacing marker), slack (setup 3 endpoints, hold 2) and electrical (76 slews at SS) open; deck clean in 238 of 1190 windows; IR 0.63% VDD 0.70% VSS; 161.1 mW"
release_ad444f1,partition,7_eco,3.5,,4.4,,,2549,,,ad444f1,"make signoff on a clean clone with an empty build: partition rebuilt bit for bit (same DEF); SIGNOFF PASS, 27 passed; 19.48 mW"
release_ad444f1,cluster,6_final,-47.0,-719.4,4.8,,0,3089,22573,2.5,ad444f1,"same run, top without its ECO stages: clock tree stage not repeated exactly (mean sink wire 34.99 against 35.01 um); detailed route 13187 4246 3439 414 110 68 27 26 26 2 2 0 in 38 min; sign-off SIGNOFF FAIL, 25 passed, routing and lvs failed only on pending rows written for the other build, slack open (63 endpoints) and electrical open (1222 slews at SS); own checks: flat timing FAIL, scan shift, four-state and approved list PASS; the floorplan check began to rebuild the top (stamp read before the views existed) and the run was stopped"
cluster_timing_eco_incremental,cluster,8_timing_eco,-4.1,-4.1,10.1,,300,,,,e7ba878,"second ECO round on the extraction of cluster_tracks_eco2 with 10 ps margins, routing only the changed nets (a form of timing_eco.tcl before e7ba878): 22 slew nets with 35 buffers, 9 cells resized, 11 hold buffers, 58 cells and 113 nets; detailed route stopped at slicer.beat_data[187]/SE (DRT-1231), then after that cell's wires were taken off settled at 300 violations, shorts between existing wires; extracted 0 slews; discarded"
cluster_timing_eco,cluster,8_timing_eco,-5.5,-5.5,13.6,,4,,23106,3.2,e7ba878,"second ECO round on the extraction of cluster_tracks_eco2, margins 15 ps, every signal wire drawn again: 35 slew buffers, 15 cells resized (11 VT), 62 hold buffers on 53 endpoints, 115 cells and 229 nets; detailed route 12310 3177 2357 126 13 13 8 8 4 ... 4 in 43 min (peak 25.4 GB), 4 M6 shorts of merge.res_cause[0] and [1] at core[0]'s obstruction edge x = 105.28 um; extracted worst setup desc_out.queued[1] from held_slot[3]; 5 pins over 320 ps at SS"
cluster_timing_eco_signoff,cluster,8_timing_eco,-5.5,-5.5,11.5,,4,3131,23106,3.2,e7ba878,"whole sign-off run with --record on the database of cluster_timing_eco: SIGNOFF OPEN, 25 passed; open routing (4 M6 shorts at core[0]'s edge), lvs (VDD and VSS to merge.res_cause[0] and [1]), slack (1 endpoint) and electrical (5 slews at SS); deck clean in 238 of 1190 windows; IR 0.63% VDD 0.70% VSS; 161.1 mW"
cluster_vt_eco,cluster,9_vt_eco,1.7,0.0,13.6,,4,,23106,3.2,709c367,"threshold swaps on the database of cluster_timing_eco, every wire kept: 2 drivers of slew pins and 22 cells on the path from held_slot[3] moved one flavour faster (repair_timing's threshold move crashed in the global router's callback, so the script swaps); extracted again: setup +1.7 ps, no pin over 320 ps; SLVT 733 of 23106"
cluster_vt_eco_signoff,cluster,9_vt_eco,1.7,0.0,11.5,,4,3131,23106,3.2,709c367,"whole sign-off run with --record on the database of cluster_vt_eco: SIGNOFF OPEN, 27 passed; open routing (the same 4 M6 shorts at core[0]'s edge) and lvs (VDD and VSS to merge.res_cause[0] and [1]); slack, hold and electrical pass (worst slew 318.6 ps); deck clean in 238 of 1190 windows; IR 0.63% VDD 0.70% VSS; 161.1 mW; make checks: flat timing -85.6 ps on the scan path to scan_out[9], the other checks pass"
cluster_vt_eco_drc_seed2,cluster,9_vt_eco,,,,,0,,,,709c367,"sign-off's deck alone (--only drc --seed 2) on the final top: PASS, a second draw of 238 of 1190 windows without a marker"
partition_views_spef,partition,views,,,,,,,,,d15c3ec,"views written from the final SPEF in place of an in-session extraction: mean register latency SS 158.1 -> 198.2 ps, FF 91.5 -> 121.3 ps, TT 115.4 -> 148.8 ps; clk to scan_out[1] at SS 312.9 -> 429.8 ps at 5.76 fF"
cluster_views_spef_route,cluster,6_final,-75.1,-499.2,3.6,0,0,,,,d15c3ec,"top rebuilt from its floorplan on the new views, with the partitions' edge bands obstructed on M1 to M6 (144 obstructions); tree target 492.9 ps at SS; global route no overflow, +2.3/+5.1 ps estimated; detailed route 13994 4316 3698 519 136 46 25 12 12 0 in 58 min (peak 23.1 GB); worst setup desc_out.queued[0] from merge.rule_count[4]; flow's extraction"
cluster_views_spef_eco,cluster,7_eco,2.7,0,2.7,,0,,,,d15c3ec,"first ECO round: 442 slew buffers on 305 nets, 126 cells resized, 2 hold buffers; detailed route 12895 3334 2529 165 21 2 2 0 in 37 min (peak 25.6 GB); 55 pins over 320 ps; flow's extraction"
cluster_views_spef_timing_eco_nomargin,cluster,8_timing_eco,9.6,0,13.4,,0,,,,d15c3ec,"second ECO round with slews repaired to the limit: 30 buffers on 18 nets, 61 cells resized, 57 hold buffers; route 0 violations; 19 pins over 320 ps, of which the threshold stage reached 3; flow's extraction; superseded"
cluster_views_spef_timing_eco,cluster,8_timing_eco,10.0,0,10.3,,0,,,,7d6ecf6,"second ECO round with slews repaired to 10% under the limit: 129 buffers on 78 nets, 61 cells resized, 57 hold buffers; detailed route 12562 3250 2456 140 8 5 5 0 in 39 min (peak 25.8 GB); 8 pins over 320 ps; threshold stage: 2 drivers swapped, 2 pins left (merge.result_cause[29] and [28] D); flow's extraction"
cluster_views_spef_signoff,cluster,9_vt_eco,10.0,,7.0,,0,3170,23436,3.7,7d6ecf6,"whole sign-off run with --record on the threshold stage's database: SIGNOFF FAIL, 26 passed; electrical 2 pins over 320 ps (merge.result_cause[29] 333.5 ps and [28] 329.0 ps at SS, constant nets from core[4]'s res_cause[5:4]); routing and lvs failed only on their pending rows, under which nothing failed; deck clean in 238 of 1190 windows; IR 0.63% VDD 0.70% VSS; 161.2 mW; flat timing func SS +1.0 setup +2.8 hold, func FF hold +6.6 (shift not run)"
cluster_slew_eco,cluster,10_slew_eco,9.7,0,10.2,,0,,23438,3.7,c7a6c78,"slew ECO: one BUFx4f halfway along each of the 2 nets, 4 nets routed again with every other wire kept; detailed route 187 88 88 5 3 3 0 in 34 min (peak 26.2 GB); no pin over 320 ps; flow's extraction"
release_7d6ecf6,cluster,4_cts,,,,,,,,,7d6ecf6,"clean clone of d15c3ec, pulled to 7d6ecf6 before the top: the partition's netlist, LEF and views identical to the main build's; the top's 1_synth.v and every database through 4_cts.odb identical byte for byte; stopped by hand in global route to keep memory for the slew ECO's route"
cluster_slew_eco_signoff,cluster,10_slew_eco,9.7,,7.3,,0,3170,23438,3.7,c7a6c78,"whole sign-off run with --record on the slew ECO's database: SIGNOFF PASS, 29 passed; worst slew 306.8 ps at SS; deck clean in 238 of 1190 windows; LVS traced clean; IR 0.63% VDD 0.70% VSS; 161.2 mW; make checks on it: all five pass, flat timing func SS +1.4 setup +2.4 hold, func FF hold +6.6, shift SS hold +33.4, shift FF hold +10.0; scan shift 18 chains, 33084 bits"
cluster_slew_eco_drc_seed2,cluster,10_slew_eco,,,,,0,,,,a9785ea,"sign-off's deck alone (--only drc --seed 2) on the final top: PASS, a second draw of 238 of 1190 windows without a marker, 1879 s"
partition_bench_signoff,partition,function,,,,,,,,,1ba23a0,"design, bench, coverage and mutants with the partition bench as an extra bench: mutants 29 of 30 (1 set aside) and 19 of 20 (1 proved equivalent), 93.3% and 95% by the cluster bench alone; lines 647 of 647, branches 269 of 270; survivors 11 (header SRAM write clock inverted) and 103 (!execute_load stuck at 1)"
partition_bench_signoff_full,partition,7_eco,3.5,,4.4,,0,2549.3,,,1ba23a0,"whole sign-off run on the main build's partition database with the partition bench as an extra bench: SIGNOFF PASS, 28 passed (lock now applicable); record check within its 2% on all 16 figures; 8.2 min at -j 6 on 7 CPUs beside the top's routing"
ci_8126271,both,ci,,,,,,,,,8126271,".ci/run on a clean clone with an empty HOME: passed in 5 min 53 s; partition bench BENCH PASS; partition mutants 29 of 30 and 19 of 20, cluster survivors 15 and 104 as before; no ../shared lock beside the clone, so the lock check was not applicable"
release_a9785ea,both,signoff,,,,,,,,,a9785ea,"make signoff on a clean clone with an empty build/, started 19:26, stopped at 20:15 in the partition ECO, resumed with the same command at 20:20, ended 23:35 (4 h 4 min of running): both SIGNOFF PASS (27 and 29 checks) and all five own checks pass; partition outputs, the top's DEF and netlist of every stage and both GDS geometries identical to the main build's"
cluster_timing_eco_incremental_2,cluster,8_timing_eco,8.3,0,13.6,,0,,,,8126271,"second ECO round alone on the main build's 7_eco from a copy of timing_eco.tcl that routes only the touched nets (no full wire removal, retry on DRT-1231 never needed), 12 threads: 257 cells changed, 490 nets; route 2686 239 197 2 0 in 16 min (2 h 45 min CPU); 2 slews (merge.result_cause[29],[28]); endpoints moved over 10 ps against 7_eco: 622 setup, 149 hold (flow: 1714, 844); flow's extraction; not in the flow"
cluster_eco_incremental_chain,cluster,10_slew_eco,10.7,0,14.1,,0,,,,8126271,"both ECO rounds from the main build's 6_final routed around their touched nets (copies of eco.tcl and timing_eco.tcl), 14 threads, then the flow's threshold and slew stages: round 1 route 5971 540 340 14 1 1 0 (3 h 06 min CPU), +5.0/+0.5, 64 slews; round 2 2648 182 151 3 1 1 0 (2 h 47 min CPU), +10.9/+14.1, 2 slews; 0 swaps; slew ECO 158 55 55 6 6 0; final +10.7/+14.1, 0 slews; flow's extraction; not signed off, not in the flow"
cluster_eco_incremental_signoff,cluster,trial_incremental,1.5,,6.6,,0,3170.5,,,23e76cf,"whole sign-off run on the final database of cluster_eco_incremental_chain (streamed by gds.py, given as -D final=trial_incremental): SIGNOFF PASS, 30 passed; setup between registers +15.8 ps, to output ports +1.5 ps (core[7]/scan_out[0] to scan_out[14]); hold FF +6.6 ps; worst slew 313.7 ps; IR 0.63% VDD 0.70% VSS; 161.22 mW; wire length 442025 um; not the flow's database"
ci_14868a5,both,ci,,,,,,,,,14868a5,".ci/run on a clean clone with an empty HOME: passed (exit 0) in 5 min 13 s; no ../shared lock beside the clone, so the lock check was not applicable"
partition_lock_record,partition,7_eco,3.5,,4.4,,0,2549.3,21851,0.9,5feb6dc,"whole sign-off run with --record on the corrected lock (planned cells 20,000, outline goal 7,709 um2) on the unchanged partition database: SIGNOFF PASS, 28 passed; goals applicable and passed (die 7,708.5 um2); record not compared (figures rewritten, all equal); -j 7 on CPUs 8 to 14"
cluster_eco_touched,cluster,10_slew_eco,4.7,0,14.6,,0,,,,223fd4f,"top ECO chain rebuilt by make from 6_final with the SDC read after the parasitics and both rounds routed around their touched nets: round 1 670 cells changed, 1,203 nets, 0 route violations, then +6.1 setup, +0.4 hold, 64 slews; round 2 274 changed, 520 nets, 0 violations, +5.1, +15.0, 2 slews; threshold stage 0 cells; slew stage 2 buffers, 0 violations; final +4.7 setup, +14.6 hold, 0 slews (flow extraction, SDC after parasitics); detailed route CPU 3:15, 2:46 and 2:33 h:min with 14 threads on CPUs 1 to 11"
cluster_eco_touched_signoff,cluster,10_slew_eco,8.3,,14.0,,0,3174.9,23502,,bb1c55e,"whole sign-off run with --record on the rebuilt ECO chain (clean worktree of bb1c55e): SIGNOFF PASS, 29 passed; goals applicable and passed (die 117,071.0 um2); setup +8.3 ps at SS on core[7]/scan_out[0] to scan_out[14], hold +14.0 ps at FF (+7.3 before), +14.4 at SS; deck clean in 238 of 1190 windows; LVS traced clean; IR 0.70% on VSS; 161.22 mW; wire length 442,086 um; mutants survivors 15 and 104 as before"
ci_1cbec78,both,ci,,,,,,,,,1cbec78,".ci/run on a clean clone with an empty HOME: passed (exit 0) in 6 min 20 s beside the release build; no lock beside the clone, so the lock check was not applicable"
release_preview_partition,partition,7_eco,3.5,,4.4,,0,2549.3,21851,,baacbf6,"signoff run --release on the main build's partition database from a clean worktree of baacbf6, before the release build: SIGNOFF PASS, 29 passed (record within its 2%); -j 4 on CPUs 8 to 11, about 12 min"
release_preview_cluster,cluster,10_slew_eco,8.3,,14.0,,0,3174.9,23502,,baacbf6,"signoff run --release on the main build's top database from a clean worktree of baacbf6, before the release build: SIGNOFF PASS, 30 passed (levels and record included); -j 4 on CPUs 8 to 11, DRC 37 min"
ci_ca77e6c,both,ci,,,,,,,,,ca77e6c,".ci/run on a clean clone with an empty HOME: passed (exit 0) in 5 min 55 s beside the second release run; no lock beside the clone, so the lock check was not applicable"
release_1_0,both,release,,,,,,,,,12b6033,"make release on a clean clone with build/ linked to an empty folder and the lock beside it: first run at baacbf6 from 03:35:20 passed make signoff (29 and 30 checks, five own checks) and both --release runs (29 and 30), then stopped in make handoff at 06:45:49 (top 10_slew_eco.spef not built); after the fix, run again at 12b6033 from 06:54:15 on the same build, ended 08:01:00 with exit 0: both SIGNOFF PASS with --release, five own checks, hand-off checks passed; databases, DEF, netlists and GDS geometry equal to the main build's"
ci_8eb344d,both,ci,,,,,,,,,8eb344d,".ci/run on a clean clone with an empty HOME on CPUs 8 to 14 beside the top's flow: passed (exit 0) in 7 min 57 s; partition bench BENCH PASS; survivors 11 and 103 (partition), 15 and 104 (cluster) as before; no lock beside the clone, so the lock check was not applicable"
main_8eb344d,both,signoff,4.6,,13.7,0,0,3176.2,23523,,8eb344d,"make signoff from an empty build/ with the top's global route and route report reading the SDC again after parasitics: started 10:25, partition views 11:02 (7_eco flow +12.6/+7.8 ps, as before), top global route after repair +3.3/+3.7 ps, route 0 violations in 58 min, 6_final -80.5/+4.7, round 1 677 cells and 1,214 nets then -17.0/-10.5 and 48 slews, round 2 349 cells (152 hold buffers) and 674 nets then +6.1/+13.7 and no slews, threshold and slew stages changed nothing, flow 10_slew_eco +4.2/+13.7; ended 13:43: both SIGNOFF PASS (29 and 30 checks), the five own checks pass, flat timing func SS +0.5 setup +19.0 hold, func FF hold +6.6"
cluster_global_route_budgets_signoff,cluster,10_slew_eco,4.6,,13.7,,0,3176.2,23523,,8eb344d,"whole sign-off run with --record on the database of main_8eb344d (clean worktree of 8eb344d), 14:26 to 14:40: SIGNOFF PASS, 29 passed; setup +4.6 ps at SS on core[7]/scan_out[0] to scan_out[14], register paths from +16.5 ps; hold +13.7 ps at FF; die 117,071.0 um2; wire length 442,168 um; IR 0.70%; 161.22 mW"
base_8eb344d,both,signoff,,,,,,,,,e4f52a4,"make signoff in a clean clone at e4f52a4 (flow of 8eb344d) from an empty build/, 23:52 to 02:40: partition equal to main_8eb344d (21,851 cells, 2,224 hold buffers, 7_eco +12.6/+7.8 ps); top routed with 0 violations and 1,642 hold buffers, then stopped by hand in its first ECO round to give its cores to the changes' builds; no sign-off run"
top_trial_542c30d,cluster,5_1_global_route,-51.0,-133.6,3.1,,,,,,542c30d,"top with its synthesized buffers removed, on the partition views of base_8eb344d, built to global route on CPUs 8 to 14: placement 2,033 buffers removed, 3,302 repair buffers (was 2,028 + 2,603), +8.0/+13.3 ps; tree 1,463 hold buffers in the database (RSZ-0032 reported 32; RSZ-0064), -3.3/-43.6 ps; global route 15 hold buffers, -51.0/+3.1 ps on core[7]/scan_out[1] to scan_out[15]; partition pin arrivals measured on its 4_cts at SS and FF"
main_cae5dec,both,signoff,,,,,,,,,cae5dec,"make signoff with the four changes: partition from global placement at cae5dec (7_eco +18.0/+6.9 ps flow, 699 hold buffers, 20,326 cells); top from synthesis on the new views from 01:54 (1,594 hold buffers at the tree, 1,598 at global route, 1,743 final), make ended at 02:41 while the route ran on, and was started again once the route had written its database; route 0 violations, -111.3/+2.8 ps; round 1 710 cells, 1,223 nets, -17.3/-16.6 ps; round 2 399 cells (139 hold buffers), -59.6/+3.1 ps; threshold stage -9.3/+3.1 ps on scan_out[14] and scan_out[8]; sign-off 04:00 to 04:33: partition SIGNOFF FAIL only on record (cell area), top SIGNOFF FAIL with 26 passed, failed slack (-8.5 ps, scan_out[14] and [8]), clocks (60.04 ps at TT on axil_regs.write_address[9]), routing (1 M2 spacing marker) and levels; top hold +3.0 ps, 160.996 mW, IR 0.70%, 22,399 cells; own checks: four-state, cells, floorplan pass, flat timing fails (func SS -12.8 ps, FF hold +3.0), scan shift failed on the trace depth limit and passed on all 18 chains with the limit at 32"
partition_dev_cae5dec,partition,7_eco,18.0,,4.6,,0,2438.4,20326,,cae5dec,"whole sign-off run without --record on the partition of main_cae5dec: every check passed but record (cell area 2,438.4 against 2,549.3 recorded); setup +18.0 ps, hold +4.6 ps at an input port, 19.435 mW; flow-to-sign-off gap with the clock port driven 0.0 ps setup, -0.1 ps hold with the SDC after the SPEF, +8.1 ps hold with it ahead"
partition_eco_after_spef,partition,7_eco,17.4,,6.7,,0,,,,be36754,"ECO stage of be36754 (SDC read again after the SPEF, margins 5 and 6 ps) on the routed partition of main_cae5dec with 8 threads: 20 hold buffers, 0 route violations, extracted flow timing +17.4/+6.7 ps"
ci_a9f04ef,both,ci,,,,,,,,,a9f04ef,".ci/run on a clean clone with an empty HOME, 04:43:37 to 04:49:38 (6 min): passed (exit 0); partition and top early sign-off PARTIAL as expected, failure tests of the own checks passed; no lock beside the clone, so the lock check was not applicable"
ci_f9f4d50,both,ci,,,,,,,,,f9f4d50,".ci/run on a clean clone with an empty HOME, with the pending rows of main_cae5dec in tb/pending: 05:08:32 to 05:14:31 (6 min), passed (exit 0)"
partition_record_90a6c9f,partition,7_eco,17.4,,6.7,,0,2438.4,20326,,90a6c9f,"make partition on a clean clone of 90a6c9f with an empty build/ (05:25 to 06:14, partition ECO of be36754), then signoff run --record: 27 passed, failed only record because the pending row partition:record had nothing left under it; 14 figures written to runs/signoff.csv; 19.438 mW, IR drop 0.76%"
closing_eco_trial_1,cluster,10_slew_eco,1.7,,3.0,,0,,,,7d213eb,"first trial of the extended last stage on the 9_vt_eco of main_cae5dec (8 threads): long-wire buffers at the straight midpoint, hold repair inserted nothing; 0 route violations; flow extraction +1.7/+3.0 ps, worst clock-pin slew 55.1 ps at SS; not signed off"
closing_eco_trial_2,cluster,10_slew_eco,1.7,,12.6,,0,,,,7d213eb,"flow/cluster/slew_eco.tcl of the next commit on the 9_vt_eco of main_cae5dec: 13 cells (8 hold, 2 long-wire, 2 clock, 1 slew), 0 route violations, flow +1.7/+12.6 ps; signoff --only slack,clocks,routing passed every item: setup +1.65, output setup +30.2, hold +11.5 ps, clock-pin slew 50.1 ps at TT"
release_b2f2120,partition,7_eco,17.4,,6.7,,0,2438.4,20326,,b2f2120,"make release in a clean clone (partition stages made at 90a6c9f and kept, inputs unchanged): signoff run --release SIGNOFF PASS, 28 passed, lock not applicable (no lock beside the clone); 19.438 mW, IR 0.76%, 699 hold buffers"
release_b2f2120,cluster,10_slew_eco,-26.0,-222.5,11.0,,0,3230.2,22406,,b2f2120,"same make release, 08:26 to 10:08: signoff run --release SIGNOFF FAIL, 26 passed, failed slack (hdr_tvalid to slicer.beat_data, 20 endpoints), electrical (10 pins over 320 ps at SS, worst 350.5) and record (setup); 161.01 mW, IR 0.70%, 1,763 hold buffers; make checks and make handoff not reached"
release_b2f2120_checks,both,checks,-26.0,,6.7,,,,,,b2f2120,"make checks in the clone after the release run stopped, 10:12 to 10:23: flat-timing FAIL (func SS setup -26.0, hold +23.3; func FF hold +6.7), scan-shift PASS (18 chains, 33,084 bits), four-state PASS, final-cells PASS (SLVT 0.9% and 6.7%), final-floorplan PASS"
ci_8e7cb4b,both,ci,,,,,,,,,8e7cb4b,".ci/run on a clean clone with an empty HOME: 326 s, passed (exit 0); early sign-off PARTIAL as expected; lock not applicable beside the clone"
scheduler_bench_112d942,cluster,bench,,,,,,,,,ef6c216,"long_rules subtest: 23.02 cycles a header at eight cores and 23.98 at six with the scheduler of 00871ba (BENCH FAIL, make bench-six-cores Error 1), 19.48 and 18.66 with that of 112d942 (BENCH PASS); workload 12.85, short_rules 20.63 -> 20.52; signoff --only design,bench and coverage,mutants passed"
ci_a7fa234,both,ci,,,,,,,,,a7fa234,".ci/run on a clean clone with an empty HOME: 470 s, passed (exit 0), bench-six-cores 18.66 cycles a header"
partition_signoff_ef6c216,partition,7_eco,17.4,,6.7,,0,2438.4,20326,0.9,ef6c216,"make partition from an empty build at 00871ba (19:21 to 20:06); signoff run SIGNOFF PASS, 29 passed, lock included; 19.229 mW (19.438 before, the bench's core[0] takes another share of the jobs), IR 0.76%, 699 hold buffers"
main_bd0558e,cluster,6_final,-80.4,-4311.0,-15.3,,0,,,,68622e8,"top from synthesis through detailed route with the scheduler of 112d942; hdr_tvalid beat enables reach 517 loads through repeater chains 12 deep (about 530 ps)"
main_bd0558e,cluster,7_eco,-62.0,-290.7,-20.4,,1,,,,68622e8,"first ECO round; beat paths -26 ps, scan_out[14] channel wire worst"
main_bd0558e,cluster,8_timing_eco,-62.2,-62.2,-31.1,,,,,,68622e8,"second ECO round cleared the beat paths and lost hold on its routed wires; scan_out[14] the only setup miss"
main_bd0558e,cluster,9_vt_eco,-62.2,-62.2,-31.1,,,,,,68622e8,threshold stage changed nothing the report shows
chain_trial_6_final,cluster,6_final,-76.0,-657.7,-15.3,,,,,,a7fa234,"trial outside the flow on 6_final: 6 repeater chains on setup misses rebuilt as one BUFx16f over the buffers with loads (13 repeaters removed); new nets not extracted; not adopted, since the ECO rounds repaired those paths by 9_vt_eco"
main_bd0558e_attempt_1,cluster,10_slew_eco,-6.7,-6.7,11.9,,0,,,,a7fa234,"last stage at 8b35c18's flow: 105 hold buffers (-31.1 -> +12.3), slew buffers BUFx4f_R on res_cause[46] and the scan_out[14] channel wire, 10 cells, 18 nets, 0 markers; signoff run SIGNOFF FAIL (27 passed; electrical on a stale pending row; open slack -5.8 ps on scan_out[14], record)"
main_bd0558e,cluster,10_slew_eco,1.2,0,11.9,,0,3287.9,22797,7.8,bd0558e,"last stage again with BUFx12f_SL slew buffers; 0 markers; 1,826 hold buffers; signoff run (no --record) 29 passed, failed record alone (cell area 3287.9 against 3176.2, wire length 453,121 against 442,168 um); setup +1.2 ps (merge.rule_count[5] to held_rule[14]), hold +11.9 ps, 159.35 mW, IR 0.69%"
partition_signoff_fc79f96,partition,7_eco,17.4,,6.7,,0,2438.4,20326,0.9,fc79f96,"signoff run on the databases of main_bd0558e after the scheduler's arrays became vectors: SIGNOFF PASS, 29 passed; mutants 96.7% and 95% (survivors 11 and 103), lines 100%, branches 99.6%"
cluster_parallel_fc79f96,cluster,10_slew_eco,1.2,,11.9,,0,,,,fc79f96,"signoff run --record beside the partition's run, which emptied its folder: SIGNOFF FAIL on levels, power 5.52 mW recorded with the partitions counted at nothing; record put back, not used"
cluster_record_fc79f96,cluster,10_slew_eco,1.2,0,11.9,,0,3287.9,22797,7.8,fc79f96,"signoff run --record alone on main_bd0558e's top: SIGNOFF PASS, 29 passed, record written (setup 0.001199, hold 0.011948, 159.351 mW, cell area 3287.89, wire 453,121 um); mutants 96.7% and 95% (survivors 15 and 104), lines 99.0%, branches 98.2%"
main_bd0558e_checks,both,checks,-1.2,,6.7,,,,,,fc79f96,"make checks: flat-timing FAIL (func SS setup -1.2 ps on scan_out[8] from core[4], hold +16.5; func FF hold +6.7), scan-shift PASS (18 chains, 33,560 bits), four-state PASS (1,447 samples; failed to build at 112d942), final-cells PASS (SLVT 0.9% and 7.8%), final-floorplan PASS"
ci_3ceb7a8,both,ci,,,,,,,,,3ceb7a8,".ci/run on a clean clone with an empty HOME: 466 s, passed (exit 0), bench-six-cores 18.66 cycles a header"
cluster_function_dbc35ff,cluster,function,,,,,,,,,dbc35ff,"signoff run --only lock,design,bench,coverage,mutants: 5 passed; survivors 2 (start delay's reset in core 0), 15 and 104"
main_dbc35ff,cluster,5_2_route,-71.1,-92.7,8.5,0,4206,,39785,12.3,dbc35ff,"top from synthesis on the work-estimate RTL: 27,108 synthesized cells (18,319 before); global route 0 overflow, setup -71.1 ps on scan_out[14]; strip 47.7% covered (30.0% in main_bd0558e); detailed route 19,709, 7,951, 7,268, 4,589, 4,294, 4,206 violations in iterations 0 to 5, stopped"
partition_signoff_4dba695,partition,7_eco,17.4,,6.7,,0,2438.4,20326,0.9,4dba695,"signoff run on the unchanged partition layout with the cluster bench of 4dba695: SIGNOFF PASS, 29 passed, 19.225 mW; mutants 96.7% and 95% (survivors 11 and 103), lines 100%, branches 99.6%; the run before the bench's reset fix failed gatesim from flops at one"
cluster_function_4dba695,cluster,function,,,,,,,,,4dba695,"signoff run --only lock,design,bench,coverage,mutants,gatesim: lock, design, bench, coverage, mutants passed (96.7% and 95%, survivors 15 and 104, lines 99.0%, branches 98.3%, bench_max_header_cycles 20.52); gatesim failed on the final netlist of main_bd0558e (old RTL: mixed rules 29.45, read across a clk reset SLVERR) and passed on synthesis"
ci_4dba695,both,ci,,,,,,,,,4dba695,".ci/run on a clean clone with an empty HOME: 792 s, passed (exit 0)"
trial_column_dbc35ff,cluster,6_final,-72.7,-5199.5,-4.3,0,0,,,9.9,dbc35ff,"same netlist as main_dbc35ff with the column channel west of the strip as a fourth top-logic box (flow of the commit that records it): 202 um2 placed there, strip 41.6% at placement; global route -32.9 ps setup, +10.6 ps hold; detailed route 16,421, 4,524, 3,501, 425, 49, 13, 11, 11, 0 violations, 40 min; ECO rounds not run"
ci_9520e10,both,ci,,,,,,,,,9520e10,".ci/run on a clean clone with an empty HOME: 510 s, passed (exit 0)"
main_43c5e9b,cluster,10_slew_eco,-44.1,-507.9,13.5,0,0,4463.0,31821,10.6,43c5e9b,"ECO rounds, threshold and slew stages and GDS by make cluster-gds on the routed database of trial_column_dbc35ff (same inputs by content): 7_eco -69.1/+3.7 ps with 410 markers after its DRT-1231 retry, 8_timing_eco -64.1/+7.8 ps and 0 markers, 9_vt_eco -44.2/+7.8 ps (271 cells to a faster flavour), 10_slew_eco 0 markers"
partition_signoff_43c5e9b,partition,7_eco,17.4,,6.7,,0,2438.4,20326,0.9,43c5e9b,"signoff run on the unchanged partition: SIGNOFF PASS, 29 passed; mutants 96.7% and 95% (survivors 11 and 103), lines 100%, branches 99.6%"
cluster_signoff_43c5e9b,cluster,10_slew_eco,-44.1,-507.9,13.5,,0,4463.0,31821,,43c5e9b,"signoff run on main_43c5e9b: SIGNOFF FAIL, 27 passed; size 24,512 cells (at most 21,000), setup -44.1 ps at func SS on 41 endpoints from merge.rule_count[2], record; drc, clocks, electrical, gatesim (24 items), IR 0.69%, 161.38 mW passed; mutants 96.7% and 95% (survivors 15 and 104), lines 99.0%, branches 98.3%"
main_43c5e9b_checks,both,checks,-44.1,,6.7,,,,,,43c5e9b,"make checks: flat-timing FAIL (func SS setup -44.1 ps, hold +18.4; func FF hold +6.7), scan-shift PASS (18 chains, 48,146 bits), four-state PASS (1,447 samples), final-cells PASS (SLVT 0.9% and 10.6%), final-floorplan PASS"
trial_scheduler_area,cluster,1_synth,,,,,,,,,43c5e9b,"project synthesis of uncommitted scheduler variants, alone and in the top (cells without buffers and ties): current 12,665 and 24,512; 4-bit estimates, rules left per slot, one comparison per pair 10,084; and work set again at each result 9,608 and 21,785; and run counted after its delay 9,865 and 21,880; and 32-entry table 8,908 and 21,001; no table 7,856 and 20,036"
bench_11cde4e,cluster,bench,,,,,,,,,11cde4e,"twelve sign-off bench runs with Verilator and make bench-six-cores on the scheduler with 4-bit estimates: all pass; workload 12.85, short_rules 20.54, long_rules 19.54, mixed_rules 17.50, six cores 18.66 and 19.17"
cluster_function_11cde4e,cluster,function,,,,,,,,,11cde4e,"signoff run --only lock,design,bench,coverage,mutants: passed; mutants 96.7% and 90% (survivors 15, 104 and 106), lines 99.0%, branches 98.3%"
partition_signoff_11cde4e,partition,7_eco,17.4,,6.7,,0,2438.4,20326,0.9,11cde4e,"signoff run on the unchanged partition with the RTL and bench of 11cde4e: SIGNOFF PASS, 29 passed; mutants 96.7% and 95% (survivors 11 and 103), 19.229 mW"
main_11cde4e,cluster,5_2_route,-38.6,-2072.0,-2.6,0,4,,,,11cde4e,"top from synthesis on the committed flow: 20,556 synthesized cells without buffers and ties (22,852 in all), strip 14,027 cells at placement; global route -31.2 ps setup, +8.5 ps hold, TNS -53.6; detailed route 21 iterations to 4 markers (13,483 ... 64, 63, 32, 14, 11, 8, 5, 4); worst path merge.result_rule to merge.best_mark; ECO rounds running at the commit that records it"
main_11cde4e_eco,cluster,10_slew_eco,-38.2,,-1.5,,,,,,11cde4e,"ECO rounds and GDS of main_11cde4e, finished after 366bec9: 7_eco -37.8/-21.8 ps, 8_timing_eco -148.7/-1.5 ps (second round's regression not yet read), 9_vt_eco -38.2/-1.5 ps, slew stage and GDS written; no sign-off or make checks run"
ci_366bec9,both,ci,,,,,,,,,366bec9,".ci/run on a clean clone with an empty HOME: 579 s, passed (exit 0)"
cluster_function_0b43e33,cluster,function,,,,,,,,,0b43e33,"signoff run --only lock,design,bench,coverage,mutants: passed; mutants 96.7% and 95% (survivors 15 and 104), lines 99.0%, branches 98.4%; survivors 6 and 106 of f23908e killed by near_core_wait and queued_start_delay"
partition_signoff_dcb920d,partition,7_eco,17.4,,6.7,,0,2438.4,20326,0.9,dcb920d,"signoff run on the unchanged partition: SIGNOFF PASS, 29 passed; mutants 96.7% and 95%, 19.214 mW"
scheduler_rate_sweep,cluster,bench,,,,,,,,,4b24196,"1,490 random rule sets of counted loops at six to eight cores in a scratch copy of the bench: 1,215 within 20 x NUM_CORES core-cycles and L + 3 of 75 all at 21.00 or less; 40 of 1,407 within 21 x NUM_CORES and 84 slower, up to 22.67; the eight- and six-core sets unchanged on f23908e"
main_f23908e_gr,cluster,5_1_global_route,-21.8,,7.3,0,,,,,f23908e,"top from synthesis on the committed flow: 20,045 synthesized cells without buffers and ties (22,402 in all); placement +10.1 ps, tree -8.0 ps, global route -21.8/+7.3 ps; detailed route running at the commit that records it"
ci_c664f7f,both,ci,,,,,,,,,c664f7f,".ci/run on a clean clone with an empty HOME, pinned to one CPU while the top was routed: 2,460 s, passed (exit 0)"
main_f23908e,cluster,6_final,-67.8,-4758.9,2.4,0,0,,,,f23908e,"detailed route 7 iterations to 0 markers in about 25 minutes; worst path hdr_tvalid through ten repeaters into the slicer's beat enables"
main_f23908e_eco,cluster,10_slew_eco,-40.6,,8.0,,0,,,,55ecba6,"ECO rounds with hold repair kept off nets within 100 ps of a setup miss: 7_eco -40.2/+4.9 ps and 271 markers after the DRT-1231 retry, 8_timing_eco -42.2/-4.2 ps with 80 hold buffers and 0 markers, 9_vt_eco -40.6/-4.2 ps, slew stage hold to +8.0 ps and GDS"
cluster_signoff_f23908e,cluster,10_slew_eco,-40.6,,7.9,,0,3786.2,26323,,55ecba6,"signoff run: SIGNOFF FAIL, 27 passed; slack open (-40.6 ps func SS, merge.next_slot to scheduler.record[3].core_work[4], 6 endpoints), record open, levels failed on the partition report of dcb920d; size 20,045 of 21,000, IR 0.85%, 160.17 mW, mutants and DRC passed"
checks_f23908e,both,checks,-40.6,,6.7,,,,,,55ecba6,"make checks on main_f23908e: flat-timing FAIL (-40.6 ps func SS, hold +6.7 ps FF); scan-shift (18 chains, 40,462 bits), four-state, final-cells (SLVT 0.9% and 8.5%) and final-floorplan PASS"
partition_signoff_55ecba6,partition,7_eco,17.4,,6.7,,0,2438.4,20326,0.9,55ecba6,"signoff run on the unchanged partition at the RTL of f23908e: SIGNOFF PASS, 29 passed, 19.214 mW"
cluster_levels_874d162,cluster,levels,,,,,,,,,874d162,"signoff run --only levels on main_f23908e against partition_signoff_55ecba6: passed"
handoff_f23908e,both,handoff,,,,,,,,,404310d,"make handoff from main_f23908e and partition_signoff_55ecba6: lef, sdc and cell checks passed at both levels; the manifest records the top's SIGNOFF FAIL"
ci_e074a97,both,ci,,,,,,,,,e074a97,".ci/run on a clean clone with an empty HOME, machine otherwise idle: 579 s, passed (exit 0)"
cluster_function_ba7f7f6,cluster,function,,,,,,,,,ba7f7f6,"signoff run --only lock,design,bench,coverage,mutants on the RTL with the slot choice registered ahead: 5 passed, mutants 96.7% and 95%, coverage 99.1% and 98.4%"
main_ba7f7f6,cluster,10_slew_eco,9.4,0.0,3.8,,2,,27178,6.0,ba7f7f6,"top from synthesis on the committed flow: 20,681 synthesized cells; place +12.1, CTS +0.6, GR -10.8/+6.9, detailed route 21 iterations to 9 markers at -71.5 ps, ECO rounds -27.6, -13.4, +9.4 and +9.4 ps with hold +3.8 ps; 2 router markers left"
partition_signoff_dd564fa,partition,7_eco,17.4,,6.7,,0,2438.4,20326,0.9,dd564fa,"signoff run on the unchanged partition: SIGNOFF PASS, 29 passed, 19.214 mW"
cluster_signoff_dd564fa,cluster,10_slew_eco,9.4,,3.4,,2,3864.1,27178,6.0,dd564fa,"signoff run with --record on main_ba7f7f6: SIGNOFF FAIL, 26 passed; clocks (port skew 79.6 ps at func SS against 62.1), routing (2 markers) and record failed, slack passed at +9.4 ps; the recorded figures were taken back"
checks_ba7f7f6,both,checks,6.6,,3.4,,,,,,dd564fa,"make checks on main_ba7f7f6: flat-timing (+6.6 ps func SS, +3.4 ps hold FF), scan-shift (18 chains, 40,632 bits), four-state, final-cells (SLVT 0.9% and 6.0%) and final-floorplan PASS"
handoff_ba7f7f6,both,handoff,,,,,,,,,3bff214,"make handoff from main_ba7f7f6 and partition_signoff_dd564fa: lef, sdc and cell checks passed at both levels; the manifest records the top's SIGNOFF FAIL"
ci_3bff214,both,ci,,,,,,,,,3bff214,".ci/run on a clean clone with an empty HOME beside the hand-off build: 566 s, ended without a make error"
correlation_ba7f7f6,both,correlation,,,,,,,,,3bff214,"make correlation on main_ba7f7f6 and the partition against cluster_signoff_dd564fa and partition_signoff_dd564fa: functional-mode gaps within 0.3 ps with the SDC after the parasitics"
ci_878cc8e,both,ci,,,,,,,,,878cc8e,".ci/run on a clean clone with an empty HOME, machine otherwise idle: 518 s, exit 0"
rate_sweep_b27ef97,cluster,bench,,,,,,,,,b27ef97,"make rate-sweep, long draw seed 1 (200 sets), lengths seeds 3 and 4 (90 and 150), tables seed 5 (60): inside the interface's condition 0 of 288 over 21 cycles a header (5 on 2e21d95 by --rtl), inside 21 x NUM_CORES and 84 cycles 16 of 489 over, up to 22.83 (56 on 2e21d95, up to 23.38); two sets that met the rate on 2e21d95 miss it"
partition_signoff_b27ef97,partition,7_eco,17.4,,6.7,,0,2438.4,20326,,b27ef97,"signoff run on the partition built again from unchanged sources: SIGNOFF PASS, 29 passed, 19.214 mW, the figures of partition_signoff_dd564fa"
cluster_function_b27ef97,cluster,function,,,,,,,,,b27ef97,"signoff run --only lock,design,bench,coverage,mutants: 5 passed, mutants 96.7% and 95% (survivors 15 and 104), coverage 99.1% and 98.4%, bench_max_header_cycles 20.53"
ci_a8a041d,both,ci,,,,,,,,,a8a041d,".ci/run on a clean clone with an empty HOME beside the top's detailed route: 660 s, exit 0"
main_a8a041d,cluster,6_final,-70.4,-4829.1,8.0,0,72,,,,a8a041d,"top from synthesis on the RTL of b27ef97: 20,689 synthesized cells; place +12.5/+12.7, CTS +13.6/+14.0 after 21 port registers moved (farthest +83.0 to -14.2 ps at SS), GR 0 overflow -58.4/+11.0 TNS -97.7, detailed route 20 iterations to 72 markers (71 where the merge box meets the strip), routed port skew 23.5 ps at SS; first ECO round's route 2,457, 330, 265, 32, 25 markers, stopped unfinished"
ci_2c2b25c,both,ci,,,,,,,,,2c2b25c,".ci/run on a clean clone with an empty HOME, machine otherwise idle: 739 s, exit 0"
