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
layout_ac3,2026-12-21,b903d87,eco,,,,,15,,,"antenna repair held back on the merged flow; first ECO round took 331 violating nets to 2 with 301 diodes and 48 jumps, leaving 15 routing rule violations; stopped in the second round; see antenna_closure.rst"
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
plan11_p7,2026-12-22,d70623a+,route,-1.686,,0.309,10375 tracks,,,,"north and south strips kept free, hold margin 0.12 ns from the tree on; stopped at global route; see floorplan_1_1.rst"
plan11_p9a,2026-12-22,6f7fa66,finish,0.518,0.000,0.154,1922 tracks,0,,,row 3's open column no gap and ECO taps taken back if worse; detailed route +0.540 ns against +0.537 ns; run on the flow of 6f7fa66 before its removal of unloaded cells was reordered (S5 on 6108487 gave the same DEF); see floorplan_1_1.rst
signoff_s5,2026-12-22,6108487,signoff,0.519,0.000,0.154,,10,32001,785588,whole sign-off of row plan 1.1; SIGNOFF FAIL on the Metal5 density rule alone; see signoff_third.rst
signoff_s6,2026-12-22,deab49a,signoff,0.519,0.000,0.154,,0,32001,785588,whole sign-off of release 1.1 with Metal5 fill over the SRAMs; SIGNOFF PASS with 29 checks; see signoff_third.rst
bench_b1,2026-12-22,15e9ee8,bench,,,,,,,,main bench 37.7 to 35.3 ms simulated; sign-off bench check 49 s to 40 s at a lighter load; coverage and mutants unchanged; see bench_time.rst
eco_e1,2026-12-22,e2a4e0c+,signoff,0.519,,0.154,,0,,,"release 1.2 ECO layout; whole sign-off 27 passed, frozen and power/ir stopped on configuration errors; see eco_1_2.rst"
eco_e2,2026-12-22,e066f63+,signoff,,,,,,,,"sources, gatesim, power, ir and frozen of the ECO configuration with the test diff; all nine pass; see eco_1_2.rst"
signoff_s7,2026-12-22,0e64fe1,signoff,0.519,0.000,0.154,,0,32032,785588,whole sign-off of release 1.2 from a clean checkout; SIGNOFF PASS with 30 checks; see eco_1_2.rst
signoff_s8,2026-12-22,865b90e,signoff,0.519,0.000,0.154,,0,32032,785588,release run of release 1.2 with metal-only goals; SIGNOFF PASS with 30 checks; N6 and H5 pass; see release_1.2.rst
power_p0,2026-12-22,865b90e,signoff,,,,,,,,release 1.2's layout rebuilt (final DEF 18de01bf as S8) and its power check alone: 39.073 mW; broken down by unit in power_2_0.rst
faults_f1,2026-12-22,cb02426+,signoff,,,,,,,,the three C4 faults of tests/faults; each caught by the main bench; see power_2_0.rst
layout_a1,2026-12-22,396ec1b,final,0.245,0.000,0.148,2669,0,29140,,register clock gates by synthesis (548 gates); power 23.73 mW; run Q1 (slack electrical clocks sdc structure crossings equiv rtl placement routing) passes; see power_2_0.rst
signoff_s9,2026-12-22,a0f8719,signoff,,,,3062,1,27428,,release layout; SIGNOFF FAIL on sdc (no scan_en budget in the configuration) and drc (Metal2 density 24.75% in one window); power 23.80 mW; see power_2_0.rst
ci_c2,2026-12-22,a0f8719,ci,,,,,,,,".ci/run: 7 passed, 2 failed (reset outputs: C4 assertion before the first reset; early sign-off: scan_en budget)"
signoff_s10,2026-12-22,3e82780,signoff,,,,3062,,27428,,same layout as S9 (final DEF d49874bd); rtl stopped on $isunknown in the RTL reader; stopped by hand
ci_c3,2026-12-22,f67f188,ci,,,,,,,,".ci/run with an empty HOME: 9 passed, 0 failed, 2553 s beside S11"
handoff_h6,2026-12-22,f67f188,handoff,,,,,,,,"make handoff on S11's build: every view written and checked, 302 s"
signoff_s11,2026-12-22,f67f188,signoff,0.027,0.000,0.149,3062,0,27428,773970,release run of release 2.0 from a clean checkout; SIGNOFF PASS with 30 checks; power 23.80 mW; own checks pass; 134 min at a load of 10 to 20; see release_2.0.rst
checks_n7,2026-12-22,a0f8719,checks-final,,,,,,,,make checks-final on S9's build (final DEF d49874bd as S11): timed MBIST 3270 s and mbist_fault pass; scan shift and reset outputs pass
route_loss_d1,2026-12-23,f67f188,route-loss,0.481,,0.079,3062,,,,make route-loss LOSS_RC=setRC.tcl on S11's build: worst setup +0.481 ns global and -0.309 ns detailed; 20 worst setup endpoints lost 1.162 ns on average (data +0.921 ns); see clock_2_1.rst part 1
clock_breakdown_d2,2026-12-23,f67f188,clock-breakdown,,,,,,,,make clock-breakdown on S11's build: clk spread 1.917 ns in func at the slow corner (3.160 ns counted the test-multiplexed registers); 67 gates reach over 300 um
layout_a1_21,2026-12-23,05a180c,layout,0.607,0.000,0.148,2701,0,,,fitted wire values with the upper quartile of capacitance everywhere; spread 0.744 ns; power 26.28 mW; flow's timer
layout_b1_21,2026-12-23,05a180c,layout,0.499,0.000,0.149,1512,0,,,A1 with the non-default rule on every tree level; flow's timer
layout_a2_21,2026-12-23,92bc6c4,route,0.187,,0.058,2404,,,,median everywhere; detailed route before the ECO; power 24.41 mW; ECO rounds ran on changed scripts
layout_b2_21,2026-12-23,92bc6c4,route,-3.383,,,,,,,A2 with the rule on every level; stopped at the global route's setup limit
layout_a3_21,2026-12-23,92bc6c4,layout,0.563,0.000,0.085,2631,0,,,upper quartile for placement and tree and median for the route; spread 0.797 ns; flow's timer
layout_a4_21,2026-12-23,92bc6c4,layout,0.356,0.000,0.128,2377,0,,,A3 with 0.15 ns edges and the lead of 0.9 ns asked of A_CLK; A_BIST_CLK split off (review finding R7); spread 0.849 ns
layout_b4_21,2026-12-23,92bc6c4,layout,0.541,0.000,0.147,4315,0,,,A4 with the upper quartile for the route; spread 0.901 ns
layout_a6_21,2026-12-23,92bc6c4,layout,0.619,0.000,0.148,2451,0,,,A4 with the lead of 1.0 ns asked of both clock pins; spread 1.012 ns; power 24.22 mW
layout_b6_21,2026-12-23,92bc6c4,layout,0.782,0.000,0.146,4120,0,,,A6 with the upper quartile for the route; spread 0.678 ns
layout_a7_21,2026-12-23,92bc6c4,layout,0.616,0.000,0.147,3985,0,,,A6 with every register clock gate moved beside its registers; spread 0.801 ns
route_loss_r1,2026-12-23,d74d9fc,route-loss,0.487,,0.066,2667,,,,make route-loss on S12's build: worst setup +0.487 ns global and +0.613 ns detailed; 7 of 20 worst setup endpoints moved by over 0.15 ns (largest 0.872 ns)
signoff_s12,2026-12-23,d74d9fc,signoff,0.624,0.000,0.153,2667,0,27428,764245,release run of release 2.1 from a clean checkout; SIGNOFF PASS with 30 checks; power 23.99 mW; own checks pass; about 105 min; see release_2.1.rst
clock_report_r1,2026-12-23,d74d9fc,clock-report,,,,,,,,make clock-report on S12's build: spread 0.960 ns in func and 1.001 ns in shift at the slow corner; the shift limit of review finding R4 fails by 1 ps
handoff_h7,2026-12-23,d74d9fc,handoff,,,,,,,,make handoff on S12's build beside S12: every view written and checked
checks_n8,2026-12-23,d74d9fc,checks-final,,,,,,,,make checks-final on S12's build: timed MBIST 2329 s and mbist_fault 1106 s pass; scan shift and reset outputs pass
ci_c4,2026-12-23,df2e18f,ci,,,,,,,,".ci/run with an empty HOME: 9 passed, 0 failed, 2110 s"
hold_report_k1,2026-12-23,e27cb3b,hold-report,,,,,,,,"make hold-report on S12's build (release 2.1, d74d9fc): 1965 hold cells; 1204 chain links; 419 functional; 257 SRAM pins; 66 ports; 13 synchronizer inputs; 6 gate enables; see clock_2_2.rst part 1"
layout_g1_22,2026-12-23,c7a1fd7,layout,0.769,0.000,0.147,2093,0,,,gates copied in groups within 270 um from 300 um on; chains ordered by the tree; spread 0.595 ns; 521 hold cells; 2 gates over 300 um; flow's timer
layout_g2_22,2026-12-23,c7a1fd7,layout,0.614,0.000,0.154,3540,0,,,G1 with groups within 240 um; spread 0.739 ns; 917 hold cells; 2 gates over 300 um (one moved 1994 um away in the tree stage); flow's timer
layout_g3_22,2026-12-23,b206df5,layout,0.503,0.000,0.155,2788,0,,,gates touched from 240 um; run end flops kept; latest sibling first; spread 0.663 ns; 543 hold cells; no gate over 300 um; final DEF c6ded1a5 as S13
layout_g4_22,2026-12-23,b206df5,route,-3.450,,0.089,2460,,,,G3 with the nearest sibling first; the tree stage's setup repair lost 4.5 ns in one logic-rebuilding step; stopped at the global route's setup limit
hold_report_k2,2026-12-23,b206df5,hold-report,,,,,,,,make hold-report on G3's build (final DEF as S13): 543 hold cells; 26 chain links; 222 functional; 238 SRAM pins; 55 ports; 2 synchronizer inputs
ci_ci5,2026-12-23,8f3f072,ci,,,,,,,,".ci/run with an empty HOME on a clean clone: 10 passed, 0 failed, 1210 s at a load average of 7 to 18 beside other layout jobs"
layout_g5_22,2026-12-23,a13c9fd,layout,0.696,0.000,0.153,2172,0,,,G3 with the tree builder held to buffers; 789 hold cells; no gate over 300 um; power 25.18 mW (signoff --only power); spread not measured; flow's timer
power_g1_g2,2026-12-23,a13c9fd,power,,,,,,,,signoff run --only power on the builds of G1 and G2: 26.41 mW and 26.27 mW
signoff_s13,2026-12-23,a13c9fd,signoff,0.502,0.000,0.155,2788,0,27428,752671,release run of release 2.2 from a clean checkout; SIGNOFF PASS with 30 checks; power 26.21 mW (24.5 mW target missed; goal 33.2 mW met); own checks pass; about 101 min; final DEF c6ded1a5 as G3; see release_2.2.rst
handoff_h8,2026-12-23,a13c9fd,handoff,,,,,,,,make handoff on S13's build beside S13: every view written and checked; chain file with groups and shift cycles
checks_n9,2026-12-23,a13c9fd,checks-final,,,,,,,,make checks-final on S13's build: timed MBIST 2655 s passes; mbist_fault fails on the bench probe count (read gate copies); scan shift and reset outputs pass
gates_n10,2026-12-23,73810f8,gates-run,,,,,,,,make gates-run TEST=mbist_fault on S13's build with the fixed read gate probe: pass in 893 s with the slow-corner SDF
clock_report_r2,2026-12-23,b206df5,clock-report,,,,,,,,make clock-report and clock-breakdown on G3's build (final DEF as S13): spread 0.663 ns in func and shift at the slow corner; no gate over 300 um (largest 255 um)
route_loss_r2,2026-12-23,b206df5,route-loss,0.334,,0.086,2788,,,,make route-loss on G3's build: worst setup +0.334 ns global and +0.503 ns detailed; 2 of 20 worst setup endpoints moved by over 0.15 ns (largest 0.191 ns)
ci_ci6,2026-12-23,9b07b28,ci,,,,,,,,.ci/run with an empty HOME on a clean clone: 10 passed; 0 failed; 1167 s beside a power run
layout_rel22_rebuild,2026-12-23,a13c9fd,layout,0.503,,0.155,,,,,make finish on a clean checkout of release 2.2: final DEF c6ded1a5 as S13; base of runs P1 and P2
ports_p1,2026-12-23,be73eec,port-paths,,,,,,,,make port-paths on release 2.2's layout under a13c9fd's constraints: tdm_tx setup +260.889 ns (required 268.031 ns) at the slow corner
ports_p2,2026-12-23,be73eec,port-paths,,,,,,,,make port-paths on release 2.2's layout under bb42f09's constraints: tdm_tx setup +16.742 ns (required 23.891 ns against the falling edge) at the slow corner
signoff_s14,2026-12-23,bb42f09,signoff,0.518,0.000,0.149,2774,0,27428,760439,release run of release 2.3 from a clean checkout; SIGNOFF PASS with 30 checks; power 24.89 mW (24.5 mW target missed; goal 33.2 mW met); own checks pass; about 44 min; final DEF 90baec4d; see ports_2_3.rst
handoff_h9,2026-12-23,bb42f09,handoff,,,,,,,,make handoff on S14's build: every view written and checked; SDC with -clock_fall on tdm_tx
checks_n11,2026-12-23,bb42f09,checks-final,,,,,,,,make checks-final on S14's build: timed MBIST 1034 s and mbist_fault 353 s pass; scan shift and reset outputs pass
ports_p3,2026-12-23,be73eec,port-paths,,,,,,,,make port-paths on S14's build: every slack met; tdm_tx setup +16.742 ns at the slow corner; fails with a 240 ns output delay (-3.094 ns)
clock_report_r3,2026-12-23,bb42f09,clock-report,,,,,,,,make clock-report and clock-breakdown on S14's build: spread 0.827 ns in func and shift at the slow corner; no gate over 300 um (largest 248 um)
hold_report_k3,2026-12-23,bb42f09,hold-report,,,,,,,,make hold-report on S14's build: 1382 hold cells (831 functional; 455 SRAM pins; 26 chain links); over the 980 target
route_loss_r3,2026-12-23,bb42f09,route-loss,0.448,,0.032,2774,,,,make route-loss on S14's build: worst setup +0.448 ns global and +0.519 ns detailed; 2 of 20 worst setup endpoints moved by over 0.15 ns (largest 0.179 ns)
ci_ci7,2026-12-23,92d8ecc,ci,,,,,,,,.ci/run with an empty HOME on a clean clone: 10 passed; 0 failed; 591 s alone on the machine
deck_d1,2026-12-24,492dfff,deck,,,,,,,,decks/topmetal2.drc on release 2.3's GDS rebuilt by make layout (final DEF 90baec4d as S14): 2 TM2.bR markers at (1684.80; 344.88) and (1684.80; 1711.44)
deck_d2,2026-12-24,6dba0e4,signoff-drc,,,,,,,,signoff run --only drc with the own deck on D1's build: FAIL; own/topmetal2/TM2.bR 2 markers; main and density rules pass; the kit's main deck ran with its recommended rules (drc/back.log: RECOMMENDED enabled: true; Executing rule TM2.bR) and its shielded TM2.bR check found 0 markers
signoff_s15,2026-12-24,bf10c9a,signoff,0.606,0.000,0.151,2594,0,27428,756657,release run of release 2.4 from a clean checkout; SIGNOFF PASS with 30 checks; own deck 0 TM2.bR markers; kit's main deck run with its recommended rules (shielded TM2.bR 0 markers; 877 Pad.fR markers inside the I/O cells not counted); kit's extra deck not run (extra_rules = false); power 26.04 mW (24.5 mW target missed; goal 33.2 mW met); own checks pass; 87 min beside D2; final DEF 76d216a7
handoff_h10,2026-12-24,bf10c9a,handoff,,,,,,,,make handoff on S15's build: every view written; LEF and SDC as release 2.3; own deck 0 markers on its GDS (D3)
checks_n12,2026-12-24,bf10c9a,checks-final,,,,,,,,make checks-final on S15's build: timed MBIST 2446 s and mbist_fault 902 s pass beside other runs; scan shift and reset outputs pass
ports_p4,2026-12-24,bf10c9a,port-paths,,,,,,,,make port-paths on S15's build: every slack met; tdm_tx setup +16.663 ns at the slow corner
clock_report_r4,2026-12-24,bf10c9a,clock-report,,,,,,,,make clock-report and clock-breakdown on S15's build: spread 0.860 ns in func and shift at the slow corner; 1 gate over 300 um (306 um)
hold_report_k4,2026-12-24,bf10c9a,hold-report,,,,,,,,make hold-report on S15's build: 1166 hold cells (603 functional; 455 SRAM pins; 41 chain links); over the 980 target
route_loss_r4,2026-12-24,bf10c9a,route-loss,0.505,,,2594,,,,make route-loss on S15's build: worst setup +0.505 ns global and +0.607 ns detailed; 1 of 20 worst setup endpoints moved by over 0.15 ns (0.223 ns)
