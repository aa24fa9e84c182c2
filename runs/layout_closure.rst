..
   ============================================================================
   layout_closure.rst
   Layout runs of timing closure and their global routes
   ============================================================================

=========================
Layout Runs of Closure
=========================

1 Runs
======

Each run is ``make layout`` on the netlist named in the table, from the floorplan on, with the flow of the named commit
and the changes listed. Figures are the flow's own, which agree with sign-off's within 8 ps in every scene once the
flow times every mode at every corner (``runs/timing_correlation.rst``). Setup is the worst of the nine scenes (the
slow corner of func or mbist every time), hold the worst of the nine. GR is the end of the route stage, on global
routes. DR is the start of the ECO stage, on the extraction of the detailed route. Final is the final report.

The netlist of commit 45c52aa (Gray-mapped trellis) was used up to run E, that of commit ea982e0 (registered
response of the register bank, change C2 of the specification) in runs L4 to K2, and that of commit 9f56fb6 (a reset
stage for each datapath unit, change C3) in run L6.

=====  =========================================  ========  ========  ========  ========  ==========  ===========
Run    Change against the run before              CTS (ns)  GR (ns)   DR (ns)   Final     Hold final  GR overflow
=====  =========================================  ========  ========  ========  ========  ==========  ===========
L1     nine scenes, corner parasitics             +0.098    -1.731    stopped   stopped   n/a         n/a
A      placement with its timing and routability  +0.029    -0.647    stopped   stopped   n/a         24,084
       aims (``-skip_io`` dropped)
B      A, layer adjustments 0.50 and 0.35 on      +0.446    -1.503    stopped   stopped   n/a         28,701
       Metal2 and Metal3 for placement and route
A2     A, the layout tool's aim off, repair at    +0.434    +0.230    -1.130    -0.553    +0.137      22,399
       global route between incremental routes
C      A2, route adjustments 0.50 and 0.30 alone  +0.434    -1.219    stopped   stopped   n/a         17,517
L3     A2, setup margin 0.4 ns at the tree and    +0.433    -0.155    -0.573    not run   n/a         not read
       global route, pin swaps and remapping
D      L3, gaps of 75 um (east column at the      +0.471    -1.672    stopped   stopped   n/a         27,285
       core edge), hold margin 0.1 ns
E      D, hold margin 0.05 ns                     +0.471    -0.503    -0.445    -0.398    +0.021      31,253
L4     E on the netlist of commit ea982e0         +0.324    -0.143    -1.033    -0.215    +0.052      not read
L5     L4, three ECO rounds, the best kept        as L4     as L4     as L4     -0.156    +0.080      as L4
J      L5, signal routing on Metal2 to Metal5     +0.324    failed    stopped   stopped   n/a         38,423
K2     L5, wires cut at 500 um by the repairs,    not read  failed    stopped   stopped   n/a         55,506
       nets of ports under case analysis too
L6     L5 on the netlist of commit 9f56fb6,       +0.485    +0.079    -0.908    +0.207    +0.101      31,812
       nets of ports under case analysis too
L7     L6 on the frozen outline (layout of run    -0.691    -0.109    -0.674    +0.053    +0.102      33,353
       S3), a limits round after the ECO
=====  =========================================  ========  ========  ========  ========  ==========  ===========

In run J the global route failed, and the router named the place: 1,133 nets must cross the edge of the centre of
channel E, between H0 and H1, where it counted 697 tracks without Metal1. In run K2 the repeaters of the cut wires
raised the demand from 19% to 23% of the tracks and the global route failed. Neither change was kept.

Runs that stopped ended at the route stage's limit of -0.6 ns on global routes, before detailed routing. Every run
that was detail-routed ended with no router violation.

2 Sign-off on run A2
====================

