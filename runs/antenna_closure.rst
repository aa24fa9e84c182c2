..
   ============================================================================
   antenna_closure.rst
   Closure of residual antenna violations in the ECO stage
   ============================================================================

============================================
Closure of Residual Antenna Violations (AC1)
============================================

1 Closure
=========

Long nets collect enough Metal2 to Metal5 to break the cumulative area
ratio of 200 of the technology LEF at the gates that they drive. The router
repairs them after global routing and again at the end of detailed routing,
but its repair of the global route is undone in part when the detailed route
moves the wires, and the ECO's timing repair reroutes nets after both, so a
net can reach the end of the ECO stage still in violation. The ECO stage now
ends with ``flow/antenna.tcl``, which closes them on the routed database in
three steps:

1. ``check_antennas`` writes its report, and every line of it is read. A line
   of an unknown form, a violation outside a net, pin and layer, or a count
   of nets that differs from the command's own stops the stage.
2. Each violating gate pin gets an ``sg13g2_antennanp`` on the nearest free
   sites of the rows within 10 um of the pin in x and in y. The diode is
   placed FIRM in the row's orientation and connected to the net, the
   placement is checked, and only the nets that gained a diode lose their
   wires and are routed again.
3. Pins that have no free site in reach, and any net that a diode did not
   cure, are left to ``repair_antennas -jumper_only`` on the detailed wires,
   which breaks the violating run with a jump to the layer above near the
   gate and adds no cell. This call acts on every net still in violation,
   and at that point these are the only ones. Jumps on detailed wires are
   the router's own reading of this command, which OpenROAD applies to
   global routes, so a change of router must see this step work again.

``make antenna-report-test`` runs the report reader on a report of two nets
taken from run AC1 and on three broken copies of it (an unknown line, an
unknown mark, a missing net line). It passes the first and stops on each of
the others. With the reader's catch-all error removed it failed on two of
the four cases.

2 Run
=====

Run AC1 is ``make layout PNR_THREADS=4 PNR_ANTENNA_REPAIR=0`` on a copy of the
routed snapshot of commit ``a10fe78``, at commit ``cbfcd3e``. The keys of
the stages through the clock tree were unchanged, so the run started at
``6_route``. With ``PNR_ANTENNA_REPAIR=0`` the route stage skips
``repair_antennas`` and every detailed route of the run skips the router's
own antenna cure (``tools/README.rst``), so the violations that the router
would have repaired reach the ECO stage. Both ECO rounds (``7_eco_1`` and
``7_eco``) ran the closure. The stages took 244, 178, 134 and 7 s and the
GDS 232 s.

The table gives the counts of ``check_antennas`` at each point of run AC1.

==============================================  ====  ====  ===========================
Point of the run                                Nets  Pins  Action
==============================================  ====  ====  ===========================
``6_route``, global route, repair held back     4     4     none
``6_route``, detailed route, cure held back     230   240   none
``7_eco_1``, after the timing repair            229   240   194 diodes on 186 nets
``7_eco_1``, after the diodes                   47    48    50 jumps on 47 nets
``7_eco_1``, after the jumps                    0     0
``7_eco``, after the timing repair              3     4     2 diodes on 2 nets
``7_eco``, after the diodes                     2     3     2 jumps on 2 nets
``7_eco``, after the jumps                      0     0
``8_finish``                                    0     0
==============================================  ====  ====  ===========================

Of the 240 violating pins after routing, 235 were standard-cell inputs and
5 were SRAM inputs. The violations lay on Metal4 (161 layer entries),
Metal3 (114), Metal2 (30) and Metal5 (9). Each diode stood 5.2 um from its
pin on average (x and y distance added), 17.1 um at most. The 48 pins
without a free site (46 and 2 in the two rounds) were 43 cell inputs in
full rows and 5 SRAM pins with no free site within 10 um of their edge.
After the diodes 48 pins in ``7_eco_1`` and 3 in ``7_eco`` were still in
violation, against 46 and 2 pins without a free site, and the jumps
cleared them all. The finish stage counted 0 antenna and 0 routing rule
violations, and the final report of the flow read setup +0.076 ns and hold
+0.133 ns with no negative slack.

Run AC2 is ``make finish PNR_THREADS=4`` with the default setting at
commit ``5ccfb04``, in a second build folder that held another copy of the
same snapshot. Its router repaired as usual: ``repair_antennas`` found 4
nets at global route, and the detailed route's own cure found and cleared
231. The closure read 0 violations in both ECO rounds and changed nothing,
and the finish stage counted 0 antenna and 0 routing rule violations. The
stages took 243, 210, 149 and 4 s. The snapshot's own ECO stage had also
found no violation.

Some lines of the logs and reports of run AC1:

.. code-block:: text

   6_route.antenna.rpt:
   Net: _00006_
     Pin:   sync_hold10284/A (sg13g2_dlygate4sd1_1)
       Layer: Metal3
         Cumulative area ratio:  426.98
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

   7_eco_1.log:
   antenna: 229 violations after routing
   antenna: antenna_7_eco_1_0 at (947.04, 619.92) um, 8.67 um from sync_hold10284/A
   antenna: no free site within 10.0 um of u_core.u_mem_s2.u_clock_gate.u_cell/SCE
   antenna: 194 diodes on 186 nets, which are routed again
   antenna: 47 violations after the diodes, 46 pins without a free site
   [INFO GRT-0302] Inserted 50 jumpers for 47 nets.
   antenna: 229 violations before the closure, 0 after

   8_finish.log:
   finish: 0 antenna violations, 0 routing rule violations

