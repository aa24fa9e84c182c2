..
   ============================================================================
   eco_1_2.rst
   Release 1.2: change C4 as a metal-only ECO
   ============================================================================

=================================================
Release 1.2 Metal-Only ECO (Runs E1, E2, S7, S8)
=================================================

1 Change and start
==================

Change C4 (specification, sections 3.1 and 9.2) adds the configuration bit ``hold_residual``, which holds the residual
taps 32 to 47 of a call while its echo taps adapt. Release 1.2 makes it in metal alone on release 1.1's layout. The
RTL and the tests of release 1.1 stay in ``rtl/``, ``tb/``, ``model/`` and ``tests/``, so that the build rebuilds
release 1.1's database; the change is the two diffs ``eco/c4_rtl.diff`` and ``eco/c4_test.diff``, which the build
applies to a copy of the project in ``build/eco/src``, and the gate-level patch ``eco/c4_gates.patch``, which
``eco/apply_gates.tcl`` applies to release 1.1's final database.

The start is release 1.1's final database as the layout stages of this checkout rebuild it at 8 threads. Before the
patch goes on, ``make eco-start`` compares its final DEF with that of sign-off run S6 (commit ``deab49a``,
``runs/signoff_third.rst``) by SHA-256 (``eeeedf96``), and the layout stops if they differ. The frozen table of
``signoff/pcmrx_eco.toml`` then compares the patched layout with that database.

2 Patch
=======

The patch is written by hand from release 1.1's final netlist and the RTL of C4. The RTL adds two registers and a
decode in each lane:

- the BMU loads ``hold_residual_q`` from bit 10 of M1 word 2 with ``adapt_q`` and writes it into bit 53 of H1 word 3;
- the estimator loads ``hold_residual`` from that bit with ``adapt``;
- each lane updates a tap only if ``adapt`` and not (``hold_residual`` and the correction belongs to a residual tap).
  The correction of tap k of the lane's word g arrives in phase k + 1 of step group g + 1, so a residual correction
  is one at step (group, phase) of at least (6, 3) in lane 0, whose word 10 holds taps 30 to 32, and (6, 0) in lane 1.

In release 1.1's netlist ``adapt`` reaches the two lanes' tap updates through four gates (``_46235_`` and ``_46237_``
in lane 0, ``_46857_`` and ``_46935_`` in lane 1), and bit 53 of the H1 write stage's register took
``decision_write_q & decision_q[5]`` (``_14029_``). The patch puts each lane's ``tap_adapt`` on the first four, adds
``status_select & hold_residual_q`` to the last, and builds the two registers from spare flip-flops on the clock
leaf and reset net of the unit's own ``adapt`` register. The table gives the 19 spare cells that it uses, from six
groups, with the distance from each to the logic on its nets (``scripts/spare_distances.py``).

========================  =====  ===========================================  =============================================
Spare cell                Group  Implements                                   Logic on its nets, um
========================  =====  ===========================================  =============================================
``mux2_1_0``              e_6    load of ``u_est.hold_residual``              77 to 389
``dfrbpq_1_0``            e_6    ``u_est.hold_residual``                      spare cells only; clock leaf driver at 82
``buf_4_0``               e_6    ``hold_residual`` towards lane 0             spare cells only
``nand2_2_0``             e_6    lane 1: not (hold and residual)              spare cells only
``nor2_2_0``              e_3    not (group[4] or group[3])                   77 to 115
``nand2_2_0``             e_3    not (group[2] and group[1])                  66 to 105
``nor2_2_1``              e_3    not (group[0] or phase[2])                   97 to 129
``nand2_2_1``             e_3    not (phase[1] and phase[0])                  52 to 146
``a21oi_1_0``             e_3    lane 0: groups 6 and 7 from phase 3          spare cells only
``inv_4_0``               e_3    group[4] or group[3]                         spare cells only
``o21ai_1_0``             e_3    lane 0: not (hold and residual)              spare cells only
``mux2_1_0``              e_3    lane 0 ``tap_adapt``                         76 to 735
``nand2_2_0``             e_4    lane 1: step group of 6 or more              spare cells only
``mux2_1_0``              e_8    lane 1 ``tap_adapt``                         201 to 616
``mux2_1_0``              m_4    load of ``u_bmu.hold_residual_q``            88 to 466
``dfrbpq_1_0``            m_4    ``u_bmu.hold_residual_q``                    spare cells only; clock leaf driver at 108
``buf_4_0``               m_4    ``hold_residual_q`` towards the write stage  spare cells only
``a21oi_1_0``             m_6    not (H1 data bit 53)                         40 to 323
``inv_4_0``               m_6    H1 data bit 53                               78
========================  =====  ===========================================  =============================================

