..
   ============================================================================
   release_2.3.rst
   Release 2.3 of the PCMRX layout: tdm_tx timed against the falling edge
   ============================================================================

=================
PCMRX Release 2.3
=================

1 Release
=========

Release 2.3 is commit bb42f09. It is release 2.2's RTL, flow, outline, pads and row plan with one change in the
constraints: the output delay of ``tdm_tx`` counts back from the falling edge of ``tdm_bclk``, where the far end samples
the highway, so 24.1 ns are left from the rising edge at the pin to ``tdm_tx`` at its pin (specification, section 8).
Before, the timer took the next rising edge and allowed 268 ns. The constraints are an input of the layout, so the
layout was built again. ``runs/ports_2_3.rst`` records the paths before and after and the layout's figures. Releases 2.2
(commit a13c9fd), 2.1 (d74d9fc), 2.0 (f67f188), 1.2 (865b90e), 1.1 (deab49a) and 1.0 (1f46faf) stay buildable from their
commits.

2 Verdicts
==========

The table gives the runs of the release commit, on a clean checkout with ``build/`` empty at the start, and the runs
on its build.

=========================================  =================================  ==========================================
Run                                        Verdict                            Notes
=========================================  =================================  ==========================================
S14, ``make signoff``                      ``SIGNOFF PASS``, 30 passed        sdc 31 of 31, slack 60 of 60, power goal
                                                                              (24.89 mW), equiv, rtl, bench, gatesim,
                                                                              drc and lvs among them; own checks: scan
                                                                              shift, reset outputs, utilization,
                                                                              decaps, spares and cells without a load
H9, ``make handoff``                       every view written                 parasitics of sign-off pass at 3 corners
P3, ``make port-paths``                    every slack met                    ``tdm_tx`` setup +16.742 ns at the slow
                                                                              corner against the falling edge
N11, ``make checks-final``                 pass                               timed MBIST (1,034 s), ``mbist_fault``
                                                                              (353 s), scan shift and reset outputs on
                                                                              the final netlist
``make clock-report`` (R3)                 spread 0.827 ns in func and in
                                           shift, within 1.0 ns
``make clock-breakdown`` (R3)              no gate over 300 um, largest 248
                                           um
``make hold-report`` (K3)                  1,382 hold cells, 26 on chain      over the 980 of release 2.2's target
                                           links
``make route-loss`` (R3)                   worst slack +0.448 ns on the       2 of the 20 worst setup endpoints moved by
                                           global route, +0.519 ns after      over 0.15 ns, the largest by 0.179 ns
                                           detailed routing
=========================================  =================================  ==========================================

S14 took 44 minutes from the clean checkout to the end of its own checks, layout included. The release run
(``signoff run --release``) was not made: at a release the mutant check counts the main bench alone, which stays at 22
of 30, below the bar of 26.

3 Figures
=========

Release 2.2's figures are those of S13 and release 2.3's those of S14, unless the row names a script.

================================================  =============================  =============================
Figure                                            Release 2.2                    Release 2.3
================================================  =============================  =============================
``tdm_tx`` setup, slow corner (P1, P3)            +260.889 ns against the next   +16.742 ns against the falling
                                                  rising edge                    edge
Power at the workload                             26.21 mW                       24.89 mW
Clock group                                       12.427 mW                      11.245 mW
Sequential group                                  10.651 mW                      10.575 mW
Combinational group                               1.893 mW                       1.891 mW
Macro and pad groups                              0.884, 0.358 mW                0.884, 0.293 mW
Setup, every mode, slow corner                    +0.502 ns                      +0.518 ns
Setup, shift, slow corner                         +1.501 ns                      +1.518 ns
Hold, every mode, fast corner                     +0.155 ns                      +0.149 ns
Hold, every mode, slow corner                     +0.380 ns                      +0.367 ns
Static IR drop, VDD                               0.15% (1.79 mV)                0.17% (2.10 mV)
Wire (um): Metal1 to Metal5, final                181,769; 672,032; 1,529,212;   166,127; 669,489; 1,536,454;
                                                  657,164; 1,239,009             670,710; 1,264,589
