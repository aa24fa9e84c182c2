..
   ============================================================================
   release_1.0.rst
   Release 1.0 of the PCMRX layout and its hand-off views
   ============================================================================

=================
PCMRX Release 1.0
=================

1 Release
=========

Release 1.0 is commit 1f46faf: the RTL with changes C1 to C3 of the specification (section 9.2), the frozen outline
of 3367 x 2054 um, and the flow whose ECO ends with a round that repairs slew and capacitance alone. ``make signoff``
on a clean checkout of that commit (whole sign-off run S4) ended with ``SIGNOFF PASS``, and its own checks passed.
The release run, which applies the release bars, failed one check: the mutants, which a release counts on the main
bench alone (section 2). Release 1.0 is therefore not signed off at the release bars, and the repository keeps no
tag for it.

2 Verdicts
==========

The table gives the runs of the release commit.

=========================================  =================================  ==========================================
Run                                        Verdict                            Notes
=========================================  =================================  ==========================================
S4, ``make signoff``, clean checkout       ``SIGNOFF PASS``, 29 passed        own checks: scan shift, reset outputs,
                                                                              utilization, decaps, spares pass
Release, ``signoff run --release``         ``SIGNOFF FAIL``, 29 passed        mutants: 22 of 30 by the main bench
on the build of S4                                                            alone, at least 26 at a release
N3, ``make gates-mbist``                   pass                               timed MBIST and ``mbist_fault`` on the
                                                                              final netlist with the slow-corner SDF
H2, ``make handoff``                       every view written                 checksums pass
=========================================  =================================  ==========================================

The release run took 83 minutes on the build of S4 in its clean checkout. Its mutant check reported this:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 4974 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL pcmrx (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The main bench drives and reads only the chip's ports, and none of its eight survivors over all modules changes a
port (``runs/mutants_tests.rst``, section 7): one is unreachable, four change only idle SRAM pins or loads and reads
whose data is never taken, and three act in cycles or states that no port can sample. The extra bench, whose probes look at
the SRAM and clock gate pins, catches five of them, which is why S4 counts 27 of 30, but a release does not count it.
Four attempts are recorded in ``runs/mutants_tests.rst``: probes in the main bench (refused by the design check),
probes in an extra bench (not counted at a release), a port-level trace of every survivor with a new reset check
(none caught), and more patience for the analysis that sets idle-RAM survivors aside (cut off at the same 21 s of
CPU time).

3 Figures
=========

The figures are those of run S4.

==========================================  ==============================  ======================================
Figure                                      Value                           Source
==========================================  ==============================  ======================================
Setup, worst mode and corner                +0.053 ns                       S4
Hold, worst mode and corner                 +0.102 ns                       S4
Power at the workload                       38.1 mW                         S4
Static IR drop                              0.23% on VDD, 0.15% on VSS      S4
Starting utilization                        56.07% of 1,015,154 um2         S4, ``check-physical``
Logic cells, registers                      32,001 and 6,430                S4
Mutants                                     27 of 30, 18 of 20 in control   S4 (main and extra bench)
Mutants, main bench alone                   22 of 30, 18 of 20 in control   run M5
Coverage                                    99.6% and 99.4%                 S4
DRC, LVS, antennas                          none                            S4
==========================================  ==============================  ======================================

4 Hand-off views
================

``make handoff`` built the views of the release layout into ``build/handoff`` in 238 s (run H2 of
``runs/handoff_first.rst``), from sign-off's extraction at each corner. The list gives each file with its SHA-256, as
``pcmrx.sha256`` holds them.

.. code-block:: text

   76ac3cc19b31aa56990b5496baa5cf5a7950b26d8d9e253c32a648e4a9071470  pcmrx.gds
   a6cfc5b66ad08a92a4c2e1f1fddfb4e532d972992e0acf560b2a74256489784d  pcmrx.lef
   e0aaca526aefcf02d252f23de94cae635810aaa575f5b26956cd382ae5ceb36e  pcmrx.v
   158e53c282ac6449305982622fe7043584f86f6c2b8dd8a77366e8d06036840d  pcmrx_common.sdc
   56031da89574e63432dd59a78bc386c0ae010cf424ab2d84b946a951e71bd5be  pcmrx_fast_1p32V_m40C.lib
   52c3cee74bc026727699288900b525beebbb6d62b3780ae347464818d8f91b94  pcmrx_fast_1p32V_m40C.spef
   31a9713a5ab5896b31fedefe368f71c358387b08776891bb1dd3124d1684b811  pcmrx_func.sdc
   211a97c8dd9e5961fd485c03f19570cb683645e57fbc41c3d824c58d06efb484  pcmrx_mbist.sdc
   4198498663134a39372a421ea1d5fd191a369fced7596893aeca99dea27dc4b6  pcmrx_physical.v
   14c2399a9c2a4d55c15d82b07baf72f2f907f9e857a056cbf92a35d6110fb029  pcmrx_scan.chains
   7023c6ae13d1cde78031398bcc58a5ffac4979573995600259aa9147688ebd1c  pcmrx_shift.sdc
   237a7455f27dc736ac97253b6772bc8ce7bec6a8b2a049481fffad0fd000ccfa  pcmrx_slow_1p08V_125C.lib
   bfe31bff8fa1f271e56dc39f3dbbd436569c0a765e9e13e33fbf9f575a8e481a  pcmrx_slow_1p08V_125C.spef
   65d2fcadd2b36363b66e02adbb22d601a6056ec510ca2136dddc37a737327b82  pcmrx_typ_1p20V_25C.lib
   205d2d2000b7afe9a3fd9444dfd9c9f56a1640cb59d48d52a3662ab3c1ac1701  pcmrx_typ_1p20V_25C.spef

5 Open items
============

- The mutant check at a release (section 2). No pending row stands for it, because the normal run passes the check
  and a row would then fail it.
- The global route overflows its adjusted capacity before detailed routing, mostly where H0 and H1 face each other
  across channel E (``runs/layout_closure.rst``). Detailed routing ends with no violation.
- Eleven clock leaf buffers of the tree drive nothing, left when the SRAM clock taps moved
  (``runs/final_netlist_tests.rst``, section 6).
- The main bench's eleven runs take 58 s together, above the 40 s that sign-off asks for.