The patch makes 65 connections, creates 19 nets and releases 46 spare inputs from 13 tie cells, which keep their
other loads (``make check-physical`` names them). The two multiplexers of the lane selects keep A0 on their ties,
because 0 is the value that they need there. The stage checks that every pin it moves is on the net that the patch
names under ``was``, and stopped on a copy of the patch with one wrong name (``_46235_/B is on net2248, not on
net2249``). It then routes the 52 nets whose pins changed: the global router left an overflow of 16 on them and
rerouted them with their neighbours, and the detailed router ended with no violation. On the patched layout it found
no antenna violation, no routing rule violation and every one of the 80,762 cells in its place. The stage takes about
three minutes at 8 threads.

.. image:: ../doc/images/eco_1_2_region.png

The picture shows the patch's region of the final layout, band M below and channel E above the macros of row 2, with
the 24 cells that the patch names (green) and the 40 nets it creates or leaves (yellow).

3 Equivalence
=============

The equivalence prover (``make eco-equiv``, the copy's ``make equiv``) found the patched final netlist equal to the
copy's RTL, with its registers free rather than paired by name (exit 0). On release 1.1's final netlist against the same RTL it gave no
proof (exit 2, 41 points resting on registers without a partner), which the target counts as a failure.

4 Paths through the patch
=========================

``eco/gate_paths.tcl`` times the paths through the output of every spare cell of the patch in every mode and corner
on the final layout's extraction. The table gives the worst setup and hold of each cell over the three modes.

========================  =====  =========================  ========================
Spare cell                Group  Worst setup, ns (scene)    Worst hold, ns (scene)
========================  =====  =========================  ========================
``mux2_1_0``              e_6    +2.344 (func_slow)         +0.180 (func_fast)
``dfrbpq_1_0``            e_6    +4.259 (func_slow)         +0.180 (func_fast)
``buf_4_0``               e_6    +4.650 (func_slow)         +0.698 (func_fast)
``nand2_2_0``             e_6    +2.167 (func_slow)         +0.734 (func_fast)
``nor2_2_0``              e_3    +2.399 (func_slow)         +0.742 (func_fast)
``nand2_2_0``             e_3    +2.167 (func_slow)         +0.760 (func_fast)
``nor2_2_1``              e_3    +4.248 (func_slow)         +0.711 (func_fast)
``nand2_2_1``             e_3    +4.771 (func_slow)         +0.695 (func_fast)
``a21oi_1_0``             e_3    +4.072 (func_slow)         +0.695 (func_fast)
``inv_4_0``               e_3    +4.674 (func_slow)         +0.742 (func_fast)
``o21ai_1_0``             e_3    +4.072 (func_slow)         +0.695 (func_fast)
``mux2_1_0``              e_3    +3.208 (func_slow)         +0.695 (func_fast)
``nand2_2_0``             e_4    +2.167 (func_slow)         +1.155 (func_fast)
``mux2_1_0``              e_8    +2.167 (func_slow)         +0.734 (func_fast)
``mux2_1_0``              m_4    +2.674 (func_slow)         +0.159 (func_fast)
``dfrbpq_1_0``            m_4    +6.785 (func_slow)         +0.159 (func_fast)
``buf_4_0``               m_4    +6.785 (func_slow)         +0.332 (func_fast)
``a21oi_1_0``             m_6    +4.927 (func_slow)         +0.332 (func_fast)
``inv_4_0``               m_6    +4.927 (func_slow)         +0.332 (func_fast)
========================  =====  =========================  ========================

The tightest setup through the patch, +2.167 ns, runs from the step counter through the lane 1 decode to the lane's
tap word; the tightest hold, +0.159 ns, is the BMU's new register loading its own output. No hold repair was needed.

5 Tests of the change
=====================

The copy's model unit tests (``make eco-model-test``) ran 43 tests, the residual hold among them, and passed. The
``bits6`` run of the copy's bench holds the residual taps of every call and sets and clears ``hold_residual`` in mid-call
in calls 32 to 35 of both lanes (PCMRX Verification, section 1.6). It passed in sign-off run S7 at RTL (``bench``, 4,608
highway bytes and 320 ring commands checked, no error) and on the synthesised and final netlists from four start
states (``gatesim``), with the other ten runs. The checks of that run were seen to fail on twelve bad copies of the RTL
and the case (PCMRX Verification, section 2.1); those copies were made once in a scratch folder and are not in the
repository.

Coverage and mutants were compared with release 1.1's sources in run C1, ``signoff run signoff/pcmrx.toml --only
lock,design,bench,coverage --record`` on the same checkout, whose ``rtl/`` and ``tb/`` are release 1.1's.

==============================================  ==============================  ==============================
Figure                                          Release 1.1 (C1, S6)            Release 1.2 (S7)
==============================================  ==============================  ==============================
Lines covered, both benches                     1,600 of 1,606 (99.626%)        1,607 of 1,613 (99.628%)
Branches covered, both benches                  636 of 640 (99.375%)            638 of 642 (99.377%)
Lines and branches, main bench alone            99.5% and 99.2% (C1)            99.5% and 99.2%
Points not covered                              the same four: ``mac_lane`` history select's zero arm,
                                                MBIST default state, two host time-out branches
Mutants, all modules, both benches              27 of 30 (S6)                   27 of 30
Mutants, control logic, both benches            18 of 20 (S6)                   18 of 20
Mutants, main bench alone                       22 of 30 and 18 of 20 (M5)      22 of 30 and 18 of 20
==============================================  ==============================  ==============================

Sign-off's draw put no mutant into the logic of C4 (``mutants.csv`` of S7 names none in ``hold_residual`` or
``tap_adapt``), so no mutant of the change survived; the bad copies above stand in for such mutants. The survivors of
S7 (4, 14 and 21 over all modules, 108 and 110 in control) lie in the BMU's subset compare, the register bank's
reset hold and time-out and the ACS best state, none in the change.