Wire, total                                       4,279,186 um                   4,307,370 um
Logic cells (sign-off's count)                    27,428                         27,428
Placed cells (sign-off's count)                   41,327                         41,974
Cell area (sign-off)                              752,671 um2                    760,439 um2
Coverage, lines and branches                      99.6%, 99.4%                   99.6%, 99.4%
Bench runs, RTL                                   46 s                           17.7 s
Register and wrapper read gates                   644 (82 copies of 58 gates)    641 (79 copies of 54 gates)
Gates reaching a register over 300 um             none, largest 255 um           none, largest 248 um
Spread at the registers, func and shift, slow     0.663 ns                       0.827 ns
Hold cells in the final layout                    543 (26 on chain links)        1,382 (26 on chain links)
Global-route overflow                             2,788 tracks                   2,774 tracks
Chain 6 (falling-edge groups, shift cycles)       2, 916                         1, 917
================================================  =============================  =============================

4 Hand-off views
================

``make handoff`` built the views of the release layout into ``build/handoff`` (run H9, on S14's build). The list gives
each file with its SHA-256, as ``pcmrx.sha256`` holds them. The GDS and the SPEF files carry the date of their
writing, so their checksums change from one build to the next; the final DEF, from which they are written, has
SHA-256 ``90baec4dcf77bc96...``. The abstract and the constraints of func, mbist and shift equal release 2.2's byte for
byte; ``pcmrx_common.sdc``, which those three read, carries the new output delays of ``tdm_tx``.

.. code-block:: text

   42897ac18f696ef84e747b8272b9fb6086c9500d46393ea0decec0ccdced481e  pcmrx.gds
   a6cfc5b66ad08a92a4c2e1f1fddfb4e532d972992e0acf560b2a74256489784d  pcmrx.lef
   92329b1398eef8b3235c5eb577f69abd083c777e10b65ca3d41d9d11e4244a98  pcmrx.v
   2aae6af039ed44c7cc2af6df7210116fb11e4b8e4111c705459a2f247c28729f  pcmrx_common.sdc
   8d863c4f562902ff5b0e23dc5226aeb87d00c704048378d8e280844a72dff214  pcmrx_fast_1p32V_m40C.lib
   335c821f02bd1d92b6d868ef87f88719045fed452f8c625d5603fda0b87cff10  pcmrx_fast_1p32V_m40C.spef
   31a9713a5ab5896b31fedefe368f71c358387b08776891bb1dd3124d1684b811  pcmrx_func.sdc
   211a97c8dd9e5961fd485c03f19570cb683645e57fbc41c3d824c58d06efb484  pcmrx_mbist.sdc
   d10592e906c1d60a3a202ccafba4fc10051c4f4ddd20112251a7508a0e069238  pcmrx_physical.v
   977a67166522f0e4ffc1d0202cff81ba333fe86d190917e8c34ec09707a08b26  pcmrx_scan.chains
   7023c6ae13d1cde78031398bcc58a5ffac4979573995600259aa9147688ebd1c  pcmrx_shift.sdc
   ed4f3a9a6c68fc71424b0754bd995cb6ae2e1632fb7dbbd442c4cab2e4657693  pcmrx_slow_1p08V_125C.lib
   289e63a26f3ab8c9d29f546847b071e4520b35abad750a2e930ddbca5dcccddc  pcmrx_slow_1p08V_125C.spef
   09212a61b950e14990866827a5fb639fb95e7de83015ba9df470d5b1ccca80a3  pcmrx_typ_1p20V_25C.lib
   7213f5429dc354499c8544d1b8807593bc88781abc2d2da8c7f1f4cb883f55d6  pcmrx_typ_1p20V_25C.spef

5 Open items
============

- Power at the workload is 24.89 mW, over release 2.1's target of 24.5 mW (the goal of 33.2 mW is met).
- The new layout needs 1,382 hold cells, over the 980 of release 2.2's target (543 in release 2.2): 831 on functional
  paths and 455 at SRAM pins. Its tree has mostly buffer leaves and a spread of 0.827 ns where release 2.2's had 0.663
  ns; why the builder took that tree on the new placement was not analysed.
- Detailed routing departs from the global route at single endpoints: 2 of the 20 worst setup endpoints moved by over
  0.15 ns (largest 0.179 ns).
- At a release the mutant check counts the main bench alone, 22 of 30, below the bar of 26.
