..
   ============================================================================
   signoff_second.rst
   Whole sign-off runs S2 to S4 from clean checkouts
   ============================================================================

=====================
Whole Sign-Off Runs
=====================

1 Run S2
========

``make signoff`` ran on a clean checkout of commit 273a855: synthesis, the layout to the filled, seal-ringed GDS,
``signoff run signoff/pcmrx.toml --record`` and the own checks. The layout was the same as layout run L6 (the final
DEF had the same SHA-256). It took 72 minutes on 15 cores, with CI and a timed gate-level run beside it.

The verdict was ``SIGNOFF FAIL`` with 28 checks passed, and one failed:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 6.9293e+06 (at most 6.9158e+06)
   SIGNOFF FAIL pcmrx (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

The cell area had grown by changes C2 and C3 of the specification (9.2) to 569,460 um2, and the floorplan derived the
core from it again: 353 rows instead of the 352 of RTL freeze, so the die was 3367 x 2058 um against the 3367 x 2054 um
that the specification fixed at freeze. The floorplan now keeps the frozen rows (commit 0709def), and the utilization
takes the change.

Every other check passed, among them the ones that failed in run S1. The table compares the two runs.

============================  =====================================  =====================================
Figure                        Run S1 (layout C, commit 424bf31)      Run S2 (layout L6, commit 273a855)
============================  =====================================  =====================================
Setup, worst mode and corner  -0.369 ns                              +0.208 ns (func and mbist, slow)
Hold, worst mode and corner   -0.041 ns                              +0.101 ns (fast)
Electrical                    3 pins over 300 fF                     28 of 28 items
Port budgets (sdc)            failed                                 31 of 31 items
Crossings                     failed                                 14 of 14 items
Mutants                       24 of 30                               27 of 30, 18 of 20 in control
Coverage                      99.5% lines, 99.2% branches            99.6% lines, 99.4% branches
Power at the workload         36.5 mW                                39.5 mW
Static IR drop                0.18%                                  0.23% (2.8 mV)
Wire on TopMetal1 and 2       port nets counted                      0 um
Die                           3367 x 2054 um                         3367 x 2058 um (goal failed)
============================  =====================================  =====================================

The own checks on the final netlist and layout: ``check-physical`` passed (utilization 55.55% of the larger core,
decaps 5.5%, 60 spare groups, farthest point 177 um). The scan shift and reset checks did not run, because the
``make signoff`` target of that commit named them by targets that did not exist; it was corrected in commit fbb8213.
Both passed on the same netlist by hand: ``check-scan`` (6,430 flip-flops in 7 chains of 918 to 919, heads and tails on
the rising edge, 4,733 cycles at 40 ns) and ``check-reset-netlist`` (``tdm_tx``, ``ring_sdo`` and ``alarm`` known for
three frames after reset).

2 Run S3
========

``make signoff`` ran on a clean checkout of commit d03e90e, with the outline of RTL freeze (352 rows, 3367 x 2054 um,
56.10% starting utilization). The ECO kept its third round, at +0.041 ns setup and +0.102 ns hold on the flow's
reading. The verdict was ``SIGNOFF FAIL`` with 28 checks passed (the die area goal among them, at 6,915,818 um2), and
electrical failed:

.. code-block:: text

   FAIL  electrical   22 of 28 items passed, 932 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_mem_m0.u_macro/A_DIN[7] 0.6759 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap38803/X 325.3 fF (at most 300)
   PASS  slack        60 of 60 items passed, 953 s

Both failures are at the slow corner of every mode, on two nets that the ECO left: a repair buffer with a long
wire, and the net into M0's data input 7, whose slew comes from its driver's slow input (``runs/layout_closure.rst``,
section 6). The ECO kept its best round by timing alone, although the flow's final report shows both pins. The item
stood in ``signoff/pending`` until run S4.

The other figures of run S3: setup +0.042 ns and hold +0.102 ns in the worst mode and corner, power 38.1 mW at the
workload, static IR drop 0.23%, mutants 27 of 30 (18 of 20 in control), coverage 99.6% of lines and 99.4% of
branches, DRC, LVS and antennas clean. The own checks of ``make signoff`` on the final netlist and layout:
``check-scan`` passed (6,430 flip-flops in 7 chains of 918 to 919, heads and tails on the rising edge) and
``check-reset-netlist`` passed (``tdm_tx``, ``ring_sdo`` and ``alarm`` known for three frames after reset);
``check-physical`` passed (starting utilization within one point of 56%, decaps at least 5%, spare groups within
200 um). runs/signoff.csv holds the figures that run S3 recorded. The run took
84 minutes.

3 Run S4
========

``make signoff`` ran on a clean checkout of commit 1f46faf: the flow of run S3 with the limits round after the ECO
(``runs/layout_closure.rst``, section 6) and an empty pending list. The ECO kept its fourth round, the limits round on
the third, at +0.053 ns setup, +0.102 ns hold and no limit violator on the flow's reading. The final DEF and netlist
have the same SHA-256 as those of layout run L7. The run took 85 minutes on 15 cores, with a timed gate-level run
beside it for its first half.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 1076 s
   PASS  slack        60 of 60 items passed, 1106 s
   PASS  mutants      2 of 2 items passed, 2523 s
   PASS  drc          3 of 3 items passed, 2648 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS pcmrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check-scan: PASS, 6430 flops in 7 chains of 918 to 919, heads and tails on the rising edge, 4733 cycles at 40 ns
   check-reset: PASS netlist, tdm_tx, ring_sdo and alarm known for 3 frames after reset (375000 ns)
   physical: utilization  PASS  56.07%: 569209 um2 of synthesized cells over 1015154 um2 of rows, target 56% within 1 point
   physical: decap        PASS  5.50%: 6203 cells, 55094 um2 of 1001810 um2 of rows, at least 5%
   physical: spare_reach  PASS  farthest core point 179 um from a group, at (2218, 1278), of 13896 points on a 10 um grid

The table gives the figures of S4 beside those of S3.

============================  =====================================  =====================================
Figure                        Run S3 (commit d03e90e)                Run S4 (commit 1f46faf)
============================  =====================================  =====================================
Verdict                       SIGNOFF FAIL, 28 passed                SIGNOFF PASS, 29 passed
Setup, worst mode and corner  +0.042 ns                              +0.053 ns (func and mbist, slow)
Hold, worst mode and corner   +0.102 ns                              +0.102 ns (fast)
Electrical                    22 of 28 items                         28 of 28 items
Mutants                       27 of 30, 18 of 20 in control          27 of 30, 18 of 20 in control
Coverage                      99.6% lines, 99.4% branches            99.6% lines, 99.4% branches
Power at the workload         38.1 mW                                38.1 mW
Static IR drop                0.23%                                  0.23% (2.7 mV)
Wire on TopMetal1 and 2       0 um                                   0 um
Die                           3367 x 2054 um                         3367 x 2054 um
============================  =====================================  =====================================

runs/signoff.csv holds the figures that S4 recorded. Two notes of the run bear on a release: the main bench's eleven
runs took 58 s in all, above the 40 s that sign-off asks for, and line coverage by the main bench alone was 99.5%.


4 Release run on S4
===================

``signoff run signoff/pcmrx.toml --release`` ran on the build of S4, in its clean checkout of commit 1f46faf, after
the hand-off views were written. It took 83 minutes, beside CI and a mutant run for part of it. Every check passed
but the mutants, which a release counts on the main bench alone:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 4974 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL pcmrx (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The survivors are those of run M5 in ``runs/mutants_tests.rst``, where each is traced to the ports, and the release
note (``doc/release_1.0.rst``) states the verdict.
