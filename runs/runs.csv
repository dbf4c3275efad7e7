run,run_id,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,instances
placement without repair,p1,962f00a,3_3_place,-153.7,,,,,,
placement with setup repair,p2,962f00a,3_3_place,-18.4,-789.8,19.0,,,10964.5,82820
global placement with time stamps,g1,962f00a,3_1_global_place,-150.0,,,,,9900.6,81765
stock tree then balancing on p2,r1,962f00a,4_1_cts,-273.4,-325862.8,,,,,
placement with a one-pass reweighting,r2,34a19f4,3_3_place,-3.4,-75.7,17.2,,,,
placement without the timing-driven placer,r3,34a19f4,3_3_place,-112.8,-322248.7,,,,,
tree with gates at the root and the SRAM pins,r4,34a19f4,4_1_cts,-201.8,-160854.6,,,,,
tree with every clock gate upsized,r5,34a19f4,4_1_cts,-185.9,-164946.5,,,,,
early clock on fine gates before the tree,r6,34a19f4,4_3_hold,-98.1,-219167.7,8.1,,,,
SLVT views in the repair after the tree,r7,34a19f4,4_3_hold,-8.2,,9.5,,,,
"r7 at global route, slew and hold repair",r7,34a19f4,5_1_grt,-72.2,-51374.8,-3.7,0,,,
"r7 routed, extracted, signoff at SS",r7,34a19f4,6_final,-77.9,-31851.6,0.6,0,0,11102.9,80775
ECO with new routing on r7,r10,39256f3,5_2_eco,,,,,,,
ECO by threshold voltage on r7,r11,4babb55,5_2_eco,-0.9,-1.2,0.6,0,,,
"r9 placed, room test on the registered count",r9,9e64f45,3_3_place,-59.7,-67521.3,,,,,
r9 after the tree with leaf nets split,r9,b7b3d15,4_2_setup,-9.2,-43.1,,,,,
"r9 at global route, slew and hold repair",r9,b7b3d15,5_1_grt,-85.8,-86675.6,6.3,0,,,
r9 routed,r9,b7b3d15,5_2_route,-64.7,-21354.5,-1.3,0,0,,
ECO hold step on r9 (nets without wires),r13,4ed590d,5_2_eco,5.4,0,,,,,
"r12 clean checkout, at global route",r12,b0af6f4,5_1_grt,-85.8,-87064.4,6.3,0,,,
r12 routed,r12,b0af6f4,5_2_route,-72.0,-22360.5,0.1,0,0,,
"r12 ECO and final, sign-off",r12,0aa4f77,6_final,5.1,0,-0.3,0,0,11191,82116
"r14 new outline, calibrated estimate, BUFx4 tree root, old RTL; figures at the start of the repair after the tree, stopped there once r15 overtook it",r14,097b1e2,4_2_setup,-213.0,-55439.6,,,,,
"r15 quarter-load RTL, after the repair that swapped clock buffers",r15,471f39d,4_2_setup,-66.6,-16798.2,,,,,
"r15 continued at global route, below the floor, stopped",r15,471f39d,5_1_grt,-22.0,,9.4,0,,,
"r16 clean checkout, after the repair after the tree",r16,a780299,4_2_setup,-1.4,-1.8,,,,,
"r16 at global route, after its repair",r16,a780299,5_1_grt,-1.3,-1.3,8.6,0,,,
"r16 routed, extracted, before the ECO",r16,a780299,5_2_route,4.6,0,-9.0,0,0,,
"r16 ECO threshold-voltage step, stopped by the hold gate at FF",r16,a780299,5_2_eco,10.1,0,-9.0,0,0,,
"r17 ECO with delay buffers on r16's routed database, every mode passes its gate",r17,ea7a345,5_2_eco,9.8,0,2.0,0,0,,
"r17 final, sign-off (clock pin slew at TT and core skew at SS open)",r17,ea7a345,6_final,9.8,0,2.0,0,0,11107,83322
"r18 at global route, after its repair",r18,7fb4edb,5_1_grt,-1.4,-2.4,9.8,0,,,
"r18 routed, extracted, before the ECO",r18,7fb4edb,5_2_route,-1.9,-1.9,-5.8,0,0,,
"r18 ECO clock step (skew 82.7 to 70.4 ps at SS) and threshold-voltage swaps",r18,7fb4edb,5_2_eco,5.2,0,-5.3,0,0,,
"r18 ECO with 34 hold buffers, every mode passes its gate",r18,7fb4edb,5_2_eco,5.2,0,2.2,0,0,,
"r18 final, sign-off (clock pin slew at TT open)",r18,7fb4edb,6_final,5.2,0,2.2,0,0,11110,83361
"r18b: ECO and later stages at 35fa316 on r18's routed database, SIGNOFF PASS (resumed run)",r18b,35fa316,6_final,5.2,0,2.1,0,0,11110,83360
"r19 at global route, after its repair (clean run)",r19,370a67f,5_1_grt,-1.3,-1.3,8.6,0,,,
"r19 ECO clock step (skew 86.2 to 69.6 ps at SS) and threshold-voltage swaps",r19,370a67f,5_2_eco,5.1,0,-6.1,0,0,,
"r19 ECO with 60 hold buffers, every mode passes its gate",r19,370a67f,5_2_eco,5.1,0,2.1,0,0,,
"r19 final, sign-off (data slew at FF and SS open: 34 pins of one net at 332.2 ps)",r19,370a67f,6_final,5.1,0,2.1,0,0,11112,83375
"r19b: ECO with the slew step and later stages at 9074bfe on r19's routed database, SIGNOFF PASS (resumed run)",r19b,9074bfe,6_final,5.1,0,2.1,0,0,11112,83375
"r20 at global route, after its repair (clean run)",r20,f2d4b51,5_1_grt,-1.4,-2.4,9.8,0,,,
"r20 ECO clock step (skew 82.7 to 70.2 ps at SS) and threshold-voltage swaps (134 cells), no pin over the slew limit",r20,f2d4b51,5_2_eco,5.2,0,-5.3,0,0,,
"r20 ECO with 33 hold buffers, every mode passes its gate",r20,f2d4b51,5_2_eco,5.2,0,2.1,0,0,,
"r20 final, sign-off: SIGNOFF PASS from one clean make signoff, every own check passes",r20,f2d4b51,6_final,5.2,0,2.1,0,0,11110,83360
"r20b final, a second clean make signoff of the same commit: r19's placement, the slew step mends net2980 (BUFx16f), SIGNOFF PASS, every own check passes",r20b,f2d4b51,6_final,5.1,0,2.1,0,0,11112,83375
"t2: hold repair with delay cells on r20's setup database, 3,336 HB4xp67 in place of 5,997 BUFx2",t2,cdb01e2,4_3_hold,-1.7,-2.1,9.0,,,,
"t3: ECO leakage swaps on r20's routed database, 3,128 cells to a slower flavour",t3,e05f831,5_2_eco,5.0,0,-5.3,,,,
"t4: delay chains from the delay cell and delay cells for hold on r20's placement, hold gate fails at FF (two scan paths)",t4,cdb01e2,4_3_hold,,,-0.8,,,,
"t4b: t4 with a second hold repair after legalization, every mode passes the hold gate",t4b,e05f831,4_3_hold,-9.7,-21.2,5.7,,,,
"r21 at global route, after its repair (clean run of the three quarter-load changes)",r21,e05f831,5_1_grt,4.3,0,9.2,0,,,
"r21 ECO clock step (skew 73.8 to 63.8 ps at SS), 8 setup swaps, 3,389 leakage swaps and 6 hold delay buffers, every mode passes its gate",r21,e05f831,5_2_eco,5.6,0,2.6,0,0,,
"r21 final, sign-off: SIGNOFF PASS from one clean make signoff, every own check passes, quarter/full 37.7%",r21,e05f831,6_final,5.6,0,2.6,0,0,10994,80456
"r22 at global route, after its repair (clean rebuild of release 1.1, the ECO's start)",r22,39d06d7,5_1_grt,4.28,0,9.19,0,,,
"r22 ECO stage, mode gates: func setup at SS, hold at FF; the session's own summary read -2890.96",r22,39d06d7,5_2_eco,8.52,,2.69,0,,,
"release 1.2 ECO merge on r22's final database: 1,086 cells added, 65 removed, none moved",e1,287f297,7_1_merge,,,,,,,
"release 1.2 ECO first incremental route: 1,098 new nets left without wires",e1,287f297,7_3_route,,,,,,,
"release 1.2 ECO merge on r22's final database, as e1: 1,086 cells added, 65 removed, none moved; equivalence proved",e2,bde0b25,7_1_merge,,,,,,,
"release 1.2 ECO clock step, each best branch measured at its predicted size: latest core clock pin 656.7 ps at SS, stopped",e2,bde0b25,7_2_clock,,,,,,,
"release 1.2 ECO clock step, each best branch measured at every size: leaves 31.6 ps from targets, latest pin 636.2 ps at SS",e2,d2bcdea,7_2_clock,,,,,,,
"release 1.2 ECO incremental route of 1,226 nets: stopped in the third detailed pass, DRT-1231 on an untouched pin beside a new cell",e2,d2bcdea,7_3_route,,,,,1903,,
"release 1.2 ECO incremental route of 2,979 nets, old neighbours of new cells included: 0 violations in 1,927 s",e2,898fc3e,7_3_route,,,,,0,,
"release 1.2 ECO repair: the release's clock balancing found core skew 79.7 ps at SS, added 26 delay buffers, stopped on two overlapping leaf buffers (DPL-0033)",e2,898fc3e,7_4_repair,,,,,,,
"release 1.2 ECO incremental route of 2,981 nets after the clock step's fix: 0 violations in 1,524 s",e2,7811c95,7_3_route,,,,,0,,
"release 1.2 ECO repair on that route: clock balancing 76.5 to 68.2 ps core skew at SS with 8 delay buffers; setup at SS worst -422.3 ps over 1,207 endpoints, -94.4 ps after 1,689 threshold-voltage swaps; stopped",e2,7811c95,7_4_repair,-94.4,-4683.1,,,,,
"release 1.2 ECO buffer step, first version, on the release's wire estimate: 216 buffers in 70 nets; worst setup -250.1 ps before, -25.4 ps after (old paths only) on the estimate",e2,4e043ff,7_2_buffer,-25.4,-422.1,,,,,
"release 1.2 ECO incremental route of 3,693 nets after the buffer step's first version: 0 violations in 1,780 s; worst new path -147.2 ps at SS when extracted",e2,4e043ff,7_3_route,-147.2,,,,0,,
"release 1.2 ECO buffer step at twice the platform's wire capacitance and a 50 ps margin: 452 cells added; worst new endpoint -154.7 ps on that estimate, -1.9 ps on the release's",e2,42716e7,7_2_buffer,,,,,,,
"release 1.2 ECO incremental route of 4,446 nets after it: stopped in the second optimization pass of detailed routing, DRT-1231 on an old scan input with no new cell beside it (824 violations)",e2,42716e7,7_3_route,,,,,824,,
"release 1.2 ECO incremental route of the same 4,446 nets with at least three access points a pin (local change, not kept): same stop, DRT-1231 on the same pin after 10,185 and 824 violations",e2,2d7e8e5,7_3_route,,,,,824,,
"release 1.2 ECO repair on the first version's route: clock skew 76.3 to 70.1 ps at SS with 18 delay buffers; setup -151.6 ps (37 endpoints) to +6.15 ps after 1,126 threshold-voltage swaps; the hold step's route stopped on DRT-1231 at an untouched scan input",e2,42716e7,7_4_repair,6.15,0.00,-14.82,,,,
"release 1.2 ECO hold step trial (six threads) on the same input with the DRT-1231 pin's net routed afresh: 0 violations; setup +6.22 ps, hold +2.03 ps; failed its electrical gate, 47 pins over the slew limit on new nets (worst -136.6 ps)",e2,028426b,7_4_repair,6.22,0.00,2.03,,0,,
"release 1.2 ECO incremental route of 4,446 nets, second version, through the access retry: run 1 stopped on DRT-1231 at l3_base[38]/SI, run 2 with that net routed afresh 0 violations",e2,028426b,7_3_route,,,,,0,,
"release 1.2 ECO slew stage on the extraction: 71 pins over their limit, 21 BUFx4 beside new drivers, 0 violations after routing",e2,27b4c52,7_3_slew,,,,,0,,
"release 1.2 ECO repair on the slew stage's layout: skew 75.6 to 75.2 ps at SS with 22 delay buffers, setup -65.4 to +5.21 ps after 1,266 swaps, 109 hold buffers; every mode and corner passes (setup 4.75 ps at SS, hold 1.34 ps at mbist FF)",e2,27b4c52,7_4_repair,4.75,0.00,1.34,,0,,
"clean make signoff of commit 028426b: release 1.1's stages to the ECO stage, whose hold step the kernel killed for memory (16.0 GB resident) beside run e2's sign-off",r24,028426b,5_2_eco,,,,,,,
"r25 release 1.2 RTL (reservation limit, bases of acceptance), twelve threads, after the repair after the tree",r25,cc105ac,4_2_setup,-27.51,-48.42,,,,,
"r25 hold repair, mode gates all pass (func setup at SS, hold at FF)",r25,cc105ac,4_3_hold,-30.54,,8.67,,,,
"r25 at global route, after its repair",r25,cc105ac,5_1_grt,-4.94,-39.78,10.05,0,,15098,
"r25 detailed route, 630,415 um",r25,cc105ac,5_2_route,,,,,0,,
"r25 ECO clock step: skew 88.9 ps at SS before, 26 delay buffers; its detailed route stopped on DRT-1231 at an untouched scan input, make signoff ended there",r25,cc105ac,5_2_eco,,,,,,,
"r25 ECO stage resumed: clock step through the access retry, third run 0 violations (skew 88.9 to 73.9 ps at SS); 124 setup swaps, 3,304 leakage swaps, 53 hold delay buffers in one run; every mode passes its gate",r25,a247896,5_2_eco,5.18,0,2.05,0,0,,
"r25 final, make signoff: every check passes but record (figures of r21), every own check passes, quarter/full 38.8%",r25,a247896,6_final,5.18,0,2.05,0,0,11323,82675
"r25 release run: signoff --release on the final database, after timed_endpoints was recorded (commit 722d54a), SIGNOFF PASS, 29 checks, 3,398 s",r25,722d54a,signoff,5.18,0,2.05,0,0,11323,82675
