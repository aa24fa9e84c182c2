..
   ============================================================================
   floorplan_1_1.rst
   Layout runs of row plan 1.1 against release 1.0
   ============================================================================

===========================
Layout Runs of Row Plan 1.1
===========================

1 Runs
======

Each run is ``make route`` or ``make layout`` with ``FLOORPLAN_PLAN=1.1`` on the synthesized netlist of run S4 (the
RTL of commit 1f46faf, unchanged since), from the floorplan on, each from a copy of the flow as it stood when the run
started; in ``runs/runs.csv`` a commit followed by + marks a run on that commit with the change of its row, which was
not committed as tried. Row plan 1.1 and the reasons for each of its changes are given in the specification, section 9.3. Placement
and GR figures are the flow's own at the end of the placement and route stages, on global routes; DR is the worst
setup of the extraction of the detailed route, read at the start of the ECO; final is the final report. Overflow is
counted at plan 1.1's layer adjustments (Metal2 0.60, Metal3 0.15, Metal4 0.15, Metal5 0.10, with the gaps at 0.15 on
Metal2 and Metal3). Setup is the worst of the nine scenes, which is func or mbist at the slow corner every time.

=====  ==========================================  ==============  ==============  ========  ========  ==============
Run    Change against the run before               Place overflow  GR overflow     GR (ns)   DR (ns)   Final, hold
=====  ==========================================  ==============  ==============  ========  ========  ==============
S4     release 1.0 (plan 1.0, its adjustments)     32,465          33,353          -0.109    -0.674    +0.053, +0.102
S4'    S4's clock-tree database, global route at   not run         7,746           not read  n/a       n/a
       plan 1.1's adjustments
P1     H1 pins south, M0 east, two-row strips,     2,457           stopped         n/a       n/a       n/a
       SRAM Metal5 pairs at 30.24 um, derived
       adjustments, channel shares 0.38, 0.28
P2     P1, whole strips kept free of logic         3,107           stopped         n/a       n/a       n/a
P3     four-row strips kept free                   6,777           8,228           -0.811    stopped   n/a
P3n    four-row strips open to logic               4,896           5,701           -0.646    stopped   n/a
P4     three-row strips, the groups' sites kept    1,375           2,108           +0.641    +0.322    +0.165, +0.071
P5     P4, no cells within 15 um of a gap mouth    4,242           failed          n/a       n/a       n/a
P6     P4, whole strips kept free of logic         9,289           8,939           +0.574    +0.231    not run
P7     P4, north and south strips kept free, hold  9,804           10,375          -1.686    stopped   n/a
       margin 0.12 ns from the tree on, SRAM
       taps taken back if worse
P8a    P4, tree cells without a load removed, ECO  not read        2,780           +0.397    +0.014    stopped
       hold margin 0.12 ns, taps taken back if
       worse (7 threads)
P8b    P8a, channel rows E 23, V 22                not read        2,818           +0.203    -0.319    stopped
P9a    P8a, row 3's open column no routing gap,    1,375           1,922           +0.537    +0.540    +0.518, +0.154
       8 threads
P9b    P9a, channel rows E 23, V 22 (6 threads)    not read        2,799           +0.213    -0.388    stopped
=====  ==========================================  ==============  ==============  ========  ========  ==============

S4' is a global route, in a session of the layout tool, of release 1.0's clock-tree database (that of run S3, which
S4 reproduced) at plan 1.1's adjustments with the gaps at 0.15, without the spare groups and decaps that the route
stage adds. P1 and P2 stopped at the route stage's spare check, with a core point 262 and 273 um from the nearest group: two-row
strips lost their rows east of the west strip to the macros' halo when the rows were cut, so the groups were pushed
into the channels. P3, P3n and P7 stopped at the route stage's limit of -0.6 ns on global routes. P5 failed the
placement check after the decaps were inserted (``DPL-0033``, 238 cells off their rows at the blocked mouths). P8a and
P8b were stopped during the ECO, after the figures in the table, to free the machine for run P9, and P9b likewise for
the sign-off run. The ECO of P8a and P9a took back every move of the SRAM clock taps, which would have taken setup
from +0.014 to -0.260 ns (P8a) and from +0.540 to +0.014 ns (P9a). P9a's settings became row plan 1.1.

2 Wires between channels
========================

``scripts/channel_wires.py`` counts the signal nets whose vertical wires cross the middle of each macro row, on the
routed DEF before the ECO. Nets within one unit are those that placement spread over two channels; nets between units
are those that the assignment of units to channels creates (specification 9.3).

=====  ===============================  ===============================
Row    S4: all (within, between)        P4: all (within, between)
=====  ===============================  ===============================
1      549 (324, 225)                   381 (281, 100)
2      709 (362, 347)                   436 (185, 251)
4      510 (305, 205)                   544 (350, 194)
5      509 (287, 222)                   393 (238, 155)
=====  ===============================  ===============================

Nets with pins in two channels fell from 574 to 276 between channel E and band M, and from 396 and 368 to 305 and 303
between the two outer channels and the strips behind their macro rows. Over the macros, the SRAM grid took 200 of 455
Metal5 tracks in S4 and 96 in P4.

3 Where the overflow and the detours are
========================================

In P4 the overflow left lies in channel V's east column (715 tracks, mostly horizontal), in row 4's first gap (563,
vertical, the wires between band M and channel V), in band M's west column (307, horizontal) and at the west edge of
row 3's open column (335, vertical). Row 3's open column counted as a routing gap there, with Metal2 and Metal3 at 0.15
although it holds cells; from run P9 on only spaces narrower than a macro count as gaps.

