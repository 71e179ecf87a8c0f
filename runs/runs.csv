run,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow_pct,drc,area_um2
lane-1,gmu_lane,place,-203.5,-459661.0,-16.1,,,12548
lane-2,gmu_lane,place,-154.1,-226450.7,-15.6,,,12553
lane-3,gmu_lane,place,-68.1,-290572.6,-14.8,,,12627
lane-4,gmu_lane,place,-68.6,-278843.3,-15.5,,,12609
lane-5,gmu_lane,place,-72.6,-289180.5,-15.9,2.5,,12612
top-1,gmu,place,-2363.1,-44153.2,,,,106899
top-2,gmu,place,-152.6,-28244.2,-16.1,69.4,,107042
top-3,gmu,place,-0.4,-0.5,-15.7,68.6,,109184
top-4,gmu,place,-90.8,-30952.1,-15.4,68.9,,109132
top-5,gmu,place,-161.0,-86341.6,-15.4,68.6,,109138
top-6,gmu,place,0.7,0.0,-15.9,68.6,,109085
lane-6,gmu_lane,cts,-69.2,,8.0,,,
lane-7,gmu_lane,cts,-40.4,-69.5,8.0,,,
lane-7,gmu_lane,grt,5.8,0.0,8.0,0.0,,
lane-7,gmu_lane,route,,,,,0,
top-7,gmu,place,,,,0.0,,
top-7,gmu,cts,-336.6,-53370.1,8.0,,,
top-7,gmu,grt failed,,,,,,
top-8,gmu,cts,-336.6,-53246.5,8.0,,,
lane-8,gmu_lane,place,-67.5,-277169.7,-14.8,,,12628
lane-8,gmu_lane,cts,7.1,0.0,8.0,,,
lane-8,gmu_lane,grt,9.6,0.0,8.0,0.0,,
top-9,gmu,place,-139.0,-1230.5,-15.7,,,109088
top-9,gmu,cts,-187.2,-50876.2,8.0,,,
lane-8,gmu_lane,route,,,,,0,
lane-8,gmu_lane,signoff,22.8,0.0,2.2,,0,7098
top-10,gmu,place,-108.4,-660.1,-15.7,,,109088
top-10,gmu,cts,-126.1,-47855.8,8.0,,,
top-9,gmu,grt failed,,,,,,
top-10,gmu,grt,-291.1,,-103.7,,,
lane-8,gmu_lane,signoff (frozen RTL),22.8,0.0,2.2,,0,7098
top-10,gmu,grt (congestion allowed),-291.1,,-103.7,,,
top-10,gmu,route,,,,,0,
top-10,gmu,signoff,-148.6,,-0.6,,0,5911
lane-9,gmu_lane,signoff (frozen RTL),27.3,,2.9,,0,7112
top-11,gmu,place failed (region fence GPL-0307),,,,,,
top-11,gmu,place,-469.4,-107930.6,-15.7,,,109382
top-11,gmu,grt failed,,,,1.04,,
top-12,gmu,place,-94.7,-28260.7,-15.8,,,109351
top-12,gmu,grt failed,,,,0.87,,
top-13,gmu,place failed (second placement GPL-0305),,,,,,
top-14,gmu,place,-67.0,-4500.4,-16.0,,,109392
top-14,gmu,grt,5.9,,,0,,
top-15,gmu,place,-20.5,-124.8,-15.8,,,109388
top-15,gmu,grt,5.7,,,0,,
top-16,gmu,place,-20.5,-124.8,-15.8,,,109388
top-16,gmu,grt,-5.8,,,0,,
top-16,gmu,route,,,,,0,
top-16,gmu,signoff before ECO (stopped after timing and LVS),-44.5,,-10.5,,,
top-16,gmu,eco failed three times (DRT-1231 on one flop's SE pin),,,,,,
lane-10,gmu_lane,signoff (make signoff on 60c2447; same netlist and views as lane-9),27.3,,2.9,,0,7112
top-17,gmu,eco v2 on top-16 (whole top routed again),-61.0,,,,0,
top-17,gmu,eco v3 on top-16 (shared gates copied on failing paths),-29.1,,,,0,
top-18,gmu,signoff (make signoff on 60c2447; eco v4),-24.2,,7.3,,0,6272
top-19,gmu,eco v5 on top-16 (all 11 shared gates copied; working build),-21.8,-193.3,6.6,,0,
top-20,gmu,grt (top-18 netlist; shared gates copied at placement; working build),5.1,,8.0,0,,
top-20,gmu,route (before eco; extracted wires),-15.5,,-13.2,,,
top-21,gmu,grt (make signoff on fa12d74),5.8,,8.0,0,,
top-21,gmu,route (before eco; extracted wires),-20.3,,-6.7,,,
top-21,gmu,eco (whole top routed again; sign-off timing),-0.1,,6.2,,,6280
top-21,gmu,trim (51 gates to SLVT; sign-off timing),11.5,,6.2,,,6280
lane-11,gmu_lane,signoff (make signoff in a fresh clone; same database as lane-9 and lane-10),27.3,,2.9,,0,7112
top-21,gmu,signoff (make signoff in a fresh clone; checks on a417f90),11.5,,6.2,,0,6280
top-22,gmu,grt (release run; detailed placement 0.4 um of HPWL off top-21),5.2,,,,,
top-22,gmu,eco (re-route stage; flow timing before repairs -29.3 setup -6.3 hold),8.2,,8.0,,0,
top-22,gmu,trim (50 gates to SLVT; flow timing),18.2,,3.2,,,
lane-12,gmu_lane,signoff (release run: make signoff in a fresh clone of fe1a323; same database as lane-9 to lane-11),27.3,,2.9,,0,7112
top-22,gmu,signoff (release run: make signoff in a fresh clone of fe1a323),18.2,,6.6,,0,6278
lane-13,gmu_lane,signoff (rebuild of release 1.0: make signoff in a fresh clone of 8e542d6; same database as lane-12),27.3,,2.9,,0,7112
top-23,gmu,place (rebuild of release 1.0 on 8e542d6; detailed placement HPWL 320093.9 um against 320093.6 in top-22),,,,,,
top-23,gmu,eco (re-route stage; flow timing after repairs before the route),8.3,,,,,
top-23,gmu,trim (121 gates to SLVT; flow timing before the swaps -58.3),-10.5,-17.3,,,,
top-23,gmu,signoff (rebuild of release 1.0: SIGNOFF FAIL on slack and record; 4 of 14630 endpoints miss),-10.5,-17.3,,,,
lane-14,gmu_lane,signoff (release 1.0.1 attempt: make signoff in a fresh clone of 5c4ab15; same database as lane-12),27.3,,2.9,,0,7112
top-24,gmu,grt (release 1.0.1 attempt on 5c4ab15; reset copies; placement equal to two earlier builds),-2.7,,,,,
top-24,gmu,eco (re-route stage; flow timing before repairs -18.6 setup 4.1 hold; after repairs before the route),8.3,,8.0,,0,
top-24,gmu,trim (44 gates to SLVT; flow timing before the swaps -1.4),-1.5,,4.3,,,
top-24,gmu,signoff (release 1.0.1 attempt: SIGNOFF FAIL on slack electrical and record; u_config.offer to apply_chunk[9]; slew 327 ps on place6098),-1.5,-1.5,4.3,,0,6207
top-25,gmu,grt (fence rule for the offer register on 720f3c2; 4 threads; test build only),5.0,,,,,
lane-15,gmu_lane,signoff (release 1.1 first layout: built on 2aaff53 and reused by make signoff on 8300bd2; SIGNOFF OPEN with ir open: VDD drop 0.716% at clkbuf_leaf_1_clk between M5 straps 5.4 um apart),15.3,,1.9,,0,
lane-16,gmu_lane,grt (M5 straps every 2.7 um; test build of the grid only; M5 use 6.6%),,,,0,,
top-26,gmu,place (fence of a joined register's input gates; 3 threads; test build only; offer register at x = 8.4 um and its input gate at 10.8 um),,,,,,
top-27,gmu,place (release 1.1 first layout on 8300bd2),-1.4,,,,,
top-27,gmu,grt (after repairs),6.4,,,0,,
top-27,gmu,eco (re-route stage; flow timing before repairs -48.8 setup -14.3 hold and one slew miss of 349.6 ps; two nets split by place; after repairs before the route; 274 cells changed),9.5,,8.0,,0,
top-27,gmu,trim (not finished: the machine stopped during the trim stage's final report; no sign-off run on it),,,,,,
lane-17,gmu_lane,signoff (release 1.1 second layout: make signoff in a fresh clone of 39d7f6e; M5 straps every 2.7 um; SIGNOFF PASS 28 checks; drop 0.382% VDD 0.332% VSS),12.6,,0.2,,0,7106
top-28,gmu,place (release 1.1 second layout on 39d7f6e; data WNS of the place report),-12.8,,,,,
top-28,gmu,grt (after repairs; 224 hold buffers),-3.7,,,0,,
top-28,gmu,route (detailed route 21:24 to 22:51 UTC at 8 threads),,,,,0,
top-28,gmu,eco (re-route stage; flow timing before repairs -38.7 setup 4.2 hold and slews to 348.3 ps; one net of 102 loads split; 304 cells changed; after repairs before the route),8.8,,8.0,,0,
top-28,gmu,trim (flow timing on the re-routed top -0.6 setup 4.7 hold before; 120 gates to SLVT),18.7,,4.7,,,
top-28,gmu,signoff (trim database; signoff run --record in the run's clone of 39d7f6e; SIGNOFF FAIL: 27 passed; electrical: slew of wire7150/A 336.6 ps at SS and 320.9 ps at TT on a 98 um M2 run in the channel between partitions 1 and 2; crossings: rst_n and ring_rst_n unlisted in shift mode),18.7,,4.7,,0,6229
top-28,gmu,own checks (trim database; make signoff with the project's checks in a checkout of 39d7f6e; all passed but flat timing: -7.0 ps at SS from out_ready with the port budgets counted from all registers of the flat die),-7.0,-24.1,0.2,,,
top-28,gmu,fix (first try on dd85e77: a 2 um halo about the partitions left the channel no place and the repeater went beside the driver; stopped in detailed route),,,,,,
top-28,gmu,fix (second try on 51b7ddd: repeater at 37.1 um in the channel; only the changed nets routed again; 79 then 30 violations after the first two passes; stopped on DRT-1231 at g_lane[2].u_writer.low_q[4]/SE),,,,,30,
top-28,gmu,fix (third try on f12988c: repeater eco_fix_1 at 37.1 um in the channel; whole top routed again at 8 threads in 1 h 31 min; 11659 then 1183 violations after the first two passes and none at the end; wire length 363780 um),,,,,0,
lane-17,gmu_lane,signoff (again on the current RTL and testbench: signoff run -j 4 --record at 837395b; SIGNOFF PASS 28 checks; figures unchanged),12.6,,0.2,,0,7106
top-28,gmu,rtl patch (first try on 400b6a8: 168 registers' cones copied from the current RTL's netlist; 2132 gates in and 2123 out; unsized; stopped before its route),-889.9,,,,,
top-28,gmu,rtl patch (second try on 837395b: cones sized and buffered with the rest held; global route overflow in 11 gcells beside 196 gates in the channels),13.7,,6.9,,,
top-28,gmu,rtl patch (third try on 29b2491: gates on the strip's east edge; global route overflow in 50 gcells beside the partitions' pins),13.7,,6.9,,,
top-28,gmu,rtl patch (fourth try on e99eac6: gates on the strip's middle line; global route overflow in 18 gcells),13.7,,6.9,,,
top-28,gmu,rtl patch (fifth try on 8a33868: gates over eight columns of the strip; global route overflow in 97 gcells at y 117 to 144 um),12.0,,6.9,,,
top-28,gmu,rtl patch (sixth try on 9228ec0: gates at their registers' old cones; global route stopped after 78 min without converging (GRT-0273 on clock nets)),13.7,,6.9,,,
lane-17,gmu_lane,signoff (rebuilt in an empty build folder at 0a950dc: make abstract-lane NUM_CORES=8 from 14:31 to 15:29 UTC on 2026-12-29; signoff run -j 3 --record: SIGNOFF PASS 28 checks with every figure and the layout picture equal to lane-17's),12.6,,0.2,,0,7106
top-29,gmu,place (release 1.1 third layout: the current RTL on 0a950dc; make fix-top NUM_CORES=12; data WNS of the place report),0.0,,,,,
top-29,gmu,grt (after repairs; 87 hold buffers),5.5,,8.0,0,,
top-29,gmu,route (detailed route 15:53 to 16:23 UTC at 12 threads; wire length 373359 um after the re-route),,,,,0,
top-29,gmu,eco (re-route stage; flow timing before repairs -52.6 setup 5.0 hold and slews to 346.8 ps; two nets split by place (87 and 43 loads); 248 cells changed; after repairs before the route),8.0,,8.0,,0,
top-29,gmu,trim (flow timing on the re-routed top 4.8 setup 1.9 hold before; 75 gates to SLVT),21.3,,1.9,,,
top-29,gmu,fix (one repeater eco_fix_1 (BUFx12f) on net7542 for _56910_/A at 308.8 ps; only the changed nets routed again at 12 threads, no DRT-1231, no violation left; wire length 373363 um),,,,,0,
top-29,gmu,signoff (first fix stage database; signoff run -j 11 --record at 0de10c3; SIGNOFF FAIL: 28 passed; slack: hold -2.0 ps at SS and -0.06 ps at TT from scan_in[4] to u_lane0/scan_in[4] in both modes; slews worst 285.8 ps FF; drop 2.155% VDD 1.623% VSS),24.1,,-2.0,,0,6265
top-29,gmu,fix (second run on 9a2ece2 from the trim database: eco_fix_1 again and five BUFx2 hold buffers in front of u_lane0/scan_in[0] to scan_in[4]; 12 changed nets routed at 12 threads; 22 violations after the first pass and none at the end),,,,,0,
top-29,gmu,signoff (fix stage database; signoff run -j 11 --record at 9a2ece2 from 18:45 to 19:17 UTC; SIGNOFF PASS 29 checks; hold +5.6 ps FF +9.7 ps SS; slews worst 285.8 ps FF; drop 2.155% VDD 1.623% VSS; power 309 mW),24.1,,5.6,,0,6265
top-29,gmu,own checks (fix stage database; make signoff NUM_CORES=4 with SIGNOFF_STEPS set to the project's checks at d2bd02c from 18:45 to 19:10 UTC; all passed; flat timing setup +12.6 ps SS hold +0.2 ps FF),12.6,,0.2,,,
lane-17,gmu_lane,signoff (rebuilt in an empty build folder at 7340221: make abstract-lane NUM_CORES=8 from 03:25 to 04:25 UTC on 2026-12-30; signoff run -j 3 --record from 04:25 to 05:01 UTC on the testbench with the W1C checks: SIGNOFF PASS 28 checks with every figure and the layout picture equal to lane-17's),12.6,,0.2,,0,7106
top-29,gmu,signoff (rebuilt in an empty build folder at 3a6c49c: make fix-top NUM_CORES=12 from 04:25 to 06:39 UTC on 2026-12-30 with every stage's log figures and fix plan equal to top-29's; signoff run -j 11 --record from 06:52 to 07:27 UTC on the testbench with the W1C checks: SIGNOFF PASS 29 checks with every figure and the layout picture equal to top-29's),24.1,,5.6,,0,6265
top-29,gmu,own checks (same rebuilt database; make signoff NUM_CORES=4 with SIGNOFF_STEPS set to the project's checks at 3a6c49c from 06:52 to 07:22 UTC; all passed; flat timing setup +12.6 ps SS hold +0.2 ps FF),12.6,,0.2,,,