The two spare flip-flops have no scan input, so ``u_spare_e_6_dfrbpq_1_0`` (``u_est.hold_residual``) and
``u_spare_m_4_dfrbpq_1_0`` (``u_bmu.hold_residual_q``) stand outside the chains. ``make check-scan`` on the final
netlist reported them (``2 spare flip-flops in use, on a clock and outside the chains``) and shifted the 6,430 chained
flops through all seven chains.

6 Release 1.1 against release 1.2
=================================

Release 1.1's figures are sign-off run S6's (commit ``deab49a``), or, where S6 kept none, the flow's final report on
the start database that S7's build rebuilt (the same DEF by checksum). Release 1.2's are S7's, or the flow's final
report on the patched layout.

Setup and hold by mode and corner, ns, from sign-off's figures (S7's ``report.json``) and from the flow's final
report on both layouts:

============  =========================  =========================  ========================
Scene         Flow, release 1.1 start    Flow, release 1.2          Sign-off S7, release 1.2
============  =========================  =========================  ========================
func slow     +0.518 / +0.415            +0.518 / +0.415            +0.519 / +0.415
func typ      +3.595 / +0.261            +3.595 / +0.261            +3.596 / +0.261
func fast     +5.218 / +0.154            +5.217 / +0.154            +5.217 / +0.154
shift slow    +12.202 / +0.415           +12.202 / +0.415           +12.203 / +0.415
shift typ     +15.818 / +0.261           +15.818 / +0.261           +15.817 / +0.261
shift fast    +17.707 / +0.154           +17.707 / +0.154           +17.707 / +0.154
mbist slow    +0.518 / +0.415            +0.518 / +0.415            +0.519 / +0.415
mbist typ     +3.595 / +0.261            +3.595 / +0.261            +3.596 / +0.261
mbist fast    +5.218 / +0.154            +5.217 / +0.154            +5.217 / +0.154
============  =========================  =========================  ========================

