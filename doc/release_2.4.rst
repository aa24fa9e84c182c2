..
   ============================================================================
   release_2.4.rst
   Release 2.4 of the PCMRX layout: core ring spacing for rule TM2.bR
   ============================================================================

=================
PCMRX Release 2.4
=================

1 Release
=========

Release 2.4 is commit bf10c9a. It is release 2.3's RTL, constraints, flow, outline, pads and row plan with one change
in the power grid: the core ring's two loops, 10 um wide, stand 5.0 um apart instead of 4.0 um
(``flow/settings.tcl``, ``ring_spacing``). On TopMetal2 the loops' sides run the core's length side by side, and the
kit's recommended rule TM2.bR (SG13G2 layout rules, section 5.25) asks for 5.0 um beside a line wider than 5.0 um
over a parallel run of more than 50 um. The ring still fits in the 40 um that the die keeps for it (6 + 10 + 5 + 10 =
31 um). Releases 2.3 (commit bb42f09), 2.2 (a13c9fd), 2.1 (d74d9fc), 2.0 (f67f188), 1.2 (865b90e), 1.1 (deab49a) and
1.0 (1f46faf) stay buildable from their commits.

2 The rule and its deck
=======================

Sign-off's DRC runs the kit's main deck with its recommended rules switched on, TM2.bR among them. The kit's TM2.bR
check is a shielded separation check, in which each wide line stands on both inputs; it finds no pair of two wide
lines, so it passed release 2.3's ring (D2 below). ``decks/topmetal2.drc`` holds the sealed, filled chip to TM2.bR;
sign-off runs it among its decks (``signoff/pcmrx.toml``, ``[decks] own``), and its item is
``own/topmetal2/TM2.bR``. The deck reads the rule's three values from the kit's rule table and stops with an error
when the table or a key is missing. It compares every TopMetal2 edge with every wide line's edge and looks through
other shapes.

``make deck-test`` (``scripts/deck_test.py``, a CI step from commit 6dba0e4) runs the deck on ten small cases: pairs
of wide lines 4.0 and 5.0 um apart, runs of 50 and 51 um, lines 5.0 and 5.02 um wide, a wide and a narrow line, a
narrow line between two wide ones, a pair inside an inductor region and a ring-like pair with a joined stripe. It
passes 10 of 10; with the shielded comparison in a copy of the deck it failed 4 of 10.

Runs on the layouts before and after:

===========================================  ===========================================================================
Run                                          Result
===========================================  ===========================================================================
D1: the deck on release 2.3's GDS            2 markers, at (1684.80, 344.88) and (1684.80, 1711.44), the gaps between the
(``make layout`` at 492dfff; final DEF       two loops' TopMetal2 sides, 4.0 um apart
SHA-256 ``90baec4dcf77bc96...``, S14's)
D2: ``signoff run --only drc`` on that       ``FAIL``, 4 of 5 items: ``own/topmetal2/TM2.bR``, 2 markers at the same
build, with the deck configured              places; the kit's main deck (its shielded TM2.bR check found 0
                                             markers) and density rules pass
S15: ``make signoff`` on a clean checkout    ``SIGNOFF PASS``, 30 checks; the deck found 0 markers (sign-off's
of bf10c9a                                   ``drc/own0.log``); own checks pass
D3: the deck on H10's ``pcmrx.gds``          0 markers
===========================================  ===========================================================================

3 Verdicts
==========

=========================================  =================================  ==========================================
Run                                        Verdict                            Notes
=========================================  =================================  ==========================================
S15, ``make signoff``                      ``SIGNOFF PASS``, 30 passed        power goal (26.04 mW), drc with the own
                                                                              deck, lvs, slack, sdc, gatesim; own
                                                                              checks: scan shift, reset outputs,
                                                                              utilization, decaps, spares, loads
H10, ``make handoff``                      every view written
N12, ``make checks-final``                 pass                               timed MBIST (2,446 s) and ``mbist_fault``
                                                                              (902 s) beside other runs; scan shift and
                                                                              reset outputs on the final netlist
P4, ``make port-paths``                    every slack met                    ``tdm_tx`` setup +16.663 ns, slow corner
R4, ``make clock-report``                  spread 0.860 ns in func and in
                                           shift, within 1.0 ns
R4, ``make clock-breakdown``               1 gate over 300 um: missed         ``u_core.u_mem_s5.u_read_clock_gate.
                                                                              u_cell_copy3`` reaches 306 um; its cause
                                                                              was not analysed
K4, ``make hold-report``                   1,166 hold cells, 41 on chain      over the 980 of release 2.2's target
                                           links
R4, ``make route-loss``                    worst setup +0.505 ns on the       1 of the 20 worst setup endpoints moved
                                           global route, +0.607 ns after      by over 0.15 ns (0.223 ns)
                                           detailed routing
=========================================  =================================  ==========================================

S15 ran beside the D2 run, so its bench took 47 s (17.7 s in S14, run alone); sign-off notes times over 40 s and
passes. N12 ran beside H10 and the R4, K4 and P4 reports. S15 took 87 minutes from the clean checkout to the end of its
own checks. The release run (``signoff run --release``) was not made: the main bench alone catches 22 of 30 mutants,
below the bar of 26.

4 Figures
=========

The ring lies outside the core, but the placer saw the changed grid and the layout departs from release 2.3's from
the first global placement on. Release 2.3's figures are S14's, release 2.4's S15's, unless the row names a run.

