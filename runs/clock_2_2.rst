..
   ============================================================================
   clock_2_2.rst
   Release 2.2: gate copies, chains by the tree, hold cells
   ============================================================================

=====================================================
Release 2.2 Gate Copies, Scan Order and Hold Cells
=====================================================

1 Hold cells of release 2.1
===========================

Release 2.1 is commit d74d9fc, laid out by whole sign-off run S12 (final DEF SHA-256 ``9bf0e474690f19d0...``). Its
final layout carries 1,965 hold cells, the cells that the hold repair of the tree stage and of the ECO named
``hold<N>``. ``make hold-report`` on S12's build (run K1) found for each of them, in every mode at every corner, one
session each, the worst hold path through the cell (``scripts/hold_cells.tcl``), and ``scripts/hold_table.py`` gave the
cell to the scene where that path has the least slack and to the path's class. The scan links are timed in func and
mbist as well as in shift, with the same slack to 1 ps, and a tie goes to the mode where the path is used.

The table gives the cells of each class and the scene that each serves (fast corner in every case):

======================================  =======  ===========  ===========
Class of the worst path through it      Cells    func, fast   shift, fast
======================================  =======  ===========  ===========
Chain link (Q to the next SCD)          1,204    0            1,204
Functional path between registers       419      320          99
SRAM pin                                257      257          0
Port                                    66       8            58
Synchronizer input                      13       0            13
Clock gate enable                       6        6            0
All                                     1,965    591          1,374
======================================  ========  ===========  ===========

Chain links are the main class, 1,204 of the 1,965 cells (61%). A link's flops stand close (24 um apart at the median), but they
hang below leaves that share only the upper levels of the tree, so the capture flop's clock arrives later than the
launch flop's by the skew between two far branches. The chains were stitched by place before the tree existed, and
the tree groups registers by their gate and by place, so neighbours in a chain stood in different branches. The
excerpt is the head of the table for shift at the fast corner (clock arrivals in ns, levels from each leaf to the
lowest cell the two share, distance in um):

::

   cell       slack  start (Q)                                      end (SCD)                                launch capture levels distance
   hold16210  0.273  u_core.u_ring.result_status[0]$_DFFE_PN0P_     u_core.u_mem_t2.read_data_q[11]$_DFF_PN0_  1.185  1.502  12/12  17
   hold16211  0.272  u_core.u_acs.metric_q[6][8]$_DFFE_PN0P_        u_core.u_mem_t3.read_data_q[32]$_DFF_PN0_  1.204  1.453  12/11  23
   hold16212  0.257  u_core.u_sched.octets[24]$_DFFE_PN0P_          u_core.u_mem_t2.read_data_q[1]$_DFF_PN0_   1.185  1.497  12/12  17
   hold16215  0.222  u_core.u_bmu.best_distance_q[0][14]$_DFFE_PN0P_ u_core.u_bmu.best_distance_q[1][13]$_DFFE_PN0P_ 1.246 1.445 10/11 12

Over the 1,204 links the capture clock arrives 0.188 ns after the launch clock at the median (0.045 to 0.355 ns), and
the two flops' leaves share their lowest common cell 10 to 14 levels up for 740 of them.

