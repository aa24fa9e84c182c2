..
   ============================================================================
   release_2.0.rst
   Release 2.0 of the PCMRX layout: clock gates, all layers
   ============================================================================

=================
PCMRX Release 2.0
=================

1 Release
=========

Release 2.0 is commit f67f188. It is an all-layer layout of the RTL with change C4 of the specification (section
9.2), which release 1.2 made as a metal-only ECO, now in ``rtl/``, ``model/``, ``tb/`` and ``tests/``, and with change
C5, register clock gates made by synthesis (specification, section 10.2). The outline, the pads and their order and
row plan 1.1 are release 1.1's. C4's two registers are scan flip-flops in the chains. Three faults of C4 stand in the
sign-off configuration, and every whole run sees the main bench catch them. ``runs/power_2_0.rst`` records the
breakdown of release 1.2's power, the plan, the attempt and the figures before and after. Releases 1.2 (commit
865b90e), 1.1 (deab49a) and 1.0 (1f46faf) stay buildable from their commits.

2 Verdicts
==========

The table gives the runs of the release commit, on a clean checkout with ``build/`` empty at the start, and the runs
on its build.

=========================================  =================================  ==========================================
Run                                        Verdict                            Notes
=========================================  =================================  ==========================================
S11, ``make signoff``                      ``SIGNOFF PASS``, 30 passed        power goal (23.80 mW), faults 3 of 3,
                                                                              equiv, rtl, bench, gatesim, drc and lvs
                                                                              among them; own checks: scan shift,
                                                                              reset outputs, utilization, decaps,
                                                                              spares and cells without a load
H6, ``make handoff``                       every view written                 parasitics of sign-off pass at 3 corners
N7, ``make checks-final``                  pass                               timed MBIST and ``mbist_fault`` with the
                                                                              slow-corner SDF, scan shift and reset
                                                                              outputs, on S9's build, whose final DEF
                                                                              S11 shares
``make clock-report``                      9 of 9 modes and corners           on S11's build
=========================================  =================================  ==========================================

Two earlier whole runs built the same layout. S9 (commit a0f8719) failed ``sdc``, for want of ``scan_en``'s budget
in the configuration, and ``drc``, on one Metal2 density window of 24.75%; S10 (commit 3e82780) stopped in ``rtl`` on
an assertion that sign-off's RTL reader did not take. Both were fixed before S11 (``runs/power_2_0.rst``, section 3).
CI run CI-3, ``.ci/run`` on a clean checkout of commit f67f188 with an empty ``HOME``, passed 9 of 9 steps in 43
minutes beside S11's layout. The release run (``signoff run --release``) was not made: at a release the mutant
check counts the main bench alone, which stays below the bar of 26 of 30.

3 Figures
=========

Release 1.2's figures are those of run S8 or of run P0's build (``runs/power_2_0.rst``, section 4); release 2.0's
are those of the release layout, whose final DEF S9 and S11 share (``slack``, ``ir`` and ``power`` of S9's build,
the rest of S11).

==========================================  ============================  ============================
Figure                                      Release 1.2                   Release 2.0
==========================================  ============================  ============================
Power at the workload                       39.07 mW (S8)                 23.80 mW
Clock group                                 13.005 mW (P0)                10.039 mW
Sequential group                            22.729 mW (P0)                10.649 mW
Combinational group                         2.055 mW (P0)                 1.836 mW
Macro and pad groups                        0.884, 0.399 mW (P0)          0.884, 0.388 mW
Clock tree cells                            1,806                         2,430
Clock gates                                 28 (SRAM wrappers)            576 (548 register, 28 wrapper)
Gated flip-flops                            896                           3,847
Insertion at the registers, func, slow      1.619 to 4.181 ns             1.240 to 4.399 ns
Spread at the registers, func, slow         2.562 ns                      3.160 ns
Spread at the registers, func, fast         1.048 ns                      1.575 ns
Spread at the registers, shift, slow        1.607 ns                      2.015 ns
Spread at the registers, shift, fast        not measured                  1.041 ns
Setup, func, slow corner                    +0.519 ns                     +0.027 ns
Setup, shift, slow corner                   +17.872 ns                    +2.047 ns
Setup, mbist, slow corner                   +0.519 ns                     +0.027 ns
Hold, func, fast corner                     +0.154 ns                     +0.149 ns
Hold, func, slow corner                     +0.415 ns                     +0.364 ns
Hold, shift, fast corner                    +0.154 ns                     +0.149 ns
Hold, shift, slow corner                    +0.415 ns                     +0.364 ns
Hold, mbist, fast corner                    +0.154 ns                     +0.149 ns
Hold, mbist, slow corner                    +0.415 ns                     +0.364 ns
Static IR drop, VDD and VSS                 0.22%, 0.16% (S8)             0.14%, 0.10%
Wire length, Metal1 to Metal5               91,717; 629,048; 1,427,445;   128,918; 638,920; 1,434,558;
                                            678,097; 1,279,771 um         662,959; 1,353,004 um
