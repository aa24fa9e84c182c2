..
   ============================================================================
   eco_1_2.rst
   Release 1.2: change C4 as a metal-only ECO
   ============================================================================

=====================================
Release 1.2 Metal-Only ECO (Run E1)
=====================================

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