The 419 functional cells serve register-to-register paths whose capture clock is the later, most of them between
unrelated units in one region (``call_enable``, ``held_data``, the ingress FIFO's storage, scheduler tokens). The 257
SRAM cells serve the macros' address, mask and data inputs, whose hold time at the fast corner exceeds the lead that
the tree gives the macro clocks over the registers. The 66 port cells serve ``scan_in`` into the heads of the chains
(58) and ``ring_load`` and ``ring_sdi`` (8), and the 13 synchronizer cells the first stages in shift, on top of the
delay cell that the tree stage puts at each.

2 The plan
==========

Both changes run in the tree stage (``flow/cts.tcl``), from release 2.1's placement, with the RTL, synthesis, the
outline, the pads and row plan 1.1 as they were.

**Gate copies** (``flow/gate_copies.tcl``, before the tree). A register or wrapper read gate that reaches a register
over 300 um away (``gate_reach``) has its registers split into groups, each within 240 um (0.8 ``gate_reach``) of its
median place. A group that reaches further is cut in two by 2-means, seeded with its two farthest registers, and the
halves are split again until each fits. The gate stays with its largest group and moves to its median, and each other
group gets a copy of the gate (``<gate>_copy<k>``) at its median, with the same clock, enable and test enable nets
(``scan_en`` for register gates, ``test_mode`` for wrapper gates). A gate with one group only moves, as in release 2.1.
The rule gives each copy's registers one place to be reached from and cuts where the registers themselves stand apart,
so the copies are few, and the fifth of the reach left over covers the moves of legalization and the later repair. A
copy is one more load on its enable and test enable nets, and its clock pin is a sink of the tree like the gate's.

**Chains by the tree** (``flow/scan_reorder.tcl``, after the tree and the SRAM branch, before the repair). Each chain
is traced from its ``scan_in`` pad and keeps its flops, its head, its tail and the order of its clock domains (a domain
is the test clock multiplexer or pad above a flop). Within each domain's run the flops are taken in depth-first order
of the built tree: the flops of one leaf follow each other, then the leaves under one buffer, and so on up, and among
siblings the branch whose centre is nearest the last flop placed comes first. A link that crosses a domain boundary
stays where the place order put it. The new order is traced again and must hold the same flops. The hold repair that
follows sees the new links, so its cells serve them.

Targets: no gate reaches a register over 300 um, the spread of ``clk`` in func and over every domain in shift at most
1.0 ns at the slow corner (``make clock-report``), at most 980 hold cells, and every target of releases 2.0 and 2.1.

3 Attempts
==========

Each attempt is a whole layout from release 2.1's placement (the RTL, synthesis, floorplan and placement are unchanged,
and their stages were taken from S12's build), at 7 threads, with ``make layout``. G4 ran beside G3 from a copy with one
setting changed. The release layout is G3, which whole sign-off run S13 rebuilt from a clean checkout of commit
a13c9fd. Setup is func and mbist at the slow corner and hold shift at the fast corner, on the flow's timer. "Tree" is
the tree stage's timing after its repair, "global" the route stage's after the global route and its repair,
"detailed" the first extraction after detailed routing, before any ECO round, and "final" the layout after the ECO.
Spread is ``make clock-report``'s in func at the slow corner, reach the largest of ``make clock-breakdown``.

The table gives setup and hold (ns, setup / hold), spread (ns), overflow (tracks), hold cells in the final layout and
the gates over 300 um with the largest reach.

=======  ==================================  ==============  ==============  ==============  =======  ========  =====  ==============
Attempt  Change against the attempt before   Tree            Global route    Final           Spread   Overflow  Hold   Gates over
                                                                                                                cells  300 um
=======  ==================================  ==============  ==============  ==============  =======  ========  =====  ==============
G1       Release 2.1 with gates copied in    +0.616 / +0.050 +0.720 / +0.096 +0.769 / +0.147 0.595    2,093     521    2, largest 329
         groups within 270 um from 300 um
         on, chains ordered by the tree
         (whole runs, nearest sibling first)
G2       Groups within 240 um                +0.088 / +0.059 +0.221 / +0.108 +0.614 / +0.154 0.739    3,540     917    2, largest
                                                                                                                       1,994
G3       Gates touched from 240 um on; each  -0.731 / +0.069 +0.334 / +0.086 +0.503 / +0.155 0.663    2,788     543    0, largest 255
         run keeps its end flops (R11);
         latest sibling first (R14)
G4       G3 with the nearest sibling first   -4.247 / +0.079 -3.450 / +0.089 stopped         -        2,460     -      -
G5       G3 with the tree builder held to    -               -               +0.696 / +0.153 -        2,172     789    0
         buffers (``cts_buffers``)
=======  ==================================  ==============  ==============  ==============  =======  ========  =====  ==============

G1 showed the plan at work: spread 0.595 ns and 521 hold cells against 0.960 ns and 1,965, and 32 chain-link cells
against 1,204. Two gates still reached over 300 um. ``clockgate$_53`` stood 299.9 um from a register after placement,
below the threshold of 300 um, and legalization took it to 302 um. ``clockgate$_82`` was moved to 329 um by the
stage's repair.

G2 narrowed the groups to 240 um and took 77 copies. Its tree landed wider (0.739 ns), the global route's overflow rose
to 3,540 tracks, and the ECO added 667 hold cells, 917 in all. ``clockgate$_53`` stayed at 301 um, since it was never
touched, and one gate that moved to its group (``clockgate$_446``, from x = 2,586 um to the median of its three
registers near x = 2,607 um) stood at x = 852 um in the tree stage's database, 1,994 um from its registers. The move
happened after the stage's own reach check, in a later step of the stage, and its cause was not found.

G3 took the review's findings R11, R13 and R14 (``doc/design_review.rst``, section 10): gates are touched from 240 um
on, each domain run keeps its first and last flip-flop, and the latest sibling branch comes first. Its tree stage's
repair ended at -0.731 ns on the estimate, which the route stage's repair took to +0.334 ns. It met every target.

G4 was G3 with the nearest sibling first (``scan_order_window`` 10 ns), to weigh R14 on its own. The tree stage's
setup repair lost 4.5 ns in one step that rebuilds logic on the ACS sum paths (from +0.536 to -3.890 ns) and did not
take it back, so the route stage stopped at its limit of -0.60 ns after the global route. The step belongs to the
repair, not to the order, and with the chain-link cells of G1 (32) and G3 (26) as the only comparison, R14 is taken
as a small gain.

G5 came after S13 had measured the release layout's power (part 4) and was run to test a cause that the breakdown
suggested, the inverters of the gated branches. Held to buffers, the builder took sizes 2 to 8 for the free flip-flops'
leaves (106 of size 2, 85 of size 4, 167 of size 8, 9 of size 16), setup rose to +0.696 ns and the hold cells to 789.
Its power, measured by ``signoff run --only power`` on its build after S13 had ended, is 25.18 mW, 1.03 mW below
the release layout's and still over 24.5 mW. Its spread was not measured. G2, built of buffers too, had measured
26.27 mW, so the inverters are not the whole cause: G5's smaller leaves on the free flip-flops are.

4 Release 2.2
=============

Release 2.2 is commit a13c9fd (the flow of b206df5 and f3d2435, and the clock picture's script). Whole sign-off run
S13 rebuilt its layout from a clean checkout, at 7 threads, and its final DEF (SHA-256 ``c6ded1a54881c600...``) is
G3's byte for byte. ``make hold-report`` on G3's build (run K2) gives the hold cells of the release layout:

======================================  =======  ===========  ===========  ==============
Class of the worst path through it      Cells    func, fast   shift, fast  Release 2.1
======================================  =======  ===========  ===========  ==============
Chain link (Q to the next SCD)          26       0            26           1,204
Functional path between registers       222      119          103          419
SRAM pin                                238      238          0            257
Port                                    55       6            49           66
Synchronizer input                      2        0            2            13
Clock gate enable                       0        0            0            6
All                                     543      363          180          1,965
======================================  =======  ===========  ===========  ==============

Fifteen links still take the 26 chain-link cells, each with a capture clock 0.15 to 0.32 ns later than its launch
clock. One of them crosses the boundary of the TDM domain in chain 6 (``u_tdm.tx_shift[3][6]`` to
``u_egress_fifo.storage[6][31]``), and the others step between branches that share their lowest cell two to nine levels
up, from the earliest leaf of one branch into the latest of the next, which taking the latest branch first does not
rule out. The SRAM pins are now the largest class. At the fast corner a macro's data, mask and address inputs need
0.38 to 0.39 ns of hold after ``A_CLK``, while the macro's clock leads the register that launches into it by only
about 0.14 ns there (0.9 ns at the slow corner), so a register's clock-to-output of 0.14 ns leaves about 0.1 ns to make
up. An excerpt of one such path (``u_h1_write_stage.request_out[80]`` to ``u_mem_h1.u_macro/A_DIN[16]``, func, fast,
layout G1):

.. code-block:: text

   1.093 ^ u_core.u_h1_write_stage.request_out[80]$_DFF_PN0_/CLK
   1.233 ^ u_core.u_h1_write_stage.request_out[80]$_DFF_PN0_/Q
   1.480 ^ hold16597/X (sg13g2_dlygate4sd3_1)
   1.532 ^ u_core.u_mem_h1.u_macro/A_DIN[16]
   0.958 ^ u_core.u_mem_h1.u_macro/A_CLK
   0.391   library hold time          1.320 data required time
   0.212   slack (MET)

The functional cells serve paths between registers of one region whose capture clock is the later, as before.

The table gives the figures of the two releases, release 2.1's from S12's build and release 2.2's from S13's. Setup
and hold by stage are on the flow's timer (section 3), the spread is ``make clock-report``'s and the reach ``make
clock-breakdown``'s.

=================================================  ===========================  ===========================
Figure                                             Release 2.1                  Release 2.2
=================================================  ===========================  ===========================
Register and wrapper read gates                    562 (37 moved)               644: 562 and 82 copies of 58
                                                                                gates (31 moved)
Gates reaching a register over 300 um              37, largest 1,993 um         0, largest 255 um
Spread, func: slow, typical, fast                  0.960, 0.706, 0.556 ns       0.663, 0.443, 0.348 ns
Spread, shift (every domain): slow, typical, fast  1.001, 0.752, 0.574 ns       0.663, 0.443, 0.348 ns
Spread by group, func, slow: free, register        0.767, 0.954, 0.772 ns       0.549, 0.638, 0.535 ns
gate, SRAM wrapper gate
Arrivals of ``clk``, func, slow corner             2.678 to 3.638 ns            2.366 to 3.029 ns
Tree cells of ``clk`` (builder), levels at most    1,651, 20                    1,929, 20
Tree cells in the final layout (all clocks)        1,655                        1,933
Hold cells in the final layout                     1,965                        543
Chains: flops, falling-edge groups of chain 6      918 to 919, 4                918 to 919, 2
Chain links on release 2.2's tree, place order    2,760, 1,634, 216,630 um     5,029, 220, 213,022 um
and tree order: sharing a leaf, over 3 levels      (place order)                (tree order)
apart, length
Setup, func and mbist: tree, global route,         +0.672, +0.487, +0.613,      -0.731, +0.334, +0.503,
detailed route, final                              +0.625 ns                    +0.503 ns
Setup, shift: global, detailed, final              +2.231, +1.958, +1.959 ns    +1.770, +1.657, +1.658 ns
Hold, every mode, fast corner: tree, global,       +0.058, +0.066, +0.057,      +0.069, +0.086, +0.070,
detailed, final                                    +0.153 ns                    +0.155 ns
Hold, every mode, slow corner: global, detailed,   +0.156, +0.075, +0.392 ns    +0.207, +0.149, +0.381 ns
final
Global-route overflow                              2,667 tracks                 2,788 tracks
Wire after detailed routing, before the ECO (um):  158,795; 660,760;            182,064; 669,999;
Metal1 to Metal5                                   1,534,421; 623,405;          1,527,674; 656,027;
                                                   1,248,027                    1,238,721
Wire, final (um): Metal1 to Metal5                 161,315; 662,909;            181,769; 672,032;
                                                   1,525,074; 633,949;          1,529,212; 657,164;
                                                   1,262,512                    1,239,009
Wire, final, total                                 4,245,759 um                 4,279,186 um
=================================================  ===========================  ===========================

The wire of both releases is ``scripts/wire_layers.py`` on the route stage's and the final DEF of each build. The tree
stage's setup of release 2.2 stood at -0.731 ns on the estimate after its repair, where release 2.1's stood at +0.672
ns, and the route stage's repair made it up. Setup after the ECO is 0.12 ns below release 2.1's and within the target.

The power and the sign-off figures, from S12 and S13. The power of attempts G1 and G2 was measured by ``signoff run
--only power`` on their builds: 26.41 and 26.27 mW.

================================================  =============================  =============================
Figure                                            Release 2.1                    Release 2.2                  
================================================  =============================  =============================
Power at the workload                             23.99 mW                       26.21 mW
Clock group                                       10.338 mW                      12.427 mW
Sequential group                                  10.514 mW                      10.651 mW
Combinational group                               1.895 mW                       1.893 mW
Macro and pad groups                              0.884, 0.358 mW                0.884, 0.358 mW
Setup, every mode, slow corner                    +0.624 ns                      +0.502 ns
Setup, shift, slow corner                         +1.955 ns                      +1.501 ns
Hold, every mode, fast corner                     +0.153 ns                      +0.155 ns
Hold, every mode, slow corner                     +0.392 ns                      +0.380 ns
Static IR drop, VDD                               0.14% (1.69 mV)                0.15% (1.79 mV)
Wire (um): Metal1 to Metal5, final                161,315; 662,909; 1,525,074;   181,769; 672,032; 1,529,212;
                                                  633,949; 1,262,512             657,164; 1,239,009
Wire, total                                       4,245,759 um                   4,279,186 um
Logic cells (sign-off's count)                    27,428                         27,428
Placed cells (sign-off's count)                   42,407                         41,327
Cell area (sign-off)                              764,245 um2                    752,671 um2
Coverage, lines and branches                      99.6%, 99.4%                   99.6%, 99.4%
Bench runs, RTL                                   43 s                           46 s
================================================  =============================  =============================

Power rose by 2.22 mW, 2.09 mW of it in the clock group. The trunk's wire is unchanged (137.5 mm against 138.5 mm
on the nets of the tree cells above the gates) and the gated branches' wire fell from 137.7 to 75.2 mm, where the
clock toggles only with its enable. These lengths and the leaf figures below come from one-off readings of the final
DEF, netlist and sign-off's ``power/instances.tsv`` of S12 and S13, which are not project scripts. Sign-off's power by instance shows the change at
the leaves of the free flip-flops, which toggle every cycle: release 2.1 drove 2,195 of them from 305 leaves of size 2
(1.76 mW), release 2.2 drives 1,857 from 257 leaves of sizes 8 and 16 (3.07 mW), and the buffers above those leaves
drive their larger inputs. The tree builder chose the sizes: a copy of the tree stage with the cell counts printed
before and after its repair (G3's stage run again, not committed) showed the repair resizing no tree cell. The plan did not foresee it, and the builder's
sizing of the leaves was not brought back within this release.

The timed MBIST run of N9 passed on the final netlist, but ``mbist_fault`` stopped at once: the bench's read gate probe
registered each copy of a wrapper's read gate as a further probe of its macro ("macro T0 has 5 read clock gate
probes, expected 1"). Commit 73810f8 leaves the copies out of the count and checks in every cycle that a copy's
enable equals its gate's, and ``mbist_fault`` then passed on S13's build with the slow-corner SDF (run N10, 893 s).

5 Targets
=========

The table holds release 2.2 to the targets of this work and of releases 2.0 and 2.1. Figures marked S13 are sign-off's,
the others those of the scripts named in parts 3 and 4 on S13's build or on G3's, which has the same final DEF.

======================================  ======================  ==========================================  ==========
Target                                  Limit                   Release 2.2                                 State
======================================  ======================  ==========================================  ==========
Gates reaching a register over 300 um   none, or each named     none, largest 255 um (``make               met
                                        with its cause          clock-breakdown``)
Spread over every domain, shift, slow   at most 1.0 ns (review  0.663 ns (``make clock-report``)            met
corner                                  finding R4)
Spread of ``clk`` at its registers,     at most 1.0 ns          0.663 ns (``make clock-report``)            met
func, slow corner
Hold cells in the final layout          at most 980             543 (``make hold-report``, K2)              met
Setup, func and mbist, slow corner      at least +0.40 ns       +0.502 ns (S13), +0.503 ns on the flow's    met
                                                                timer
Hold, every mode, fast corner           at least +0.10 ns       +0.155 ns (S13)                              met
Power at the workload                   at most 24.5 mW, and    26.21 mW (S13)                             missed
                                        the goal of 33.2 mW
Global-route overflow                   recorded against        2,788 tracks (release 2.1: 2,667)           recorded
                                        release 2.1's 2,667
CI                                      within 20 minutes       1,167 s (CI-6); 1,210 s in CI-5             met in CI-6
======================================  ======================  ==========================================  ==========

The chains are checked on the final netlist by ``make check-scan`` in S13 and in N9, and their file handed to test
(H8) gives each chain's groups and shift cycles. The check of the copies' reach is a figure of ``make
clock-breakdown``, which names every gate over 300 um, and not a failing check. In G2 one moved gate ended 1.7 mm from
its registers after the tree stage's own reach check, by a later step of that stage whose cause was not found, so only
that measurement on the final layout would catch a repeat.

Checks written for this work were seen to fail on bad input: ``scripts/hold_table.py`` stopped on the tables of a
report still being written ("cells appear in [6, 7, 8, 9] tables of 9") and on a table with no cells, and the order
script stopped on a chain whose scan loads it traced through a functional output pad ("chain 3 has 2 scan loads"),
before its tracer was held to the ``scan_out`` pads.

CI took 1,210 s on a clean clone with an empty ``HOME`` (CI run CI-5, commit 8f3f072, at a load average of 7 to 18
beside the layouts of this work), against 2,110 s before. The coverage and mutant run sets it: its four testbench
compiles, each on one core, take 12 to 15.5 minutes before the first mutant runs.