================================================  =============================  =============================
Figure                                            Release 2.3                    Release 2.4
================================================  =============================  =============================
TM2.bR markers (own deck)                         2 (D1, D2)                     0 (S15, D3)
Power at the workload                             24.89 mW                       26.04 mW
Clock group                                       11.245 mW                      12.310 mW
Sequential group                                  10.575 mW                      10.632 mW
Combinational group                               1.891 mW                       1.858 mW
Macro and pad groups                              0.884, 0.293 mW                0.884, 0.355 mW
Setup, every mode, slow corner                    +0.518 ns                      +0.606 ns
Setup, shift, slow corner                         +1.518 ns                      +1.514 ns
Hold, every mode, fast corner                     +0.149 ns                      +0.151 ns
Hold, every mode, slow corner                     +0.367 ns                      +0.424 ns
Static IR drop, VDD                               0.17% (2.10 mV)                0.16% (1.88 mV)
Wire, total                                       4,307,370 um                   4,292,781 um
Placed cells (sign-off's count)                   41,974                         41,184
Cell area (sign-off)                              760,439 um2                    756,657 um2
Coverage, lines and branches                      99.6%, 99.4%                   99.6%, 99.4%
Mutants (with the extra bench; main alone)        27 of 30, 18 of 20; 22 of 30   27 of 30, 18 of 20; 22 of 30
Gates reaching a register over 300 um             none, largest 248 um           1, 306 um
Spread at the registers, func and shift, slow     0.827 ns                       0.860 ns
Hold cells in the final layout                    1,382 (26 on chain links)      1,166 (41 on chain links)
Global-route overflow                             2,774 tracks                   2,594 tracks
``tdm_tx`` setup, slow corner                     +16.742 ns (P3)                +16.663 ns (P4)
================================================  =============================  =============================

5 Hand-off views
================

``make handoff`` built the views of the release layout into ``build/handoff`` (run H10, on S15's build). The GDS and
the SPEF files carry the date of their writing, so their checksums change from one build to the next; the final DEF,
from which they are written, has SHA-256 ``76d216a72502337a...``. The abstract and the SDC files equal release 2.3's
byte for byte.

.. code-block:: text

   f75fc22ef658745195e53e76c3552e09b678805c4d086bbffad047ad70a42d62  pcmrx.gds
   a6cfc5b66ad08a92a4c2e1f1fddfb4e532d972992e0acf560b2a74256489784d  pcmrx.lef
   044efbafcc82d3336b40aafae5d3146eb130f0b78ec8db0fa6e25b2213c0a465  pcmrx.v
   2aae6af039ed44c7cc2af6df7210116fb11e4b8e4111c705459a2f247c28729f  pcmrx_common.sdc
   53220806d2e2b363f8afa0407c8abe4310381686675541d3810e5f485fd83883  pcmrx_fast_1p32V_m40C.lib
   2f7263b81461896854dc6d27c0423f48bc943085029a11b9968aea46ff564ee5  pcmrx_fast_1p32V_m40C.spef
   31a9713a5ab5896b31fedefe368f71c358387b08776891bb1dd3124d1684b811  pcmrx_func.sdc
   211a97c8dd9e5961fd485c03f19570cb683645e57fbc41c3d824c58d06efb484  pcmrx_mbist.sdc
   e9489b9dbbc9956078c29974ac553b2dc3a8e96784994ae626c764f69984077c  pcmrx_physical.v
   cbe6db074d90aecfbe31f116684882a7c55f175955d7ca4712681c9426d88273  pcmrx_scan.chains
   7023c6ae13d1cde78031398bcc58a5ffac4979573995600259aa9147688ebd1c  pcmrx_shift.sdc
   c8dd2e338eb544d22976959272c6ec24cd51b1578cc8c8e2b12b9f2c6910cd0c  pcmrx_slow_1p08V_125C.lib
   b6b19f7e97710079dc9f8c78809e1adfd575a8ee04953c044cbde9cd78d7d5f1  pcmrx_slow_1p08V_125C.spef
   3ef78ad1a1925a73059c1fabe384e016f415ab04d38a58bab682cab6e783d988  pcmrx_typ_1p20V_25C.lib
   8982770b17eb488d114de0ca0072dd24d772ee0c780809c30398f09fc586bfc5  pcmrx_typ_1p20V_25C.spef

6 Open items
============

- Power at the workload is 26.04 mW, over release 2.1's target of 24.5 mW and over release 2.3's 24.89 mW (the goal
  of 33.2 mW is met). The clock group grew by 1.065 mW on the new placement; why was not analysed.
- The layout needs 1,166 hold cells, over the 980 of release 2.2's target: 603 on functional paths and 455 at SRAM
  pins.
- One read clock gate copy, ``u_core.u_mem_s5.u_read_clock_gate.u_cell_copy3``, reaches a register 306 um away, over
  the 300 um of release 2.2's target; its cause was not analysed.
- Detailed routing departs from the global route at single endpoints: 1 of the 20 worst setup endpoints moved by over
  0.15 ns (0.223 ns).
- At a release the mutant check counts the main bench alone, 22 of 30, below the bar of 26.
- The kit's extra deck, which a release run over 10,000 cells leaves out (``extra_rules = false``), was not run on
  the chip, and with it the recommended pad rules Pad.aR, Pad.bR, Pad.dR, Pad.d1R, Pad.gR, Pad.jR and Pad.kR.
- The main deck's recommended rule Pad.fR marks 877 places where a bond pad meets its I/O cell (S15's DRC notes);
  sign-off does not count markers inside the I/O cells, and they were not analysed.