Sign-off S6 gave +0.519 ns setup and +0.154 ns hold for release 1.1, the same as S7 to the picosecond.

==========================================  ==============================  ==============================
Figure                                      Release 1.1                     Release 1.2
==========================================  ==============================  ==============================
Paths through the patch, setup / hold       none                            +2.167 / +0.159 ns (171 cell
                                                                            and scene pairs, section 4)
Power at the workload, typical corner       39.03 mW (S6)                   39.07 mW
Static IR drop, VDD                         0.22% (2.65 mV) (S6)            0.221% (2.65 mV)
Static IR drop, VSS                         0.16% (S6)                      0.157% (1.89 mV)
Wire, Metal1                                91,731 um                       91,717 um
Wire, Metal2                                628,683 um                      629,048 um
Wire, Metal3                                1,424,754 um                    1,427,445 um
Wire, Metal4                                677,151 um                      678,097 um
Wire, Metal5                                1,278,131 um                    1,279,771 um
Wire, TopMetal1 and TopMetal2               0 um                            0 um
Wire, total                                 4,100,451 um                    4,106,078 um (+5,627)
Signal nets                                 47,406                          47,425 (19 added)
Instances                                   80,762                          80,762
Logic cells, sign-off's count               32,001 (S6)                     32,032
DRC (main and density rules), LVS           no violation (S6)               no violation
Antennas                                    none (S6)                       none
Frozen: base layers, pins, pin order,       (start)                         0 changes each
outline, TopVia1, TopMetal1, TopVia2,
TopMetal2
Cells added, removed, resized, moved        (start)                         0, 0, 0, 0
Nets rerouted                               (start)                         90 (19 new, 71 changed)
Spare cells used                            0 of 720                        19 of 720, in 6 groups
Farthest core point from unused spares      177 um (S6)                     182 um
==========================================  ==============================  ==============================

Wire lengths are ``scripts/wire_layers.py`` on the two final DEFs of S7's build; it also lists the 19 nets added and
the 71 whose wiring changed: the 33 existing nets that the patch names (among them the two clock leaf nets
``clknet_leaf_447__00954_`` and ``clknet_leaf_49__00954_`` of the new flip-flops, and the 13 tie nets) and 38 neighbours
that the router rerouted with them.

7 Spare cells left for the next ECO
===================================

``make check-physical`` on the final layout of S7 gave the counts below. A group's reach is the distance to the farthest
point of a 10 um grid over the core, outside the macros, whose nearest unused spare cells are the group's; every
point lies within 182 um of some group's unused cells, against the 200 um that the physical check allows.

=====  ======  ======  ==========  =================================================================
Group  Used    Left    Reach, um   Tie cells whose loads the patch took (loads left of 8, or of 4)
=====  ======  ======  ==========  =================================================================
e_3    8       4       132         ``tie_0`` (3), ``tie_1`` (1), ``tie_2`` (5), ``tie_3`` (2 of 4)
e_4    1       11      119         ``tie_0`` (6)
e_6    4       8       172         ``tie_0`` (3), ``tie_1`` (7), ``tie_3`` (1 of 4)
e_8    1       11      128         ``tie_3`` (2 of 4)
m_4    3       9       162         ``tie_0`` (5), ``tie_1`` (7), ``tie_3`` (1 of 4)
m_6    2       10      178         ``tie_1`` (4)
=====  ======  ======  ==========  =================================================================