Detailed routing lost 0.32 ns against the global route in P4. The same netlist, timed once on its global routes and
once on the extraction of its detailed routes, showed where (endpoints at the slow corner of func):

===================================================  ========  ========  ========
Endpoint                                             GR (ns)   DR (ns)   Lost
===================================================  ========  ========  ========
``u_est.g_lane[0].u_lane.u_multiplier.high_part``    +1.346    +0.322    1.024
``u_regs.execute_status[0]``                         +1.566    +0.688    0.878
``u_regs.register_data[27]``                         +1.562    +0.837    0.725
``u_bmu.square_operand_q[1]``                        +1.155    +0.499    0.656
``u_acs.sum_q[1][15]``                               +1.220    +0.814    0.406
===================================================  ========  ========  ========

On the worst of them, a ``nand2b_1`` in lane 0's multiplier, in channel E under H0, drove 184 fF over 946 um of wire:
one of its two loads, a cell of the same multiplier, stood in the north strip 219 um straight north, behind H0, and
is reached only round row 1 through a gap. The placer weighs that load as 219 um away, through the macro. Whole strips kept free of such logic (runs P2, P3, P6, P7) raised the channels' fill
and the global route's overflow instead, and P6, with every strip kept free, lost 0.47 ns in detailed routing against
P4's 0.32 ns.

4 Checks of the new plan
========================

The floorplan check holds each macro to its row, column and pin side from the settings' plan, and each column to one
x in every row. With ``FLOORPLAN_PLAN=1.1`` it failed on the plan-1.0 layout of run L7 (2 of 141: H1's pin edge and
M0's column) and passed on P4's placement; with the default plan it passed on L7's.

5 Result against the targets
============================

Run P9a is the first whose global route knew row 3's open column as cell rows rather than a gap: its detailed route
ended at +0.540 ns against +0.537 ns on global routes, and its ECO kept every SRAM clock tap and repaired hold to
+0.154 ns. P9b, the same flow with one channel row moved from E to V, lost 0.60 ns in detailed routing. The runs
differ by more from one placement to the next than by most changes between them (P4 and P8a differ by ten removed
tree buffers and the thread count, and their detailed routes end 0.31 ns apart), so no single change is shown to help
by these runs alone.

No run reached a global route without overflow. P9a's 1,922 tracks (against 7,746 for release 1.0's placement at the
same adjustments) lie in channel V's east column (650, mostly horizontal, where S2 and S5 face each other and the
survivor words run to the traceback), in row 4's first gap (472, vertical, the wires between band M and channel V)
and in band M's west column (318, horizontal, in front of M1). Detailed routing ended with no violation.

The table sets release 1.0 beside plan 1.1. Run S5 (``runs/signoff_third.rst``) rebuilt P9a's layout from a clean
checkout, so the sign-off figures of plan 1.1 are S5's; the flow's figures are P9a's.

========================================  ==================  ==================
Figure                                    Release 1.0 (S4)    Plan 1.1 (P9a, S5)
========================================  ==================  ==================
GR overflow, plan 1.1's adjustments       7,746 tracks        1,922 tracks
GR overflow, each plan's own adjustments  33,353 tracks       1,922 tracks
Setup on global routes                    -0.109 ns           +0.537 ns
Setup after detailed routing              -0.674 ns           +0.540 ns
Setup, final (sign-off)                   +0.053 ns           +0.519 ns
Hold, final (sign-off)                    +0.102 ns           +0.154 ns
Wire on Metal1                            217,537 um          91,732 um
Wire on Metal2                            767,773 um          628,683 um
Wire on Metal3                            1,642,427 um        1,424,754 um
Wire on Metal4                            809,322 um          677,151 um
Wire on Metal5                            1,634,437 um        1,278,131 um
Wire, total                               5,071,497 um        4,100,451 um
Power at the workload                     38.1 mW             39.0 mW
Static IR drop, VDD and VSS               0.23%, 0.15%        0.22%, 0.16%
========================================  ==================  ==================

6 Cells without a load
======================

The eleven clock leaf buffers without a load in release 1.0's final layout were all already in S4's clock-tree
database: the tree stage moved each SRAM clock gate to a tap higher up the tree and left the leaf that had fed it.
``flow/loads.tcl`` counts the standard cells, spare cells aside, of which no output drives a load, and removes such
combinational cells after the repairs of the tree, route and ECO stages, up the chain until none is left; each stage
prints the count, and ``make check-physical`` fails on any. It failed on S4's final DEF and passed on S5's:

.. code-block:: text

   physical: loads        FAIL  11 standard cells without a load outside the spare groups, such as clkbuf_leaf_153__00954_

In P9a (and S5) the tree stage removed ten such leaves and no later stage found one. On release 1.0's plan the same
removal changed every later stage's result; that was not followed further, since plan 1.1 replaces it.

7 Congestion pictures
=====================

The pictures show the global route's congestion before detailed routing, brighter where fewer tracks are free: first
release 1.0's layout (run S4, at its own adjustments), then plan 1.1's (run S5, the layout of P9a). In plan 1.1 the
centre of channel E is no longer the hot spot, and what remains lies at the west edge of row 3's open centre, in row
4's first gap and in channel V's east column.

.. image:: ../doc/images/release_1.0/route_congestion.png

.. image:: ../doc/images/release_1.1/route_congestion.png