Wire length, total; TopMetal1 and 2         4,106,078 um; 0 um            4,218,359 um; 0 um
Logic cells (sign-off's count)              32,032                        27,428
Instances, flip-flops in the chains         80,762; 6,430                 79,118; 6,432
Starting utilization                        56.07%                        53.10%
Global-route overflow                       1,922 tracks (release 1.1)    3,062 tracks
Setup at global route, after detailed       +0.537, +0.540 ns (P9a)       +0.481, -0.309 ns
==========================================  ============================  ============================

4 Hand-off views
================

``make handoff`` built the views of the release layout into ``build/handoff`` in 302 s (run H6, on S11's build).
The list gives each file with its SHA-256, as ``pcmrx.sha256`` holds them. The GDS and the SPEF files carry the date of
their writing, so their checksums change from one build to the next; the final DEF, from which they are written, had
SHA-256 ``d49874bd...`` in S9, S10 and S11. The abstract and the constraints of modes func, mbist and shift equal
release 1.2's byte for byte; ``pcmrx_common.sdc`` holds the synthesis switch and ``scan_en``'s budget.

.. code-block:: text

   fa4ffde8a70499f3e1e2c894b26e31d91b65f1ee75947b76bca55764220ac4c4  pcmrx.gds
   a6cfc5b66ad08a92a4c2e1f1fddfb4e532d972992e0acf560b2a74256489784d  pcmrx.lef
   7a27348d6a75d7d55f53143fb5dcc56bd45993e18b6564518b17a0b1a5c1dbc8  pcmrx.v
   134c2cfbe990980d2d08a1e191b4e4cd4e280daf93df08515db4c533acf8fdbb  pcmrx_common.sdc
   2d32fb493a3dfe0a6836b1b95bc33ac4cd2e19e0490ef4ca4e925e29c0bea680  pcmrx_fast_1p32V_m40C.lib
   f534ac24eaa99c5a7d72ea5c92bed0e533d15e2b26fc01408368c70b9d5a86f0  pcmrx_fast_1p32V_m40C.spef
   31a9713a5ab5896b31fedefe368f71c358387b08776891bb1dd3124d1684b811  pcmrx_func.sdc
   211a97c8dd9e5961fd485c03f19570cb683645e57fbc41c3d824c58d06efb484  pcmrx_mbist.sdc
   450540d38f7015072109aa238d593d301bb8b185b53366f6e7cfe9abb7fceb48  pcmrx_physical.v
   c05d93822eb09f40deca6da47f3860a3b80014723c385c5eec72fa024355f545  pcmrx_scan.chains
   7023c6ae13d1cde78031398bcc58a5ffac4979573995600259aa9147688ebd1c  pcmrx_shift.sdc
   1af43b19386073eaafe12087ebaa198f47cdb0053683c8c80fe1b55986961e14  pcmrx_slow_1p08V_125C.lib
   50b1c262f02e93e8f2d63a1637f3243d81b1bda9019ae86cd7750a91f4c0cf2a  pcmrx_slow_1p08V_125C.spef
   d40a674b70b7fe0d1757c28b27d8de995e78c253d93b98d5cfcd0bad0b62a55c  pcmrx_typ_1p20V_25C.lib
   c95ed6cf9e47ae658f158b561b1271f08312b8a22556dce57e78882cbad0802d  pcmrx_typ_1p20V_25C.spef


5 Open items
============

- The global route overflows its adjusted capacity by 3,062 tracks before detailed routing (release 1.1: 1,922), and
  detailed routing lost 0.79 ns of setup against the global route, which the flow's ECO rounds recovered.
- The main bench alone catches 22 of 30 sign-off mutants, below the release bar of 26, so ``--release`` was not
  run.
- The bench's time follows the machine's load (55 s in S9 at a load of about 20, against 40 s).
- The starting utilization is 53.10% on the outline that 56% sized at RTL freeze.