The 13 tie cells stay, since a metal-only change cannot remove a cell; each still drives the unused inputs of its
group. The other 54 groups are untouched, and 701 of the 720 spare cells are left.

8 Runs and attempts
===================

The first patch met timing, so no second patch and no all-layer ECO were needed. The runs of the sign-off
configuration are listed below; times are wall times at 8 threads beside other work on the machine.

=====  ==================  ===========================================================================================
Run    Commit              Result
=====  ==================  ===========================================================================================
E1     ``e2a4e0c``, with   whole sign-off, 49.6 min: 27 checks passed; ``frozen`` stopped with an error, because its
       changes then        start, release 1.1's final DEF, lacked the bond pad's LEF (start taken from the final
       uncommitted         database with every view, commit ``6aebb31``); ``power`` and ``ir`` stopped with an
                           error, because the copy's bench looked for its vectors through a plusarg that sign-off's
                           workload run does not give (the bench finds them beside its own files, commit ``e066f63``)
E2     ``e066f63``, with   ``--only lock,design,bench,gatesim,coverage,mutants,power,ir,frozen,record``: all nine
       the test diff of    passed, power 39.07 mW
       ``2632f13``
S7     ``0e64fe1``         ``make signoff`` on a clean checkout, 28 min: ``SIGNOFF PASS`` with 30 checks, and the own
                           checks passed; then ``make eco-equiv`` (exit 0), ``make eco-handoff`` (H4) and ``make
                           eco-checks-final`` (N5) passed on the same build
C1     ``0e64fe1``         ``signoff run signoff/pcmrx.toml --only lock,design,bench,coverage --record`` on S7's
                           checkout: release 1.1's coverage at a release (section 5)
S8     ``865b90e``         ``make signoff`` on a clean checkout with the goals on cells added, removed, resized and
                           moved and the nets rerouted, 30 min: ``SIGNOFF PASS`` with 30 checks (goals 9 of 9), the
                           own checks passed, and every figure of section 6 the same as S7's; then ``make eco-equiv``
                           (exit 0), ``make eco-handoff`` (H5) and ``make eco-checks-final`` (N6, 13 min) passed on
                           the same build. This is the release run (``doc/release_1.2.rst``)
=====  ==================  ===========================================================================================

9 Sign-off excerpt
==================

The verdict lines of S7 (``make signoff`` on a clean checkout of ``0e64fe1``), with a selection of the notes:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 401 s
   PASS  slack        60 of 60 items passed, 409 s
   PASS  lvs          24 of 24 items passed, 697 s
   PASS  bench        16 of 16 items passed, 762 s
   PASS  coverage     3 of 3 items passed, 771 s
   PASS  rtl          7 of 7 items passed, 944 s
           note: not a full proof: 122 of 23669 compare points rest on 20000 random cycles (u_core.u_bmu.partial_high_q[10], ...)
   PASS  power        5 of 5 items passed, 958 s
   PASS  routing      5 of 5 items passed, 982 s
   PASS  ir           2 of 2 items passed, 1034 s
   PASS  drc          3 of 3 items passed, 1063 s
   PASS  gatesim      22 of 22 items passed, 1122 s
   PASS  mutants      2 of 2 items passed, 1267 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS pcmrx_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ``rtl`` check proved 6,455 of 6,577 register next states and left 122, in the BMU's multiplier, to 64 random runs
of 20,000 cycles without a difference. The equivalence prover of the flow (``make eco-equiv``) proved the whole final
netlist equal to the copy's RTL (exit 0), so those 122 points are proved by that run, not by sign-off.