``signoff run --only slack,electrical,sdc,crossings,clocks`` on run A2 read the same setup and hold as the flow
(-0.553 ns and +0.137 ns), with every hold check of every mode and corner met, and passed the port budgets (sdc, 31 of
32, the one failure being the stale pending row), the crossings and the clock checks. Electrical failed on 10 pins
over the slew limit and one over the capacitance limit (405.7 fF), all on one net that runs from band M through the
west gap into channel E, routed with a long detour:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 10 pins over; worst fanout13071/A 3.806 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _54531_/Y 405.7 fF (at most 300)
   fail setup/func/slow_1p08V_125C: -0.55258 ns (at least 0), u_core.u_regs.wait_count[0]$_DFFE_PN0P_/Q to
        u_core.u_regs.response_data[23]$_DFF_PN0_/D; 12 of 15593 endpoints miss, by 2.08 ns in all

3 Where time goes
=================

The failing paths of run A2 after the ECO, broken down by the layout tool (times in ps, distances in um):

===============================  ======  =====  =====  ====  ========  ======  ======
End                              Slack   Logic  Wire   Skew  Distance  Length  Detour
===============================  ======  =====  =====  ====  ========  ======  ======
``u_regs.response_data``         -553    3117   4306   -94   423       1229    2.9
SRAM M1 ``A_ADDR`` from packer   -334    1013   5037   -1127 1046      2314    2.2
``u_egress.fifo_data``           -240    2510   1923   -411  612       2106    3.4
``u_est`` lane ``code``          -179    2275   4632   -419  1082      1220    1.1
``u_sched.enable_taken``         -130    1935   2056   -183  836       2447    2.9
===============================  ======  =====  =====  ====  ========  ======  ======

Wire time is most of every miss, and most of it is detour (route length two to three times the distance) on nets
between channel E and band M. The routed repair of the ECO stage could only resize cells on routed nets (it resized 4
to 18 cells a round), so the margin has to be made before detailed routing.

4 Global route overflow
=======================

The overflow is counted against the layers' adjusted capacity, and every overflowing gcell edge still had free
tracks. In run A2, 66% of it was horizontal in the channels (7,820 tracks in channel E, 6,126 in band M, 5,848 in
channel V) and 31% vertical in the two routing gaps (5,463 and 4,253). Each channel faces the pin edges of up to six
macros with 351 pins each on Metal2. At the middle of row 2, each 60 um gap carried 246 and 228 vertical wires on
Metal2 and Metal4, against 125 tracks a layer, and 425 of the 474 wires connected channel E with band M: the BMU's
write requests to the H1 write stage, H1 read data to the register bank, the estimator's error to the BMU, the
scheduler's tokens, and the MBIST ports of the six northern macros.

The worst place is the centre of channel E, where H0 (pins south) and H1 (pins north) face each other across 111 um
with 702 pins, and the history read data of both go to the estimator lanes under T0 and T1 at either end of the
channel. With Metal1 left out of signal routing (run J) the router reported that 1,133 nets must leave that area
across 697 tracks.

Four changes were tried against the overflow: placement with its routability aim (run A, no change), lower layer
adjustments (runs B and C; C cut the overflow to 17,517 tracks but lost timing), wider gaps (runs D and E: the gap
overflow fell from 9,716 to 5,568 tracks, but more wires turned into channel E and the total did not fall), and
repeaters on every wire over 500 um (run K2, which raised the demand and failed). None removed it, and detailed
routing starts from a global route with overflow. Removing it needs the floorplan to stop H0 and H1 from facing each
other across channel E, which the frozen row plan of the specification (section 9) does not allow without a change
of the plan.

5 Closure in run L6
===================

Run L5 met setup and hold in every scene on the flow's reading (-0.156 ns, then recovery alone in sign-off) but
missed two items in sign-off, both from nets that the repairs had built or left:

.. code-block:: text

   fail recovery/func/slow_1p08V_125C: -0.15163 ns (at least 0), u_core.u_core_reset_sync.stage2_q$_DFF_PN0_/Q to
        u_core.u_sched.octets[55]$_DFFE_PN0P_/RESET_B; 11 of 6406 endpoints miss, by 1.351 ns in all
   fail slew/func/slow_1p08V_125C: 7 pins over; worst u_core.u_mem_t1.u_read_clock_gate.u_cell/SCE 3.951 ns (at most 2.507)

