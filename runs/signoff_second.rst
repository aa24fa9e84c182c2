..
   ============================================================================
   signoff_second.rst
   Whole sign-off runs S2 and S3 from clean checkouts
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

Both failures are one net, from a repair buffer to M0's data input 7, in every mode at the slow corner. The third
ECO round rerouted it longer, and the ECO keeps the best of its rounds by timing alone, although the flow's final
report shows the slew (0.68 ns against 0.60 ns). The fix is to weigh the limits in the choice of the round, or to end
with a round that repairs the limits alone. Neither was made before this record, and the item stands in
``signoff/pending``.

The other figures of run S3: setup +0.042 ns and hold +0.102 ns in the worst mode and corner, power 38.1 mW at the
workload, static IR drop 0.23%, mutants 27 of 30 (18 of 20 in control), coverage 99.6% of lines and 99.4% of
branches, DRC, LVS and antennas clean. The own checks of ``make signoff`` on the final netlist and layout:
``check-scan`` passed (6,430 flip-flops in 7 chains of 918 to 919, heads and tails on the rising edge) and
``check-reset-netlist`` passed (``tdm_tx``, ``ring_sdo`` and ``alarm`` known for three frames after reset);
``check-physical`` passed (starting utilization within one point of 56%, decaps at least 5%, spare groups within
200 um). runs/signoff.csv holds the figures that run S3 recorded. The run took
84 minutes.
