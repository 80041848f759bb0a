run,date,tree,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
01_baseline,2026-12-20,972a4a7,5_3_detail_place,-95.6,-7903.5,-14.0,0.10,0,15340,78545,stock ABC speed script and no timing repair; u_gain multiplier and interpolator paths
02_delay_synthesis,2026-12-20,working tree on f759587,5_3_detail_place,-58.7,-265.9,-9.9,0.0998,0,14587,73231,ABC mapped to 680 ps with arithmetic apart; repair after both placements; four lockup SI paths mistimed in the flow SDC; functional worst -4.7
03_domain_chains,2026-12-20,working tree on f759587,5_3_detail_place,-4.7,-41.8,-9.9,0.0998,0,14587,73231,chains kept inside one clock domain; mirroring lost in the last legalization; accumulate loop +66.6
04_loop_target,2026-12-20,working tree on f759587,5_3_detail_place,0.0,0.0,-10.0,0.0988,0,14598,73523,table pairs mapped to 420 ps in LVT and SLVT; accumulate loop +161.4; SLVT 0.4%; ci-flow 7m49s at 6 threads
05_setup_margin,2026-12-20,working tree on f759587,5_3_detail_place,20.0,0.0,-10.0,0.0988,0,14610,73651,setup repair to a 20 ps margin after both placements; accumulate loop +161.4; SLVT 1.1%
06_global_route_trial,2026-12-20,972a4a7 placement with the working-tree back end,7_1_global_route,-24.8,-54.8,10.0,0,,15506,80688,tree variant 3 on the run 01 placement; insertion 332.0 ps and skew 65.9 ps at SS; 469 mm of wire; detailed route not finished
10_clock_tree,2026-12-20,working tree on 8794f99,6_cts,8.2,0.0,6.3,,,,75861,tree variant 4 on the run 05 placement; insertion 305.7 ps and skew 41.6 ps at SS (estimated parasitics); 1494 hold buffers; SLVT 2.5%
12_sram_leaf,2026-12-20,working tree on 7331d33,6_cts,4.9,0.0,8.6,,,14915,75970,placement 05; SRAM leaves on BUFx24 with the 16 nearest capture registers; worst clock pin slew at TT 64.2 to 54.9 ps; insertion 305.7 ps and skew 41.6 ps at SS on estimates
11_clock_rule,2026-12-20,working tree on 7331d33,7_2_detail_route stopped,-24.8,-54.8,10.0,0,402,15668,80688,placement 01; double-width clock rule left 393 Rect Only markers on M5 after 19 iterations; WNS from global route
14_first_full_run,2026-12-20,6a9b675 clean clone,6_cts,4.9,0.0,8.6,,,14915,75970,flow SDC with estimated parasitics; 24 min
14_first_full_run,2026-12-20,6a9b675 clean clone,7_1_global_route,9.1,0.0,10.0,0,,14968,76574,445 mm of wire; 50 min
14_first_full_run,2026-12-20,6a9b675 clean clone,7_2_detail_route,17.8,0.0,-4.1,0,0,14968,76574,extracted; seven iterations to 0 violations; 52 min; 13.4 GB
14_first_full_run,2026-12-20,6a9b675 clean clone,8_eco,17.8,0.0,5.0,0,0,14970,76594,20 cells changed and 40 nets rerouted; 35 min
14_first_full_run,2026-12-20,6a9b675 clean clone,signoff,-1107.7,,-157.9,0,0,14970,76594,all misses on scan_in to SI in the functional modes; IR 1.58%; insertion 288.1 ps and skew 44.9 ps at SS in W
15_release_run,2026-12-20,9120d6a clean clone,6_cts,1.9,0.0,-0.7,,,14926,76275,flow SDC with estimated parasitics; 25 min
15_release_run,2026-12-20,9120d6a clean clone,7_1_global_route,7.2,0.0,9.8,0,,14984,76952,56 min
15_release_run,2026-12-20,9120d6a clean clone,7_2_detail_route,22.2,0.0,-6.5,0,0,14984,76952,extracted; 56 min; 13.5 GB
15_release_run,2026-12-20,9120d6a clean clone,8_eco,22.2,0.0,3.2,0,0,14985,76966,14 cells changed and 28 nets rerouted; 34 min
15_release_run,2026-12-20,9120d6a with 9412a69 sign-off files,signoff,22.2,0.0,3.2,0,0,14985,76966,26 checks pass; clocks fails on slew 67.5 ps at TT on one SRAM leaf; IR 1.51%
16_hold_margin_trial,2026-12-20,c540b9d clean clone,5_3_detail_place,20.0,0.0,-10.1,,,,73692,stopped in the next stage: hold repair at 20 ps after the tree had grown the area by 2.4% in 4500 rounds with the worst endpoint stuck at -13.1 ps; overflow DRC and area not read at this stage
17_release_run,2026-12-20,1c6ce70 clean clone,6_cts,1.7,0.0,-0.9,,,9839,76102,1680 hold buffers at 10 ps; SRAM pins on buffers of their own; 19 min
17_release_run,2026-12-20,1c6ce70 clean clone,7_1_global_route,7.9,0.0,14.6,0,,9966,77715,no overflow; 1266 hold buffers at 15 ps; 69 min
17_release_run,2026-12-20,1c6ce70 clean clone,7_2_detail_route,16.4,0.0,-2.1,0,0,9966,77715,extracted; 50 min; 13.7 GB
17_release_run,2026-12-20,1c6ce70 clean clone,8_eco,14.7,0.0,10.2,0,0,10024,78517,802 hold buffers and 1581 nets rerouted; 41 min; 16.0 GB
17_release_run,2026-12-20,1c6ce70 clean clone,signoff,9.4,0.0,10.2,0,0,10024,78517,27 checks pass; electrical fails on 32 scan_out ports without a buffer; clock slew 46.5 ps; IR 1.57%
18_port_buffers,2026-12-21,0254088 on run 17's build,8_1_port_buffers,,,,,,,,32 buffers placed; detailed route stopped on DRT-1231 at u_config.u_register_file.shape_table[368]_reg/SE; the retry rerouted the whole block (14728 violations in its first pass) and the run was stopped before sign-off
19_release_run,2026-12-21,a4496b8 on run 17's build (stages to global route kept),signoff,8.6,0.0,10.3,0,0,10028,78571,SIGNOFF PASS (28 checks) once the stale pending row was removed; 32 scan_out port buffers added between global and detailed route; every own check passes
20_empty_build,2026-12-21,a4496b8 clean clone from an empty build,8_eco,12.1,0.0,-1.4,,0,9968,77748,release flow from an empty build; synthesis named nets differently from run 17 (77716 cells at global route against 77715); ECO stopped on GRT-0116 (congestion in its incremental global route); figures are the detailed route's
20_empty_build,2026-12-21,9e70aa6 on run 20's build,8_eco,,,,,,,,ECO restarted with local overflow allowed; its detailed route went from 396 to 59 violations and stopped on DRT-1231 at u_update.u_block_control.tau[4]_reg/SI
20_empty_build,2026-12-21,ae3de91 on run 20's build (empty start),signoff,9.2,0.0,10.3,0,0,10026,78542,release 1.0: SIGNOFF PASS (28) and --release PASS (29); ECO stopped on DRT-1231 again and its whole route from the guides went from 14853 violations to 0; every own check passes
21_eco_trial,2026-12-21,aa427fc clean clone from an empty build,signoff,12.7,0.0,10.2,0,0,10028,78575,release 1.0 rebuilt: SIGNOFF PASS (29); its timing ECO routed incrementally with no DRT-1231
21_eco_trial,2026-12-21,ECO scripts of 0b961e0 and ae138fe on run 21's database,eco global route,10.4,,3.9,,,,,release 1.1 ECO trial: 372 registers changed or new; 2459 cone cells added and 1668 cells removed; figures on estimates after repair; the incremental global route of 3977 nets ran over 25 min in one thread in each of three tries (the last bounded to 5 congestion passes) and was stopped
22_eco_route,2026-12-21,ECO scripts of b8bfdc2 on run 21's database,eco detailed route,12.0,,10.2,0,0,,,release 1.1 ECO trial: new cells placed by the global placer at 0.35 (FIFO box 57% against 92%); 2658 cells added and 1668 removed; timing figures are the edit stage's estimates; global route of 5120 nets with no overflow; detailed route to 0 violations in six passes; one released net left open (net17102) since the edit changed its pins without a changed cell on it; not extracted or signed off
23_sorted_rebuild,2026-12-21,8b33c94 clean clone from an empty build,signoff,11.1,0.0,9.6,0,0,10030,78598,release 1.0 from the sorted netlist: SIGNOFF FAIL (27 passed) on the own hold goal of 10 ps; every locked limit passed
23_sorted_rebuild,2026-12-21,8b33c94 with the timing ECO's hold margin at 18 ps (1973487),signoff --only slack corners parasitics goals,8.0,0.0,11.9,0,0,10224,81252,timing ECO at 18 ps: 3505 cells changed; the incremental route stopped on DRT-1231 at u_update.u_scatter.rounded[41]_reg/SE and the whole route cleared to 0; hold goals pass; not a sign-off (other checks not run)
24_release_rebuild,2026-12-22,5a0a530 clean clone from an empty build at 14 threads,final (sign-off verdict lost),8.0,,11.9,0,0,10223.6,81252,release 1.0 rebuilt: final netlist DEF and SPEF the same as run 23's at 18 ps; timing ECO stopped on DRT-1231 at the same pin; figures from the sign-off's record in the clone; its verdict and the own checks were lost with the machine; the ECO was not built
25_eco_clock_leaf,2026-12-22,ECO stages of 5a0a530 on run 23's database (25a),eco sign-off (not recorded),-12.9,,-44.3,0,0,,82131,release 1.1 ECO trial: SIGNOFF FAIL (25 passed; frozen slack clocks goals record); 69 new flops on one clock leaf of 24 sinks gave 237 ps of slew at TT; 2548 cells added 1669 removed 2 resized 0 moved; 7859 nets rerouted
25_eco_clock_leaf,2026-12-22,ECO stages of baf4646 at a setup margin of 10 ps on run 23's database (25b),eco route (stage report),-0.9,,10.4,0,0,,82133,release 1.1 ECO trial: four leaf buffer copies for the 69 new flops; setup lost 16.4 ps from the estimate to the routed extraction; sign-off stopped before its verdict
26_release_run,2026-12-22,2611dca clean clone from an empty build at 14 threads,release 1.0 timing ECO (stopped),22.1,,-1.4,,,,,release 1.1 release run: release 1.0 routed with run 23's figures (setup -66.3 ps and TNS -6287.9 ps at the start of global route; +22.1 ps setup and -1.4 ps hold after detailed route); stopped in release 1.0's timing ECO by the end of the working stretch and its build folder lost with the machine; no verdict
27_release_run,2026-12-22,bc006b6 clean clone from an empty build at 14 threads,signoff,8.0,0.0,11.9,0,0,10223.6,81252,release 1.0 SIGNOFF PASS (28) on the sorted netlist with the timing ECO at 18 ps; ECO built (setup +12.3 ps and hold +11.4 ps in an unrecorded sign-off that failed only on record); the ECO's sign-off refused --record with --release (SIGNOFF ERROR) and two own checks of the ECO had faults (mode timing took the first path group; cell check wanted the ECO's own 4_scan.odb); 2 h 54 min
28_release_1_1,2026-12-22,29a34e0 clean clone from an empty build at 14 threads,signoff,8.0,0.0,11.9,0,0,10223.6,81252,release 1.0 SIGNOFF PASS (28); same final netlist and DEF as run 27
28_release_1_1,2026-12-22,29a34e0 (same run),eco signoff --record and --release,12.3,0.0,11.4,0,0,10310.7,82146,release 1.1: SIGNOFF PASS (29) and at the release bars SIGNOFF PASS (30); every own check passed on the ECO; 2563 cells added 1669 removed 5 resized 0 moved; 7911 nets rerouted; make signoff 2 h 33 min 58 s and 16.3 GB peak
29_power_breakdown,2026-12-23,run 28's build of 29a34e0 (scripts of 3d6bc4d to 77f21cf),power breakdown,12.3,0.0,11.4,,,10310.7,82146,release 1.1 logic power 28.60 mW in func_w: flops 10.18 clock tree 6.74 logic 8.38 repair buffers 2.09 hold buffers 0.85 mW; ECO bounds 0.45 (flops to RVT) to 1.04 mW (all non-clock cells to RVT and smallest drive) plus 0.85 mW of hold buffers; clock gating estimate 1.7 mW
30_power_eco_trials,2026-12-23,run 28's build of 29a34e0 with the power ECO of working trees up to 9b9788d,power ECO edit and route,0.8,0.0,12.0,0,64,10248.3,81474,trial 30f: 11300 swaps to RVT 369 cells sized down 672 buffers removed; DRT-1231 on u_pair_1.write_data[31]_reg/SE then retried; 64 router violations left; setup +0.8 ps on the flow constraints through a buffer sized down onto 12 loads; logic power 28.17 mW on release 1.1's extraction before the route
31_release_1_2,2026-12-23,make signoff from an empty build started on d04b909 and pulled to d2b5aa0 and 9b9788d before the stages that read the changes; release 1.2 signed off by hand on the built database,signoff,8.0,0.0,11.9,0,0,10223.6,81252,release 1.0 SIGNOFF PASS (28) with run 28's figures
31_release_1_2,2026-12-23,(same run),eco signoff --record and --release,12.3,0.0,11.4,0,0,10310.7,82146,release 1.1 SIGNOFF PASS (29) and at the release bars (30); every own check passed
31_release_1_2,2026-12-23,(same run),power signoff --record,4.3,0.0,12.0,0,0,10248.7,81450,release 1.2 SIGNOFF FAIL (27 passed; electrical: slew 0.3221 ns at 49 pins; goals: setup 4.3 ps against 5 and logic power 28.15 mW against 26.60); 11297 swaps to RVT 324 smaller 696 buffers removed; DRT-1231 retried; power stage rerun by power-signoff's make and stopped
32_release_1_2,2026-12-23,make signoff from an empty build on 4ff0d50,signoff,8.0,0.0,11.9,0,0,10223.6,81252,release 1.0 SIGNOFF PASS (28); final netlist and DEF the same as run 31's
32_release_1_2,2026-12-23,(same run),eco signoff --record and --release,12.3,0.0,11.4,0,0,10310.7,82146,release 1.1 SIGNOFF PASS (29) and at the release bars (30); every own check passed
32_release_1_2,2026-12-23,(same run),power signoff --record and --release,9.8,0.0,12.0,0,0,10250.0,81467,release 1.2 SIGNOFF OPEN (28 passed; open: goals) and FAIL at the release bars (29 passed; goals): only the pending logic power goal (28.15 mW against 26.60); 11144 swaps to RVT 378 smaller 679 buffers removed; worst slew 0.2916 ns; every own check passed; 3 h 36 min 49 s and 16.1 GB
34_release_1_3_trial,2026-12-23,RTL patch of 109f947 with the flow of b737444,signoff (not recorded),22.0,0.0,11.3,0,0,10128.4,79896,release 1.3 trial: every check and goal passed and only record failed; logic power 24.007 mW against 26.60; clock pin slew 57.5 ps at 4 pins over the own 50 ps target; timing ECO stopped on DRT-1231 and routed again whole; 111.6 min from CTS to GDS at 8 threads
35_release_1_4,2026-12-24,28b7264,status signoff --record (before the setup fix),-6.0,-14.7,11.5,0,0,10357.6,83002,release 1.4 SIGNOFF FAIL (28 passed; failed: slack): the copied read decode loads the stage 7 address flops; run stopped and its record row dropped
35_release_1_4,2026-12-24,2fad98a,status signoff --record and --release,11.8,0.0,11.5,0,0,10357.6,83002,release 1.4 SIGNOFF PASS (29) and at the release bars (30); 66 cells to faster twins by flow/eco_vt_fix.tcl; every own check passed; 2 h 25 min to release 1.1 and about 55 min for release 1.4 at 12 threads; 15.9 GB peak
