run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
synth_first,2026-12-21,e049459,synth,0.005,0.000,,,,31584,559592,estimated slack; no synthesis margin
synth_margin,2026-12-21,e049459,synth,0.113,0.000,,,,31469,557859,estimated slack; 5% synthesis derate; see synth_first.rst
place_p1,2026-12-21,e049459,place,-3.640,-702.000,,,,,,design repair only
place_p2,2026-12-21,256b3b7,place,-2.173,-82.738,,,,,,ingress word registered
place_p3,2026-12-21,256b3b7,place,-0.721,-1.942,,,,,,reset bypass cell; setup repair
place_p4,2026-12-21,2ced80f,place,-0.677,-0.677,,,,,,chain outputs at shift period; macro clock advance
place_p5,2026-12-21,a0d44ee,place,0.711,0.000,,2.1% of die,,31765,563832,ring-to-TDM chain link bounded
layout_a,2026-12-21,961fddb,signoff,-0.962,-42.5,-0.031,28493 tracks; 3.1% of die,0,,,routing gaps 40 um; first filled and seal-ringed GDS; see layout_first.rst
layout_b,2026-12-21,961fddb,signoff,-0.553,-28.1,-0.032,3.3% of die,0,,,gaps 60 um; clock trunks Metal4-5; ECO on extracted DEF
layout_c,2026-12-21,961fddb,signoff,-0.369,-9.0,-0.041,3.3% of die,0,,,timing read as sign-off; SRAM taps on routed tree
layout_e,2026-12-21,961fddb,signoff,-0.353,-8.7,-0.026,3.3% of die,0,,,two ECO rounds; electrical clean
layout_f,2026-12-21,961fddb,signoff,-0.399,-9.7,0.007,3.3% of die,0,45286,758350,ECO setup margin 0.3 ns; hold and electrical clean; scan_in[6] shift setup -0.094
signoff_s1,2026-12-21,424bf31,signoff,-0.369,-9.000,-0.041,,0,31731,563159,whole sign-off on layout run C; see signoff_first.rst
scan_order,2026-12-21,4b87490,place,0.645,0.000,,2.3% of die,,,,scan chains with rising-edge heads and tails; shift setup at scan_in[6] 20.222 ns at placement; see scan_order.rst
handoff_h1,2026-12-21,5c5d0f6,handoff,-0.887,,-0.089,,,,,timing model sessions on sign-off's parasitics; see handoff_first.rst
layout_ac1,2026-12-21,cbfcd3e,finish,0.076,0.000,0.133,3.5% of die,0,,,antenna repair held back (PNR_ANTENNA_REPAIR=0); ECO closure took 229 and 3 violating nets to 0 with 196 diodes and 52 jumps; flow's own timing; see antenna_closure.rst
layout_ac2,2026-12-21,5ccfb04,finish,,,,3.5% of die,0,,,default antenna setting; the ECO closure read 0 violations in both rounds; see antenna_closure.rst
layout_ac3,2026-12-21,b903d87,eco,,,,,15,,,antenna repair held back on the merged flow; first ECO round took 331 violating nets to 2 with 301 diodes and 48 jumps, leaving 15 routing rule violations; stopped in the second round; see antenna_closure.rst
final_n1,2026-12-21,ef474dd,gates,,,,,,,,timed mbist and mbist_fault with slow-corner SDF; scan shift and reset outputs on the final netlist of a layout snapshot; see final_netlist_tests.rst
closure_a2,2026-12-21,5878eb5,finish,-0.553,-2.099,0.137,22399 tracks,0,,,nine scenes and corner parasitics; sign-off read the same slack; see layout_closure.rst
closure_l5,2026-12-21,40f7042,finish,-0.156,,0.080,as L4,0,,,registered register-bank response; best of three ECO rounds; sign-off recovery -0.152 and 7 slew pins; see layout_closure.rst
closure_l6,2026-12-21,bbb8424,finish,0.207,0.000,0.101,31812 tracks,0,,,reset stage for each datapath unit; nets of ports under case analysis repaired; sign-off slack and electrical pass; see layout_closure.rst
closure_e,2026-12-21,2098b70,finish,-0.398,,0.021,31253 tracks,0,,,gaps of 75 um; setup margin 0.4 ns and pin swaps before routing; see layout_closure.rst
closure_l7,2026-12-21,cf2073e,finish,0.053,0.000,0.102,33353 tracks,0,,,layout of S3 with a limits round after the ECO; sign-off slack and electrical pass; see layout_closure.rst
signoff_s2,2026-12-21,273a855,signoff,0.208,0.000,0.101,,0,32001,,whole sign-off from a clean checkout; SIGNOFF FAIL on the die area goal alone; see signoff_second.rst
signoff_s3,2026-12-21,d03e90e,signoff,0.042,0.000,0.102,,0,,,whole sign-off on the frozen outline; SIGNOFF FAIL on two pins of the electrical check; see signoff_second.rst
signoff_s4,2026-12-21,1f46faf,signoff,0.053,0.000,0.102,,0,32001,792325,whole sign-off with the limits round; SIGNOFF PASS with 29 checks; see signoff_second.rst
plan11_p4,2026-12-22,d122005,finish,0.165,0.000,0.071,2108 tracks,0,,,row plan 1.1 with the groups' sites kept in three-row strips; detailed route +0.322 ns against +0.641 ns on global routes; see floorplan_1_1.rst
plan11_p6,2026-12-22,d122005+,route,0.231,,,8939 tracks,0,,,P4 with whole strips kept free of logic; setup after detailed routing; see floorplan_1_1.rst
plan11_p7,2026-12-22,d70623a+,route,-1.686,,0.309,10375 tracks,,,,north and south strips kept free, hold margin 0.12 ns from the tree on; stopped at global route; see floorplan_1_1.rst
plan11_p9a,2026-12-22,6f7fa66,finish,0.518,0.000,0.154,1922 tracks,0,,,row 3's open column no gap and ECO taps taken back if worse; detailed route +0.540 ns against +0.537 ns; run on the flow of 6f7fa66 before its removal of unloaded cells was reordered (S5 on 6108487 gave the same DEF); see floorplan_1_1.rst
signoff_s5,2026-12-22,6108487,signoff,0.519,0.000,0.154,,10,32001,785588,whole sign-off of row plan 1.1; SIGNOFF FAIL on the Metal5 density rule alone; see signoff_third.rst
signoff_s6,2026-12-22,deab49a,signoff,0.519,0.000,0.154,,0,32001,785588,whole sign-off of release 1.1 with Metal5 fill over the SRAMs; SIGNOFF PASS with 29 checks; see signoff_third.rst
bench_b1,2026-12-22,15e9ee8,bench,,,,,,,,main bench 37.7 to 35.3 ms simulated; sign-off bench check 49 s to 40 s at a lighter load; coverage and mutants unchanged; see bench_time.rst
eco_e1,2026-12-22,e2a4e0c+,signoff,0.519,,0.154,,0,,,release 1.2 ECO layout; whole sign-off 27 passed, frozen and power/ir stopped on configuration errors; see eco_1_2.rst
eco_e2,2026-12-22,e066f63+,signoff,,,,,,,,sources, gatesim, power, ir and frozen of the ECO configuration with the test diff; all nine pass; see eco_1_2.rst
signoff_s7,2026-12-22,0e64fe1,signoff,0.519,0.000,0.154,,0,32032,785588,whole sign-off of release 1.2 from a clean checkout; SIGNOFF PASS with 30 checks; see eco_1_2.rst
signoff_s8,2026-12-22,865b90e,signoff,0.519,0.000,0.154,,0,32032,785588,release run of release 1.2 with metal-only goals; SIGNOFF PASS with 30 checks; N6 and H5 pass; see release_1.2.rst
power_p0,2026-12-22,865b90e,signoff,,,,,,,,release 1.2's layout rebuilt (final DEF 18de01bf as S8) and its power check alone: 39.073 mW; broken down by unit in power_2_0.rst
faults_f1,2026-12-22,cb02426+,signoff,,,,,,,,the three C4 faults of tests/faults; each caught by the main bench; see power_2_0.rst
layout_a1,2026-12-22,396ec1b,final,0.245,0.000,0.148,2669,0,29140,,register clock gates by synthesis (548 gates); power 23.73 mW; run Q1 (slack electrical clocks sdc structure crossings equiv rtl placement routing) passes; see power_2_0.rst
signoff_s9,2026-12-22,a0f8719,signoff,,,,3062,1,27428,,release layout; SIGNOFF FAIL on sdc (no scan_en budget in the configuration) and drc (Metal2 density 24.75% in one window); power 23.80 mW; see power_2_0.rst
ci_c2,2026-12-22,a0f8719,ci,,,,,,,,.ci/run: 7 passed, 2 failed (reset outputs: C4 assertion before the first reset; early sign-off: scan_en budget)
signoff_s10,2026-12-22,3e82780,signoff,,,,3062,,27428,,same layout as S9 (final DEF d49874bd); rtl stopped on $isunknown in the RTL reader; stopped by hand
ci_c3,2026-12-22,f67f188,ci,,,,,,,,.ci/run with an empty HOME: 9 passed, 0 failed, 2553 s beside S11
handoff_h6,2026-12-22,f67f188,handoff,,,,,,,,make handoff on S11's build: every view written and checked, 302 s
signoff_s11,2026-12-22,f67f188,signoff,0.027,0.000,0.149,3062,0,27428,773970,release run of release 2.0 from a clean checkout; SIGNOFF PASS with 30 checks; power 23.80 mW; own checks pass; 134 min at a load of 10 to 20; see release_2.0.rst
checks_n7,2026-12-22,a0f8719,checks-final,,,,,,,,make checks-final on S9's build (final DEF d49874bd as S11): timed MBIST 3270 s and mbist_fault pass; scan shift and reset outputs pass