Run AC3 is ``make finish PNR_THREADS=4 PNR_ANTENNA_REPAIR=0`` at commit
``b903d87``, the merge with the main line (timing of every scene and
the new register bank), from synthesis in a third build folder. Its route
stage left 344 nets (350 pins) in violation. The first ECO round's closure
read 331, placed 301 diodes on 294 nets, and left 42 nets with 37 pins
without a free site, for which ``repair_antennas -jumper_only`` inserted 48
jumps. Unlike run AC1, the detailed route after the diodes took 585 s and
the one after the jumps 647 s, and that route ended with 15 routing rule
violations (``7_eco_1.drc.rpt``) and 2 nets still in violation. The stage
took 1,757 s. The run was stopped while the second ECO round extracted its
parasitics, for want of time, so the closure is not yet seen to end clean
on the merged flow. The 15 routing violations were not examined, and they
are the next work.

3 Antenna rules at sign-off
===========================

Sign-off's ``antenna`` check was run on run AC1 with ``signoff run
signoff/pcmrx.toml --only antenna,routing,placement -j 4`` (output in
``build/signoff/antenna_h``), on ``build/pnr/final_views.odb`` (SHA-256
``5d90397c``). The kit's own antenna deck was run on the filled,
seal-ringed GDS of run AC1 (SHA-256 ``0c8666f4``) with ``run_drc.py
--path=build/final/pcmrx.gds --antenna_only --density_thr=4``, which took
51 minutes.

The table gives the antenna rules of each run and what it found.

==========================================  ======================  =========================
Rule                                        Sign-off ``antenna``    Kit deck ``antenna.drc``
==========================================  ======================  =========================
Contact, cumulative area ratio 30           not in its report       not in the deck
Metal1 to TopMetal2, cumulative area        run: 0 nets             run: 0 markers
ratio 200 (Ant.b), with a diode above
0.16 um2 3200 up (LEF) or 20000 (Ant.e)
Via1 to TopVia2, area ratio 20 (Ant.d),     run: 0 nets             run: 0 markers
with a diode 80 up (LEF) or 500 (Ant.f)
GatPoly on field oxide, ratio 200 (Ant.a)   not run                 run: 0 markers
Contact area, ratio 20 (Ant.c)              not run                 run: 0 markers
Diode area at least 0.16 um2 (Ant.g)        not run                 run: 0 markers
Diodes in the right well (Ant.h, Ant.i)     not run                 run: 0 markers
==========================================  ======================  =========================

Sign-off's check runs ``check_antennas`` in a fresh OpenROAD session by the
technology LEF's rules, on the wires of the database and the gate and
diffusion areas of the cell LEFs. It passed, 1 of 1 items: ``0 nets break
an antenna rule``. The same run passed ``routing`` (5 of 5, no router
marker, open or short) and ``placement`` (3 of 3), so the diodes stand on
legal sites and the jumps left no rule broken. The rules that the LEF does
not state (Ant.a, Ant.c, Ant.g to Ant.i) are drawn-layer rules, which only
the kit's deck reads from the GDS. Sign-off's ``drc`` check runs the kit's
main and density rules and not ``antenna.drc``, an optional deck of
``run_drc.py``, so those rules stand in no sign-off check. The kit's deck
wrote 31 rule categories and no marker. Note that the deck counts a
driver's diffusion that only a higher metal joins to the gate as a diode,
so its Ant.e and Ant.f limits apply to every net with a driver, and it is
weaker than the LEF rules on them. The LEF's contact rule appears in no
report of ``check_antennas``, whose layers start at Metal1.

A second run, ``signoff run signoff/pcmrx.toml --only drc,lvs -j 4``
(output in ``build/signoff/decks_h``), judged the same GDS. It passed
``drc`` (3 of 3, the kit's main and density rules, 39 minutes) and ``lvs``
(24 of 24, 29 minutes), so the 196 diodes and the jumps are drawn clean and
connected as the database has them. The extra rules were left out, as
``signoff/pcmrx.toml`` sets for a design of over 10,000 cells.

Some lines of the runs:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 12 s
   PASS  antenna      1 of 1 items passed, 74 s
           note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of bondpad_70x70, sg13g2_IOPadOut16mA
   PASS  routing      5 of 5 items passed, 553 s

   Executing rule Ant.i
   KLayout DRC Check Passed: No DRC violations detected in the layout.

   PASS  lvs          24 of 24 items passed, 1764 s
   PASS  drc          3 of 3 items passed, 2364 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

4 Not checked
=============

Neither check judges the inputs of the output pads and bond pads, whose
LEF gives no gate area (``ANT-9312``, 50 ``c2p`` pins). The stricter copy
of the kit's deck, which counts only real diodes, was not run. The report
of the closure after its diodes is overwritten by the next check, so the
pins still in violation at that point were counted and not named. The jumps
that ``repair_antennas -jumper_only`` made were counted from its log and
not inspected one by one. Of sign-off, only ``antenna``, ``routing``,
``placement``, ``drc`` and ``lvs`` were run on run AC1. Its timing, which the
flow read as +0.076 ns of setup slack against -0.468 ns on the snapshot,
was not judged by sign-off, and run AC1, whose router did not repair
antennas, is no layout to sign off. Run AC2 was taken to the finish stage
only: no GDS, final report or sign-off check was made of it.