The datapath reset ran from its one synchronizer through 6.6 ns of slew buffers to flops 1.1 mm away, so each
datapath unit now takes it from a reset stage of its own, one cycle later (change C3 of the specification). The
``test_mode`` net reached the 28 SRAM clock gates unbuffered, because the layout tool's design repair leaves nets of
ports under case analysis alone unless told otherwise (``tools/README.rst``). Both fixes went into run L6.

``signoff run --only slack,electrical,sdc,crossings,clocks,routing,antenna`` on run L6 (run folder ``l6``) passed every
item: slack 60 of 60, electrical 28 of 28, sdc 31 of 31, crossings 14 of 14, clocks 21 of 21 and antenna 1 of 1. The
two failures left were the stale pending rows of slack and electrical, which were then removed.

==========================  ================  ================
Figure                      Run A2            Run L6
==========================  ================  ================
Setup, worst scene          -0.553 ns         +0.207 ns
Hold, worst scene           +0.137 ns         +0.101 ns
Recovery                    met               met
Slew and capacitance        11 pins over      none
Global route overflow       22,399 tracks     31,812 tracks
==========================  ================  ================

The global route of run L6 still overflowed its adjusted capacity, so detailed routing did not start from a route
without overflow. The detailed route ended with no violation, and the ECO's first round brought setup from -0.908 ns
after detailed routing to +0.207 ns.

6 Limits round in run L7
========================

Run S3 (``runs/signoff_second.rst``) failed the electrical check on two pins at the slow corner of every mode, after
the third ECO round, which the ECO had kept for its timing alone:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_mem_m0.u_macro/A_DIN[7] 0.6759 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap38803/X 325.3 fF (at most 300)

The ECO now counts the slew, capacitance and fanout violators of every scene after each round (``flow/limits.tcl``;
on the layout of S3 it named the same two pins as sign-off). The counts showed that every round's rerouting leaves a
few, and that the slew at M0 ``A_DIN[7]`` stayed in all three rounds: the NAND gate that drives the pin takes a 1.05 ns
input slew from a buffer with 200 fF of wire, so the design repair, which mends a net at its driver, could not bring
the pin under its limit, and said so. The best timing round now goes through a fourth round that repairs the limits
alone (``ECO_SCOPE=limits``): the design repair, and a buffer beside each input pin whose slew it left over. The
better of the two is kept, fewest failed classes (setup, hold, limits) first.

.. code-block:: text

   pnr: ECO round 1 setup -0.040 ns, hold -0.111 ns, 6 limit violators
   pnr: ECO round 2 setup -0.137 ns, hold 0.045 ns, 21 limit violators
   pnr: ECO round 3 setup 0.041 ns, hold 0.102 ns, 6 limit violators
   pnr: ECO round 4 setup 0.053 ns, hold 0.102 ns, 0 limit violators
   pnr: ECO round 4 kept

The limits round on round 3 placed one buffer (``limit_buf40070``, ``sg13g2_buf_2``, 2 um outside the M0 pin edge),
while the design repair resized four cells and buffered the capacitance net, and 25 nets were routed again. ``signoff
run --only slack,electrical`` on run L7 then passed slack (60 of 60, setup +0.0527 ns, hold +0.1015 ns) and electrical
(28 of 28 items); its only failure was the pending row of the electrical item, which was then removed.

=========================  ================  ================
Figure                     Run S3            Run L7
=========================  ================  ================
Setup, worst scene         +0.041 ns         +0.053 ns
Hold, worst scene          +0.102 ns         +0.102 ns
Slew and capacitance       2 pins over       none
Global route overflow      33,353 tracks     33,353 tracks
=========================  ================  ================

Run L7 reran only the ECO and later stages on a copy of the build of S3, so its global route is that of S3.


Row plan 1.1, which followed from the wire counts of run S4, is recorded in ``runs/floorplan_1_1.rst``.
