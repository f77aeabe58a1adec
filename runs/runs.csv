run,level,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,area_um2,cells,commit_or_date
rt_tile_place_1 run 1,rt_tile,4_place,-1.634,-1545.2,0.018,0,n/a,11876,92131,2026-12-20
rt_tile_place_1 run 2,rt_tile,4_place,-0.849,-1230.2,0.018,0,n/a,10559,75201,2026-12-20
rt_tile_place_1 run 3,rt_tile,4_place,-1.464,-570.5,0.018,0,n/a,8800,59656,2026-12-20
rt_array_place_1 spine 30 um,rt_array,4_place,-0.439,-171.7,0.020,446272,n/a,8787,41143,2026-12-20
rt_array_place_1 spine 51 um,rt_array,4_place,-0.385,-96.8,0.020,968,n/a,8353,39353,2026-12-20
rt_array_place_1 pins by data flow,rt_array,4_place,-0.304,-94.0,0.023,0,n/a,8280,39065,2026-12-20
rt_tile_place_1 run 4,rt_tile,4_place,-0.781,-226.2,0.018,0,n/a,7117,46180,2026-12-20
rt_array_place_1 make place-array,rt_array,4_place,-0.308,-33.3,0.027,0,n/a,7947,36201,2026-12-20
rt_tile_place_1 run 5,rt_tile,4_place,-0.723,-216.9,0.018,0,n/a,7708,50762,2026-12-20
rt_array_place_1 make place-array 2,rt_array,4_place,-0.195,-12.9,0.026,0,n/a,8000,36478,2026-12-20
rt_tile_place_2 stock abc,rt_tile,4_place,-0.109,-19.9,0.018,0,n/a,,,2026-12-20
rt_tile_place_2 nf abc,rt_tile,4_place,0.000,0.0,0.018,0,n/a,7988,42811,2026-12-20
rt_tile_place_3,rt_tile,4_place,-0.021,-0.3,0.018,0,n/a,7995,51714,6db6863 + node_step
rt_array_place_2 run 1,rt_array,4_place,-0.054,-1.8,0.023,0,n/a,8037,36725,6db6863 + node_step
rt_tile_place_4,rt_tile,4_place,-0.011,-0.05,0.018,0,n/a,7917,51491,4611967
rt_array_place_2 run 2,rt_array,4_place,-0.093,-0.09,0.025,0,n/a,8038,36770,c74bca1 + scan_out budget
rt_array_place_2 run 3,rt_array,4_place,-0.022,-4.2,0.023,0,n/a,8047,36929,4611967
rt_tile_route_1 tree,rt_tile,5_cts,0.0038,0.0,0.0038,,n/a,8440,55728,4611967 RTL + stitched
rt_tile_route_1 global route,rt_tile,5_grt,-0.0017,-0.004,0.0031,0,n/a,8498,56298,4611967 RTL + stitched
rt_tile_signoff_1,rt_tile,signoff,0.0021,0.0,-0.0115,0,12104,8498,56298,18d40a6 RTL
rt_array_route_1 tree and hold,rt_array,5_cts,-0.0566,-0.450,-0.0523,,n/a,,,18d40a6 RTL
rt_array_route_1 global route,rt_array,5_grt,-0.0844,-0.717,,0,n/a,9473,48948,18d40a6 RTL
rt_array_route_1 detailed route,rt_array,6_route unfinished,,,,0,about 100 router markers at pass 36,9473,48948,18d40a6 RTL
rt_array_route_2 pass 1 detailed route,rt_array,6_route,,,,0,113 router markers at pass 20,9473,48948,18d40a6 RTL
rt_array_route_2 pass 2 global route,rt_array,5_grt,-0.0974,-0.122,,0,n/a,9731,49709,8d639f9 RTL
rt_array_route_2 pass 2 sign-off,rt_array,signoff,-0.0586,-6.602,-0.0755,0,36 router markers,9731,49709,8d639f9 RTL
rt_tile_signoff_2,rt_tile,signoff,0.0021,0.0,-0.0115,0,0,8498,56298,8d639f9 RTL
rt_tile_route_2 tree,rt_tile,5_cts,0.0007,0.0,0.0032,,n/a,,,a4e9444 RTL
rt_tile_route_2 global route,rt_tile,5_grt,,,,124,n/a,,,a4e9444 RTL
rt_tile_route_3 density 0.66,rt_tile,4_place,-0.0142,-0.0273,0.0383,0,n/a,7992,51564,a4e9444 RTL
rt_tile_route_3 placement,rt_tile,4_place,-0.0060,-0.0077,0.0383,0,n/a,8025,52022,a4e9444 RTL
rt_tile_route_3 tree,rt_tile,5_cts,0.0043,0.0,0.0038,,n/a,8601,58104,a4e9444 RTL
rt_tile_route_3 global route,rt_tile,5_grt,-0.0022,-0.0075,0.0025,0,n/a,8701,59085,a4e9444 RTL
rt_array_route_3 placement,rt_array,4_place,-0.0466,-0.3992,0.0223,0,n/a,8261,37542,3cab58f RTL
rt_array_route_3 global route on early tile views,rt_array,5_grt,-0.0885,-1.0674,-0.0977,0,n/a,,,3cab58f RTL
rt_tile_route_3 detailed route stopped at pass 6,rt_tile,6_route,,,,0,26 router markers after pass 5,,,a4e9444 RTL
rt_tile_route_3 chains restitched after the tree (development),rt_tile,5_cts,0.0045,0.0,0.0040,,n/a,8385,,a4e9444 RTL
rt_tile_route_3 chains restitched after the tree (development),rt_tile,5_grt,-0.0964,-1.9225,-0.0263,0,n/a,8408,,a4e9444 RTL
rt_array_route_3 redesigned tree at the tree stage (development),rt_array,5_cts,,,0.0098,,n/a,,,working tree of 3cab58f
rt_array_route_3 redesigned tree global route stopped in hold repair,rt_array,5_grt,-0.1292,,,,n/a,,,working tree of 3cab58f
rt_array_route_3 global route without transition limit,rt_array,5_grt,-0.1423,-0.8052,-0.0977,0,n/a,,,3cab58f RTL
rt_tile_route_4 detailed route,rt_tile,6_route,,,,0,0 router markers after pass 10,,,a4e9444 RTL
rt_tile_route_4 finish before the ECO (flow's look at SS and FF),rt_tile,6_finish,0.0106,0.0,-0.0021,0,0,,,a4e9444 RTL
rt_tile_route_4 chains kept by clock group (development) tree,rt_tile,5_cts,0.0043,0.0,0.0040,,n/a,,,branch tile-stitch-by-gate
rt_tile_route_4 chains kept by clock group (development) global route,rt_tile,5_grt,-0.0056,-0.0147,-0.0092,0,n/a,,,branch tile-stitch-by-gate
rt_array_route_4 run 4 global route on early tile views (development),rt_array,5_grt,-1.6487,-134.7557,-0.0951,0,n/a,,,working tree of 9728d75
rt_tile_signoff_3 before the ECO (not recorded),rt_tile,signoff,0.0106,0.0,-0.0137,0,0,8644,,a4e9444 RTL
rt_tile_route_4 final views failed the abstract comparison (obstructions of the routed tile wider),rt_tile,final_views_FF,,,,,,,,a4e9444 RTL
rt_tile_route_4 routed ECO first route stopped on DRT-1231 and second route unfinished,rt_tile,6_eco,,,,,675 markers at 60% of pass 1 when stopped,,,a4e9444 RTL
rt_array_route_4 run 5 global route on early tile views (development) unfinished,rt_array,5_grt,,,-0.0875,,n/a,,,working tree of 9728d75
rt_tile_route_5 routed ECO then whole sign-off run (recorded),rt_tile,signoff,-0.0692,-0.0976,-0.0050,0,0,8654,,a4e9444 RTL flow 60ae976
rt_tile_route_5 top tree on the routed tile's views,rt_array,5_cts,,,-0.0395,,n/a,,,3cab58f RTL flow 60ae976
rt_tile_route_5 top global route on the routed tile's views unfinished (setup repair left axi_clk_en_q at -46.3 ps; 2487 hold endpoints before hold repair),rt_array,5_grt,-0.0463,-0.0463,,0,n/a,,,3cab58f RTL flow 60ae976
rt_tile_route_6 placement (rebuilt on a new machine),rt_tile,4_place,-0.0060,-0.0077,0.0383,0,n/a,7969,52022,a4e9444 RTL flow 29d1438
rt_tile_route_6 chains gate by gate tree,rt_tile,5_cts,0.0038,0.0,0.0040,,n/a,,,a4e9444 RTL flow 29d1438
rt_tile_route_6 first global route (no repair after the last legalization),rt_tile,5_grt,-0.1339,-0.1919,-0.0223,0,n/a,,,a4e9444 RTL flow 29d1438
rt_tile_route_6 global route with repair after the last legalization,rt_tile,5_grt,-0.0004,-0.0005,0.0060,0,n/a,8333,54089,a4e9444 RTL
rt_tile_route_6 detailed route (pass limit reached),rt_tile,6_route,,,,0,21 router markers after pass 11,,,a4e9444 RTL flow b7caf71
rt_array_route_5 global route on early tile views stopped in hold repair (development),rt_array,5_grt,-0.0753,,-0.1079,0,n/a,,,3cab58f RTL flow 29676b2
rt_tile_route_6 routed ECO and finish,rt_tile,6_finish,0.0075,0.0,0.0018,0,2 router markers,8336,54116,a4e9444 RTL flow b7caf71
rt_tile_route_6 whole sign-off run (recorded),rt_tile,signoff,0.0075,0.0,0.0040,0,1 short,8336,54116,a4e9444 RTL flow b7caf71
rt_array_route_5 placement on the rebuilt tile's early views,rt_array,4_place,-0.0577,-0.3157,0.0221,0,n/a,8301,37684,3cab58f RTL flow 29d1438
rt_array_route_5 tree and hold stage (development),rt_array,5_cts,,,-0.0523,,n/a,,,3cab58f RTL flow 29d1438
rt_tile_route_6 reroute of the short's net stopped on DRT-1231 (development),rt_tile,6_eco,,,,,n/a,,,a4e9444 RTL flow b7caf71
rt_tile_route_7 route repair after the ECO,rt_tile,6_repair,,,,0,1 router marker (M4 spacing),8336,54116,a4e9444 RTL
rt_tile_route_7 finish,rt_tile,6_finish,0.0074,0.0,0.0010,0,n/a,8336,54116,a4e9444 RTL
rt_tile_route_7 sign-off run failed on stale pending rows (recorded),rt_tile,signoff,0.00737,0.0,0.00312,0,0,8336,54116,a4e9444 RTL
rt_tile_route_7 whole sign-off run SIGNOFF PASS (recorded),rt_tile,signoff,0.00737,0.0,0.00312,0,0,8336,54116,a4e9444 RTL
rt_array_route_6 tree and hold stage on the routed tile's views (development),rt_array,5_cts,,,-0.0438,,n/a,,,3cab58f RTL flow working tree of 2d7dc8f
rt_array_route_6 run 1 global route stopped on EST-0104 after the balance (development),rt_array,5_grt,,,,0,n/a,,,3cab58f RTL flow working tree of 2d7dc8f
rt_array_route_6 run 2 global route every hold cell kept (development),rt_array,5_grt,-0.0468,-1.1673,-0.0124,0,n/a,,,3cab58f RTL flow working tree of 2d7dc8f
rt_array_route_6 run 3 global route stopped on GRT-0228 (development),rt_array,5_grt,,,,,n/a,,,3cab58f RTL flow working tree of 4abd0dc
rt_array_route_6 detailed route of run 2 (development),rt_array,6_route,,,,0,4 router markers,,,3cab58f RTL flow working tree of 2d7dc8f
rt_array_route_6 finish of the route without ECO (development; corners mixed for clk_axi),rt_array,6_finish,-0.1043,-11.7312,-0.1345,0,n/a,,,3cab58f RTL flow working tree of 2d7dc8f
rt_array_route_6 routed ECO stopped reading the shift constraints (development),rt_array,6_eco,,,,,n/a,,,3cab58f RTL flow 4abd0dc
rt_array_route_6 sign-off run on the development route without ECO (not recorded),rt_array,signoff,-0.0772,-9.302,-0.0280,0,1 short,,,3cab58f RTL flow 1a792fe
rt_array_route_6 power figures on the development route,rt_array,power,,,,,n/a,,,3cab58f RTL flow 1a792fe
rt_array_route_6 flat timing on the development route and the signed-off tile,rt_array,flat,-0.0837,-13.363,-0.0259,,n/a,,,3cab58f RTL flow 1a792fe
ci from a fresh clone at three cores (62 min 12 s; PASSED 9 of 9),both,ci,,,,,n/a,,,4abd0dc
rt_array_route_6 routing group alone on the development route,rt_array,signoff,,,,0,4 markers 1 short,,,3cab58f RTL flow 1a792fe
rt_array_route_6 scan shift on the development route (416 of 416 chains),rt_array,scan_shift,,,,,n/a,,,3cab58f RTL flow 1a792fe
rt_tile_route_7 scan shift on the final netlist (44 of 44 chains),rt_tile,scan_shift,,,,,n/a,,,a4e9444 RTL flow 2d7dc8f
rt_tile_route_7 route picture and hand-off files of the tile,rt_tile,handoff,,,,,n/a,,,a4e9444 RTL flow 2d7dc8f
rt_array_route_6 EST-0104 reproduced on the tile's tree database: edit then setup repair (fails),rt_tile,test,,,,,n/a,,,working tree of 2d7dc8f
rt_array_route_6 EST-0104 reproduced: edit then setup repair inside an incremental route (fails),rt_tile,test,,,,,n/a,,,working tree of 2d7dc8f
rt_array_route_6 EST-0104 isolated: hold cells kept without the edit (passes),rt_tile,test,,,,,n/a,,,working tree of 2d7dc8f
rt_array_route_6 EST-0104 cured: placement estimate rebuilt after the edit (passes),rt_tile,test,,,,,n/a,,,working tree of 2d7dc8f
rt_array_route_6 EST-0104 reproduced: edit then setup repair without hold cells kept (fails),rt_tile,test,,,,,n/a,,,working tree of 2d7dc8f
rt_array_route_6 EST-0104 reproduced: setup repair in the edit's own incremental route (fails),rt_tile,test,,,,,n/a,,,working tree of 2d7dc8f
rt_array_route_7 fourth build ECO with functional and shift sessions of three corners (stopped in its third route),rt_array,6_eco,0.000003,,-0.0268,,route stopped,,,3cab58f RTL flow working tree of 89dfb3e
rt_array_route_7 fifth build ECO one corner a session,rt_array,6_eco,0.000004,,0.0040,,0 router violations and 86 nets unrouted,,,3cab58f RTL flow working tree of 52b65a7
rt_array_route_7 fifth build sign-off run (development),rt_array,signoff,-0.0313,,-0.0041,,86 opens,,,3cab58f RTL flow of 52b65a7
rt_array_route_7 sixth build second ECO (route stopped on 88 nets without wires),rt_array,6_eco,0.000055,,0.0040,,88 nets unrouted,,,3cab58f RTL flow working tree of 9185029
rt_array_route_7 sixth build place and route again with a whole global route,rt_array,6_eco,,,,,0 router violations,,,3cab58f RTL flow of 2869c57
rt_array_route_7 sixth build sign-off run killed for memory (development),rt_array,signoff,-0.0563,,,,rules check killed,,,3cab58f RTL flow of 2869c57
rt_tile sign-off run again on the RTL of 107512f (recorded),rt_tile,signoff,0.00737,0.0,0.00312,0,0,8335.8,,107512f RTL flow of 2869c57 on the signed-off tile database
rt_array_route_7 seventh build third ECO with slew mending and 5 ps setup margin,rt_array,6_eco,0.0050,,,,0 router violations,,,3cab58f RTL flow of fd95964
rt_array_route_7 seventh build sign-off run stopped before its end (development),rt_array,signoff,-0.0015,,,,n/a,,,3cab58f RTL flow of fd95964
rt_array_route_7 eighth build fourth ECO keeping buffers (stopped with the machine; no figure),rt_array,6_eco,,,,,n/a,,,3cab58f RTL flow working tree of fd95964
ci_1 run 1 before the split at five cores (27 min 29 s; 8 of 9 passed and the model step not run for want of pytest),both,ci,,,,,n/a,,,b6ee310
ci_1 run 2 checks split by check at five cores (21 min 8 s; PASSED 13 of 13),both,ci,,,,,n/a,,,b6ee310 with the CI change
rt_tile_route_8 rebuild from an empty folder on a new machine (reproduces rt_tile_route_6 up to the route),rt_tile,6_route,,,,0,21 router markers,,,107512f RTL flow of 8f4a9f2
rt_tile_route_8 route with padding beside the tree's cells (7258 s at 14 threads),rt_tile,6_route,,,,0,2 router markers,,,107512f RTL flow working tree of 10f3592
"rt_tile_views_1 views against the netlist on the tree database (derates, uncertainty, input and clock transition, earliest clock to output)",rt_tile,views,,,,,n/a,,,107512f RTL flow of 8f4a9f2
rt_tile_route_8 routed ECO of the reproduced route (stopped in its first session for the padded route),rt_tile,6_eco,,,,,n/a,,,107512f RTL flow of 8f4a9f2
rt_tile_route_8 routed ECO of the padded route: 93 hold buffers; route stopped twice on DRT-1231 and the third attempt was stopped at the end of the session,rt_tile,6_eco,,,,,n/a,,,107512f RTL flow of 11cb4de
rt_tile_route_8 make signoff from an empty folder: figure targets failed at once on missing final files (fixed),both,signoff,,,,,n/a,,,8f4a9f2
checks_3 drain run probe with the old count and the array's tag count printed (seeds 2 5 10 11 at the time-out with 11 outstanding),rt_array,bench,,,,,n/a,,,b6ee310
rt_tile_route_9 routed ECO of the padded route with every scan-enable net rerouted: 93 hold buffers; route in one attempt (61 min at 12 threads; slack from the finish report),rt_tile,6_eco,0.0145,0.0,0.0003,,0 router violations,,,107512f RTL flow of 845cc22
rt_tile_signoff_4 make signoff: tile sign-off run on the rebuilt tile (SIGNOFF PASS; not recorded),rt_tile,signoff,0.014455,0.0,0.003306,,0,8341.7,54175,107512f RTL flow of 845cc22
"rt_array_mutants_1 main testbench alone against the release mutant bars: 22/30 and 13/20 before, 28/30 and 15/20 after the box-vector pass and held node answers",rt_array,mutants,,,,,n/a,,,3cab58f RTL bench of the working tree on 4426a34
rt_array_route_8 make signoff: top tree and global route on the signed-off tile; constraints read before the wire estimate (mean 180 ps at FF for 375); 5508 hold cells; setup -425.6 ps after repair; GRT-0116 congestion,rt_array,5_grt,-0.4256,,,congested,n/a,,,3cab58f RTL flow of 845cc22
rt_array_route_8 second start: constraints read after the wire estimate; 2123 hold cells; no overflow,rt_array,5_grt,0.0004,0.0,0.0122,0,n/a,,,3cab58f RTL flow of dce5693
rt_array_route_8 second start: detailed route (1788 s at 10 threads),rt_array,6_route,,,,,7 router markers,,,3cab58f RTL flow of dce5693
rt_array_route_8 second start: sign-off run (SIGNOFF FAIL; clocks failed; slack electrical record open; not recorded),rt_array,signoff,-0.0633,,-0.0056,,0,10305.8,48261,3cab58f RTL flow of dce5693
rt_tile_views_2 table views with earliest clock-to-output arcs tried on the tree database (sta test netlist; merge fails on three bad inputs),rt_tile,views,,,,,n/a,,,107512f RTL flow of b8fee7d
rt_tile_views_2 routed tile's table views: earliest search held the tile's early derate (47.6 to 65.8 ps before the latest; 27.6 to 42.8 ps without),rt_tile,views,,,,,n/a,,,107512f RTL flow of 845cc22 and f6ba3f6
rt_array_route_8 second start: routed ECO (3131 s; route clean in its fourth attempt after three DRT-1231 stops),rt_array,6_eco,,,,,0 router violations,,,3cab58f RTL flow of dce5693
rt_array_route_8 second start: power figures on the final databases (idle 16.3% of full load at TT; target failed),rt_array,power,,,,,n/a,,,3cab58f RTL flow of dce5693
rt_array_route_8 second start: flat timing on the final databases (func setup -60.8 ps; hold -10.5 ps at FF; boundary gap up to 29.1 and 34.5 ps; failed),rt_array,flat,-0.0608,,-0.0105,,n/a,,,3cab58f RTL flow of dce5693
rt_array_route_9 development tree and global route on the tile's early views: phase register share clipped at 40 ps (ended 28.5 ps ahead of the mean; setup -28.0 ps on the early views),rt_array,5_grt,-0.0280,-0.0375,0.0093,0,n/a,,,3cab58f RTL flow of 33f5297
rt_tile_route_10 rebuilt from an empty build folder: detailed route (8436 s at 14 threads beside a development run),rt_tile,6_route,,,,,2 markers,,,107512f RTL flow of d9a55e6
rt_tile_route_10 routed ECO with merged parasitics and the routed check (4227 s; 186 nets; check setup +14.5 ps and hold +3.3 ps; no second round),rt_tile,6_eco,0.0145,,0.0033,,0 router violations,,,107512f RTL flow of b8741f1
rt_tile_route_10 make signoff: tile sign-off run on the rebuilt tile (SIGNOFF PASS; not recorded),rt_tile,signoff,0.014455,0.0,0.003306,,0,8341.7,54175,107512f RTL flow of b8741f1
rt_array_route_9 make signoff on the rebuilt tile: global route with the phase register clipped to 46 ps (ended 38.2 ps ahead of the mean; 3241 s),rt_array,5_grt,0.0004,0.0,0.0122,0,n/a,,,3cab58f RTL flow of b8741f1
"ci_2 .ci/run in a fresh clone with an empty HOME at 4 cores beside the top's global and detailed route: PASSED, 13 steps (mutants of rt_array 1573 s the longest; model and flow unit tests 24 s)",both,ci,,,,,n/a,,,95910b7 (1907 s)
rt_array_route_9 make signoff: detailed route (1987 s; 2 markers),rt_array,6_route,,,,,2 markers,,,3cab58f RTL flow of b8741f1
rt_array_route_9 make signoff: routed ECO in two rounds (4394 s); routed check after round 2: setup -7.2 ps and 3 slew pins at SS; hold +3.4 ps at FF,rt_array,6_eco,-0.0072,,0.0034,,0 router violations,,,3cab58f RTL flow of b8741f1
rt_array_route_9 make signoff: sign-off timing groups alone on the new build (setup -7.2 ps on 1 endpoint; hold and outputs met; 3 slew pins; clock checks pass in the whole run),rt_array,signoff,-0.007163,,,,n/a,,,3cab58f RTL flow of b8741f1
rt_array_route_9 make signoff: whole sign-off run of the top (SIGNOFF FAIL: clocks on its stale pending row alone; slack -7.2 ps and 3 slew pins open; port skew 44.3 ps; DRC 2969 s),rt_array,signoff,-0.007163,,0.003212,,0,10316.7,,3cab58f RTL flow of b8741f1
rt_array_route_9 make signoff: power figures on the final databases (idle 16.3% of full load at TT; failed),rt_array,power,,,,,n/a,,,3cab58f RTL flow of b8741f1
ci_3 .ci/run in a fresh clone with an empty HOME at 3 cores beside the tile's route: 13 of 14 steps passed (mutants of rt_array 29 of 30 and 17 of 20 and of rt_tile 27 of 30 and 17 of 20; coverage of rt_array 100% lines 99.5% branches by its own bench); early-array failed on a shift case analysis that matched nothing in the synthesized netlist; after the guard (060df87) early-array early-tile and constraints-tile passed,both,ci,,,,,n/a,,,ca908e1 (2701 s)
repairs_1 untimed endpoints in shift on the placed tile: 10565 with the shift constraints of 6cf1bcc; 0 with the new ones,rt_tile,4_place,,,,,n/a,,,92ba322
repairs_1 untimed endpoints in shift on the scan-swapped top: 27837 with the shift constraints of 6cf1bcc; 0 with the new ones,rt_array,3_scan,,,,,n/a,,,92ba322
rt_tile_route_11 make signoff from an empty folder on the new RTL: tile detailed route (8992 s at 14 threads; 0 markers after the ninth pass),rt_tile,6_route,,,,,0,,,060df87
rt_tile_route_11 make signoff: routed ECO (9069 s; route stopped once on DRT-1231 and ran again; routed check setup +9.0 ps and no slew pin at SS; hold +2.7 ps at FF),rt_tile,6_eco,0.009,,0.0027,,0 router violations,,,06c2ca1
rt_array_route_10 placement on the tile's early views (setup -298.9 ps on root_addr to u_tile0 and u_tile4; 265 congested gcells),rt_array,4_place,-0.2989,-9.8094,0.0226,,n/a,8250,37329,06c2ca1
rt_tile_route_11 make signoff: tile sign-off on the repaired RTL and shift constraints (SIGNOFF FAIL: clocks alone; clock-pin slew 74.6 ps at TT on 1 pin; setup +9.0 ps; hold +2.7 ps at FF; shift setup +3290 ps and hold +2.7 ps at FF; port skew 43.8 ps; skew 94.4 ps),rt_tile,signoff,0.00896,,0.002651,,0,8340.6,54162,06c2ca1
ci_3 .ci/run in a fresh clone with an empty HOME at 4 cores beside the top's global route: PASSED 14 of 14 (mutants of rt_array 1588 s the longest),both,ci,,,,,n/a,,,0d1ac3a (2054 s)
rt_array_route_10 first form of the mend: global route (2840 s; setup -67.7 ps at the ray_in_ready port; hold -9.8 ps at SS); detailed route stopped,rt_array,5_grt,-0.0677,-0.0677,-0.0098,,n/a,,,06c2ca1
rt_array_route_10 second form (741e5dc): placement -317.6 ps on root_addr and global route by hand (setup -72.1 ps TNS -133.3 ps; hold +8.5 ps at SS; endpoints not read),rt_array,5_grt,-0.0721,-0.1333,0.0085,,n/a,,,741e5dc
rt_tile_route_12 make final-views-tile: routed ECO again with the mended clock-leaf split (5432 s; one route attempt; routed check setup +9.1 ps and no slew pin at SS; hold +3.9 ps at FF; clock-pin slew 43.4 ps at TT),rt_tile,6_eco,0.0091,,0.0039,,0 router violations,,,5123919
rt_tile_route_12 make signoff then signoff run again without the stale pending row: SIGNOFF PASS (setup +9.1 ps; hold +3.9 ps at FF; shift hold +9.7 ps SS / +3.9 ps FF; clock-pin slew 43.4 ps; port skew 43.8 ps; skew 93.8 ps; 13.568 mW; IR 0.23%),rt_tile,signoff,0.00907,,0.003869,,0,8340.7,54163,8b88e27
rt_array_route_11 make signoff: global route with closing rounds (2329 s; -121.2 then -60.2 then +0.2 ps on the routes; hold -2.4 ps at SS on entry_data[3351]; no overflow),rt_array,5_grt,0.0002,0.0,-0.0024,0,n/a,,,840e390
rt_array_route_11 make signoff with the scan enable tree: global route (2745 s; closing rounds -23.8 then -118.7 then +0.1 ps; hold +8.3 ps at SS; no overflow),rt_array,5_grt,0.0001,0.0,0.0083,0,n/a,,,e26b7ba
rt_array_route_11 make signoff with the scan enable tree: detailed route (1851 s; 0 violations),rt_array,6_route,,,,,0 router violations,,,e26b7ba
rt_array_route_11 routed ECO round 1 routed check (setup -82.0 ps and 44 slew pins at SS on the node response nets; hold -27.9 ps at FF; shift setup +683.4 ps at SS),rt_array,6_eco,-0.082,,-0.0279,,0 router violations,,,e26b7ba
rt_array_route_11 routed ECO round 2 routed check (setup -137.1 ps and 277 slew pins at SS; worst slew 606.6 ps behind a hold cell of entry_data; hold -18.8 ps at FF),rt_array,6_eco,-0.1371,,-0.0188,,,,,e26b7ba
rt_array_route_11 make signoff on the second-round ECO database: reset run PASS and isolation run PASS on the final netlist; untimed-endpoint check passed in func and shift; scan shift and sign-off stopped before their results,rt_array,own-runs,,,,,,,,e26b7ba
rt_tile_route_12 make signoff: first tile sign-off after the second ECO (SIGNOFF FAIL on the stale pending row rt_tile:clocks alone; every check passed),rt_tile,signoff,0.00907,,0.003869,,0,8340.7,54163,8b88e27
rt_array_route_11 make signoff: global route with the first form of the closing rounds stopped on EST-0104 at round 1 (setup -121.2 ps and hold -7.2 ps at SS on the final routes),rt_array,5_grt,-0.1212,,-0.0072,,n/a,,,8b88e27
rt_array_route_11 make signoff before the enable tree: detailed route (1288 s; 0 violations) and routed ECO round 1 sessions (shift setup -4293.5 ps at SS and -760.1 ps at FF from the scan_en buffer chain); ECO stopped in its route,rt_array,6_eco,-4.2935,,,,,,,840e390
rt_array_route_12 make signoff: global route with the BUFx2 branch stopped on GRT-0116 (total overflow 250 in the spine channel),rt_array,5_grt,,,,250,,,,ee84a50
rt_array_route_12 make signoff: global route with the HB4xp67 branch; incremental route after closing round 1 stopped on GRT-0116,rt_array,5_grt,-0.0470,,0.0091,n/a,,,,c512e6f
rt_array_route_12 make signoff: global route with a fifth of each layer held back (closing rounds -9.9/-0.7/+0.1 ps),rt_array,5_grt,0.0001,0.0,0.0133,0,,,,fc26646
rt_array_route_12 make signoff: routed ECO round 2 routed check (setup +0.3 ps and 2 slew pins at SS; hold -12.2 ps at FF),rt_array,6_eco,0.0003,,-0.0122,,0,,,fc26646
rt_array_route_12 make signoff: top sign-off (SIGNOFF FAIL; failed clocks (port skew 52.6 ps) and levels (tile run beside it); open slack (hold -12.5 ps at FF on 1 endpoint) electrical (2 slew pins) record),rt_array,signoff,0.00032,,-0.01248,,0,10328.7,49396,cbc3236
rt_tile_route_12 make signoff at cbc3236: tile sign-off SIGNOFF PASS,rt_tile,signoff,0.00907,,0.003869,,0,8340.7,54163,cbc3236
rt_array_route_12 constraint check (func) on the previous layout's final database with the first form of the rt_pwr_good check: fail (5529 endpoints past the first stage),rt_array,constraint_check,,,,,,,,192306f
rt_array_route_12 signoff run --only lock;design;bench on the new RTL: 15 of 15 bench items passed,rt_array,bench,,,,,,,,192306f
rt_array_route_12 isolation run on the synthesized top: PASS with VDD_RT 4.2 ns after rt_pwr_good; FAIL with 0 ns and with one period (check seen to fail),rt_array,isolation_run,,,,,,,,ee84a50
rt_array_route_12 hold-stage trials on the previous tree database (scratch; BUFx2/HB2/HB3/HB4 branch; 2244 to 2750 hold cells),rt_array,5_cts,,,,,,,,192306f
rt_tile_route_12 make signoff at 192306f and at c512e6f: tile sign-off SIGNOFF PASS both times,rt_tile,signoff,0.00907,,0.003869,,0,8340.7,54163,c512e6f
rt_array_route_12 fallback global route with 20% derating beside the c512e6f run (scratch; no overflow at 39.2% usage; stopped),rt_array,5_grt,,,,0,,,,c512e6f
rt_array_route_12 make signoff: detailed route (1701 s; 4 violations at one u_tile1 pin; taken up by the ECO),rt_array,6_route,,,,,4,,,fc26646
rt_array_route_12 make signoff: routed ECO round 1 routed check (setup -39.7 ps and 43 slew pins at SS; hold -2.9 ps at FF),rt_array,6_eco,-0.0397,,-0.0029,,,,,fc26646
rt_array_route_12 make signoff: untimed-endpoint check on the final database; shift passed; func failed on the first form of the rt_pwr_good check (one constant-held OR input) so the top's sign-off did not start,rt_array,constraint_check,,,,,,,,fc26646
rt_array_route_12 make signoff on the final netlist: reset run PASS; isolation run PASS (one result left whole after the fall); top scan shift 416 of 416 chains PASS,rt_array,own-runs,,,,,,,,fc26646
rt_array_route_12 constraint check by hand with the second form: final database pass (0 registers or outputs past the first stage); previous layout's ECO database fail (5256),rt_array,constraint_check,,,,,,,,cbc3236
rt_array_route_12 signoff run --only levels on the top after the tile's run had ended: PASS,rt_array,signoff,,,,,,,,cbc3236
rt_array_route_12 make signoff figures: power figures FAIL (idle 16.1% at TT); flat timing FAIL (func setup +0.3 ps; hold -14.1 ps at FF; 223 boundary groups past 20 ps); clock report PASS; layout figures PASS,rt_array,figures,0.0003,,-0.0141,,,,,cbc3236
rt_array_route_13 scratch: ECO phase step on a copy of the top's tree database (early views; estimated parasitics): clock -122.6 ps moved by 5 stages to -35.2 ps; 2 taken off: -69.9 ps (miss); first form had read slack in the wrong unit,rt_array,6_eco,,,,,,,,75153c9
rt_array_route_13 make signoff from an empty folder: placement (422 s; setup -6.0 ps; hold +38.3 ps),rt_tile,4_place,-0.006,-0.0077,0.0383,0,,8025,52022,75153c9
rt_array_route_13 make signoff from an empty folder: global route (457 s),rt_tile,5_grt,-0.0009,-0.0009,0.0059,0,,,,75153c9
rt_array_route_13 make signoff from an empty folder: detailed route (8144 s; 20689 markers after pass 1; 0 after pass 10),rt_tile,6_route,,,,,0,,,75153c9
rt_array_route_13 make signoff from an empty folder: routed ECO (4847 s; seeded drop list; one route attempt; setup +9.1 ps; hold +3.9 ps),rt_tile,6_eco,0.0091,,0.0039,,0,,,75153c9
rt_array_route_13 make signoff: signoff run -j 5 signoff/rt_tile.toml SIGNOFF PASS (28 passed),rt_tile,signoff,0.00907,,0.003869,,0,8340.7,54163,640e3f8
rt_array_route_13 make signoff from an empty folder: global route (setup +0.1 ps; hold +13.3 ps at SS; no overflow; the figures of rt_array_route_12),rt_array,5_grt,0.0001,0.0,0.0133,0,,,,640e3f8
rt_array_route_13 make signoff from an empty folder: detailed route (1997 s beside the tile sign-off; 4 violations; as rt_array_route_12),rt_array,6_route,,,,,4,,,640e3f8
rt_array_route_13 make signoff: routed ECO round 1 routed check (setup -39.6 ps and 43 slew pins at SS; hold -3.2 ps at FF; shift hold -3.5 ps at FF; axi_clk_en_q -35.6 ps from the mean after the new step moved it one stage from -51.2 ps),rt_array,6_eco,-0.0396,,-0.0032,,0,,,640e3f8
rt_array_route_13 make signoff: routed ECO round 2 routed check (setup -14.2 ps and 2 slew pins at SS; hold -6.9 ps at FF; shift hold -7.1 ps at FF; axi_clk_en_q -35.7 ps from the mean; 297 nets touched with 8 ps of hold margin),rt_array,6_eco,-0.0142,,-0.0069,,0,,,640e3f8
rt_array_route_13 scratch: global route window share on the scratch tree database with the old and the new form of the chain code: the same two lines (-104.6 ps then -32.4 ps); stopped after the share,rt_array,5_grt,,,,,,,,640e3f8
rt_array_route_13 probe by hand on the ECO round 2 routed database at FF: hit_ret_data[55] path has no hold cell; data 35.8 ps and clock 32.6 ps after the mean; slack -6.9 ps,rt_array,6_eco,,,-0.0069,,,,,640e3f8
rt_array_route_13 make signoff: routed ECO round 3 routed check (setup +6.0 ps and 2 slew pins at SS; hold -5.4 ps at FF; shift hold -5.7 ps at FF; axi_clk_en_q -35.6 ps),rt_array,6_eco,0.006,,-0.0054,,0,,,640e3f8
rt_array_route_13 make route-image-tile by hand after the build: make ran the tile's ECO stage again (reason not read) and was stopped; the stage deletes 6_eco.odb at its start so the tile's ECO database is gone while its final databases stand,rt_tile,6_eco,,,,,,,,ca52724
rt_array_route_14 probe by hand: the third round's last FF session redone on the second round's re-extraction and the third round's edited database: hit_ret_data[17] +11.0 ps with net28909 at 21.0 fF against -5.4 ps and 12.9 fF routed; mean and register clock equal to 0.1 ps,rt_array,6_eco,,,0.011,,,,,01befe0
rt_array_route_14 scratch: port_hold step on the third round's routed database (build of runs/rt_array_route_13.rst): 108 delay cells in one pass; worst +8.1 ps with the 12 ps port margin; repair_timing -hold with the same margin had undone all but 1 of 80 buffers,rt_array,6_eco,,,0.0081,,,,,af844c9
rt_array_route_14 scratch: drivers step on the same database: 6 drivers upsized (BUFx2 to BUFx4; INVx2 to INVx4),rt_array,6_eco,,,,,,,,af844c9
rt_array_route_14 make signoff-tile on the build of runs/rt_array_route_13.rst (tile ECO database restored from its repair copy): SIGNOFF PASS (28 passed),rt_tile,signoff,0.00907,,0.003869,,0,,,af844c9
rt_array_route_14 make handoff-array: routed ECO round 1 routed check (setup -36.4 ps and 2 slew pins at SS; hold -6.0 ps at FF; shift hold -6.2 ps; axi_clk_en_q -34.6 ps; 1060 nets touched; 97 port hold cells; 14 drivers upsized),rt_array,6_eco,-0.0364,,-0.006,,0,,,af844c9
rt_array_route_14 make handoff-array: routed ECO round 2 routed check (setup -5.6 ps and 0 slew pins at SS; hold +5.4 ps at FF; shift hold +5.4 ps; axi_clk_en_q -34.0 ps; 354 nets touched; 59 port hold cells),rt_array,6_eco,-0.0056,,0.0054,,0,,,af844c9
rt_array_route_14 make handoff-array: routed ECO round 3 stopped at its SS edit with signal 11 in repair_timing's pin swap before changing the database; stage failed; rounds set to 2 and its stamp written by hand,rt_array,6_eco,,,,,,,,74b065c
rt_array_route_14 signoff run on the two-round ECO layout (stopped at 1477 s after routing because the next stage's finish rewrote its inputs): electrical 0 pins over the slew limit; setup -5.6 ps at SS on 4 endpoints and -2.7 ps on scan_out[177]; hold met in every mode and corner; bench equiv gatesim coverage power passed,rt_array,signoff,-0.0056,-0.0109,,,n/a,,,74b065c
rt_array_route_14 make vt-array: 12 regular-threshold cells swapped for their low-threshold twins on the setup paths at SS; setup +3.3 ps at SS; hold +5.4 ps at FF in func and shift,rt_array,6_vt,0.0033,,0.0054,,n/a,,,8971029
rt_array_route_14 make own-runs and scan-shift-array on the threshold-swapped netlist: reset run PASS; isolation run PASS; scan shift 416 of 416 chains PASS,rt_array,own,,,,,n/a,,,8971029
rt_array_route_14 make power-figures: rt_array idle 3.740 of 23.193 mW at TT (16.1% against 15%; fails); rt_tile 0.3%,rt_array,figures,,,,,n/a,,,8971029
rt_array_route_14 make layout-figures: rt_array 49621 cells; 1.2% SLVT; 82.1% utilization; rt_tile 8.8% SLVT; 57.0%,rt_array,figures,,,,,n/a,10345.6,49621,8971029
rt_array_route_14 make clock-report: PASS; clk at FF 439.6 ps mean and 102.3 ps spread over 92891 registers,rt_array,figures,,,,,n/a,,,8971029
rt_array_route_14 make flat-timing: every mode met flat (func setup +4.5 ps at SS; hold +3.9 ps at FF); tile-boundary comparison fails on 240 of 2208 groups (worst 51.2 ps setup; 36.3 ps hold),rt_array,figures,0.0045,0,0.0039,,n/a,,,8971029
rt_array_route_14 signoff run --record on the threshold-swapped layout: every check passed; record failed only on its stale pending row; figures written to runs/signoff.csv,rt_array,signoff,0.002443,0,0.005448,,0,10345.6,49621,8971029
rt_array_route_14 signoff run on the same files with the record row taken out of signoff/pending: SIGNOFF PASS (30 passed; 2729 s),rt_array,signoff,0.002443,0,0.005448,,0,10345.6,49621,540d50a
rt_array_route_14 make handoff: 33 files in the manifest; results from both PASS runs and the own runs,both,handoff,,,,,n/a,,,540d50a
rt_array_route_14 vt-array hold guard by hand on a bad input (the route_13 build's round-2 routed database and its extraction): hold -6.9 ps at FF in func; the step failed and deleted its output,rt_array,6_vt,,,-0.0069,,n/a,,,4395eff
rt_array_route_14 probe by hand on the route_13 final database at SS: place27452 and place27408 are BUFx2 driving about 47 fF to two tile pins at 325.9 and 324.4 ps output slew,rt_array,6_eco,,,,,n/a,,,01befe0
rt_array_route_14 make signoff-array-run started then stopped by hand: the top's 5_grt stage reran (input hash differed; reason not read) and gave a byte-identical 5_grt.odb; make was stopped before the ECO so that the new ECO steps could be tried first,rt_array,5_grt,0.0001,0,0.0133,0,n/a,,,01befe0
rt_array_route_14 scratch try 1 of the port_hold step (repair_timing -hold with the lowered input delays) on the route_13 final and ECO databases: 80 buffers undone to 1 (RSZ-0064); worst -11.6 ps at entries[621] where the extraction reads +5.5 ps; rejected,rt_array,6_eco,,,-0.0116,,n/a,,,af844c9 working tree
rt_array_route_14 scratch try 2 of the port_hold step (find_timing_paths after repair_timing in the same session): OpenROAD signal 11 in Properties::getProperty(PathEnd); rejected,rt_array,6_eco,,,,,n/a,,,af844c9 working tree
rt_array_route_14 scratch try 3 of the port_hold step: all_fanout is not a command in this OpenROAD; rejected for all register and tile inputs,rt_array,6_eco,,,,,n/a,,,af844c9 working tree
rt_array_route_14 route picture redrawn by hand from the final (threshold-swapped) database; pixel-identical to the one drawn from the two-round database,rt_array,image,,,,,n/a,,,a9b819e
