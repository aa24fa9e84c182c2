..
   ============================================================================
   signoff_third.rst
   Whole sign-off runs of row plan 1.1
   ============================================================================

=============================
Sign-off Runs of Row Plan 1.1
=============================

1 Run S5
========

``make signoff`` ran on a clean checkout of commit 6108487, on which row plan 1.1 (specification, section 9.3) is the
only plan, with an empty pending list. Synthesis gave the netlist of S4, and the layout's final DEF has the same
SHA-256 as that of layout run P9a (``runs/floorplan_1_1.rst``). The ECO kept its second round, at +0.518 ns setup and
+0.154 ns hold on the flow's reading. The run took 65 minutes on 15 cores, with CI beside it. Every check passed but
one: the density rules of the DRC, on Metal5.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2604 s
           fail rule/M5Fil.h: 10 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 800.00) in pcmrx_chip, (1600.00, 1200.00) in pcmrx_chip, ...
   SIGNOFF FAIL pcmrx (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

Row plan 1.1 halved the SRAM grid's Metal5 stripes, and the GDS fill kept every metal layer out of the SRAMs'
outlines, so the windows over the macro rows lost half their Metal5. A window count of Metal5 and its fill on S5's GDS
(800 um windows at 400 um steps) found the same 10 windows under 25%, the lowest at 19.4%. The SRAMs' GDS holds no
Metal5, so the fill now puts Metal5 fill over them (commit deab49a): on S5's sealed GDS the lowest window rose to
31.8% and the die's Metal5 density from 41.3% to 49.1%, below its maximum of 60%. The layout itself is unchanged.

The own checks passed:

.. code-block:: text

   check-scan: PASS, 6430 flops in 7 chains of 918 to 919, heads and tails on the rising edge, 4733 cycles at 40 ns
   check-reset: PASS netlist, tdm_tx, ring_sdo and alarm known for 3 frames after reset (375000 ns)
   physical: utilization  PASS  56.07%: 569209 um2 of synthesized cells over 1015154 um2 of rows, target 56% within 1 point
   physical: decap        PASS  5.50%: 6244 cells, 55517 um2 of 1009532 um2 of rows, at least 5%
   physical: spares       PASS  960 cells in 60 groups, 2.03% of 47206 instances, inputs tied
   physical: spare_reach  PASS  farthest core point 177 um from a group, at (368, 1288), of 14364 points on a 10 um grid, at most 200
   physical: loads        PASS  0 standard cells without a load outside the spare groups

The table gives the figures of S5 beside those of release 1.0's run S4.

============================  =====================================  =====================================
Figure                        Run S4 (commit 1f46faf)                Run S5 (commit 6108487)
============================  =====================================  =====================================
Verdict                       SIGNOFF PASS, 29 passed                SIGNOFF FAIL, 28 passed (drc)
Setup, worst mode and corner  +0.053 ns (func and mbist, slow)       +0.519 ns (func and mbist, slow)
Hold, worst mode and corner   +0.102 ns (fast)                       +0.154 ns (fast)
Electrical                    28 of 28 items                         28 of 28 items
Power at the workload         38.1 mW                                39.0 mW
Static IR drop                0.23% on VDD, 0.15% on VSS             0.22% on VDD (2.65 mV), 0.16% on VSS
Wire length                   5.07 m (Metal1 to Metal5)              4.10 m
Wire on TopMetal1 and 2       0 um                                   0 um
Cells without a load          11                                     0
Mutants                       27 of 30, 18 of 20 in control          27 of 30, 18 of 20 in control
Coverage                      99.6% lines, 99.4% branches            99.6% lines, 99.4% branches
Die                           3367 x 2054 um                         3367 x 2054 um
============================  =====================================  =====================================

2 Run S6
========

``make signoff`` ran on a clean checkout of commit deab49a, whose only change against S5 is the Metal5 fill over the
SRAMs, with an empty pending list. The final DEF and netlist have the same SHA-256 as those of S5. The run took 59
minutes on 15 cores, with timed gate-level runs beside it for its first half. It signed off release 1.1:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 766 s
   PASS  slack        60 of 60 items passed, 804 s
   PASS  drc          3 of 3 items passed, 2348 s
   PASS  mutants      2 of 2 items passed, 2422 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS pcmrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check-scan: PASS, 6430 flops in 7 chains of 918 to 919, heads and tails on the rising edge, 4733 cycles at 40 ns
   check-reset: PASS netlist, tdm_tx, ring_sdo and alarm known for 3 frames after reset (375000 ns)
   physical: spare_reach  PASS  farthest core point 177 um from a group, at (368, 1288), of 14364 points on a 10 um grid, at most 200
   physical: loads        PASS  0 standard cells without a load outside the spare groups
   check-physical: PASS (build/pnr/final.def)

Every figure of S5's table stands for S6 too, with 0 DRC violations and the verdict ``SIGNOFF PASS`` with 29 checks
passed. runs/signoff.csv holds the figures that S6 recorded. The main bench's eleven runs took 38.0 s in S6 and 50.0 s
in S5: the figure follows the load of the machine.
