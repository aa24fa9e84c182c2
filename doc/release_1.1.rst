..
   ============================================================================
   release_1.1.rst
   Release 1.1 of the PCMRX layout and its hand-off views
   ============================================================================

=================
PCMRX Release 1.1
=================

1 Release
=========

Release 1.1 is commit deab49a: the RTL of release 1.0 (changes C1 to C3 of the specification, section 9.2), the
frozen outline of 3367 x 2054 um and the same pad ring, laid out on row plan 1.1 (specification, section 9.3). The
plan turns H1's pins to band M and moves M0 to the east column, keeps the spare groups' sites free in three-row
strips, halves the SRAM grid's Metal5 stripes and takes layer adjustments derived from what the detailed router
filled. The flow now removes cells left without a load, takes back SRAM clock tap moves that worsen timing, repairs
hold to 0.12 ns in the ECO, and fills Metal5 over the SRAMs. ``make signoff`` on a clean checkout of the commit
(whole sign-off run S6) ended with ``SIGNOFF PASS``, and its own checks passed. Release 1.0 (commit 1f46faf) stays
buildable from its commit.

2 Verdicts
==========

The table gives the runs of the release commit.

=========================================  =================================  ==========================================
Run                                        Verdict                            Notes
=========================================  =================================  ==========================================
S6, ``make signoff``, clean checkout       ``SIGNOFF PASS``, 29 passed        own checks: scan shift, reset outputs,
                                                                              utilization, decaps, spares and cells
                                                                              without a load pass
N4, ``make checks-final``                  pass                               timed MBIST and ``mbist_fault`` on the
on S5's build, the same final netlist                                         final netlist with the slow-corner SDF,
                                                                              scan shift and reset outputs
H3, ``make handoff``                       every view written                 checksums pass
=========================================  =================================  ==========================================

Run S5, the same layout on commit 6108487, failed only the Metal5 density rule over the macro rows, which the fill of
commit deab49a mends (``runs/signoff_third.rst``). The release run (``signoff run --release``) was not repeated: its
one failure in release 1.0, the mutants counted on the main bench alone (22 of 30, at least 26), concerns the
testbench, which release 1.1 did not change.

3 Targets of the release
========================

The table gives the targets of release 1.1 against release 1.0. Global-route figures are the flow's, at plan 1.1's
layer adjustments unless stated; slack is sign-off's.

==========================================  ==========================  ==========================  ============
Target                                      Release 1.0                 Release 1.1                 Met
==========================================  ==========================  ==========================  ============
No global-route overflow before detailed    33,353 tracks (7,746 at     1,922 tracks                no
routing                                     plan 1.1's adjustments)
Detailed routing within about 0.1 ns of     -0.674 against -0.109 ns    +0.540 against +0.537 ns    yes
the global route's setup
Setup after the ECO, no worse than 1.0      +0.053 ns                   +0.519 ns                   yes
Hold after the ECO, no worse than 1.0       +0.102 ns                   +0.154 ns                   yes
No cell without a load                      11 clock leaf buffers       none                        yes
==========================================  ==========================  ==========================  ============

The overflow target was missed by 1,922 tracks, 0.05% of the route's resources. It lies in channel V's east column,
where S2 and S5 face each other and the survivor words run to the traceback (650 tracks), in row 4's first gap, which
carries the wires between band M and channel V (472), and in band M's west column in front of M1 (318). Twelve
layout runs (``runs/floorplan_1_1.rst``) tried whole spare strips kept free of logic, blocked gap mouths and other
channel heights; each either raised the overflow or lost setup at global route, and the runs differ from one
placement to the next by more than most of the changes. Detailed routing ends with no violation and loses no slack
against the global route, and release 1.1 improves on release 1.0 in overflow (by 75% at equal adjustments) and in
the slack lost in detailed routing (0.565 ns to none), so it is released.

4 Figures
=========

The figures are those of run S6 unless the table names another run.

==========================================  ==============================  ======================================
Figure                                      Value                           Source
==========================================  ==============================  ======================================
Setup, worst mode and corner                +0.519 ns                       S6
Hold, worst mode and corner                 +0.154 ns                       S6
Power at the workload                       39.0 mW                         S6
Static IR drop                              0.22% on VDD, 0.16% on VSS      S6
Wire length                                 4.10 m, none on TopMetal        S6
Starting utilization                        56.07% of 1,015,154 um2         S6, ``check-physical``
Logic cells, registers                      32,001 and 6,430                S6
Mutants                                     27 of 30, 18 of 20 in control   S6 (main and extra bench)
Coverage                                    99.6% and 99.4%                 S6
DRC, LVS, antennas                          none                            S6
==========================================  ==============================  ======================================

5 Hand-off views
================

``make handoff`` built the views of the release layout into ``build/handoff`` in 230 s (run H3 of
``runs/handoff_first.rst``), from sign-off's extraction at each corner. The list gives each file with its SHA-256, as
``pcmrx.sha256`` holds them.

.. code-block:: text

   9ad5d2c337abe6748d52ea100b93b43d47c3aba8ad868aacc967d42707a41a93  pcmrx.gds
   a6cfc5b66ad08a92a4c2e1f1fddfb4e532d972992e0acf560b2a74256489784d  pcmrx.lef
   465c2e11d4cc7bc8a85a186c7b96e75400a6f4a538f05620093c960efdbbcbd5  pcmrx.v
   158e53c282ac6449305982622fe7043584f86f6c2b8dd8a77366e8d06036840d  pcmrx_common.sdc
   5897a56a48168431cf7274a1ffe7b6c4d4e3c8a97bde5dabc08afaa777efe784  pcmrx_fast_1p32V_m40C.lib
   3fb68ea92818c814384186f96c7f2c78a879f3a66e7bcca0c8ddce7a04b3382f  pcmrx_fast_1p32V_m40C.spef
   31a9713a5ab5896b31fedefe368f71c358387b08776891bb1dd3124d1684b811  pcmrx_func.sdc
   211a97c8dd9e5961fd485c03f19570cb683645e57fbc41c3d824c58d06efb484  pcmrx_mbist.sdc
   504b87b46515ecff340504616602054159be42b227eed70ac82b5a4b34e46e0f  pcmrx_physical.v
   4bdaf68a6900acd3315eab52267e2865c76cf3d1ab37503216048ce5e0fbc7e6  pcmrx_scan.chains
   7023c6ae13d1cde78031398bcc58a5ffac4979573995600259aa9147688ebd1c  pcmrx_shift.sdc
   f427484456e96eec1d1730b317219fee4f174f9161f7716f2024d3251b255004  pcmrx_slow_1p08V_125C.lib
   5ecf40a53c72d162f1a25b9866f969ba3bd0488bd6fdfaf81d4bca443aff30d7  pcmrx_slow_1p08V_125C.spef
   5b9cf2cf6738b6713f343c46f5f033e38aa19eed4fc892f68ccb8eefeff0c9fc  pcmrx_typ_1p20V_25C.lib
   b8d2c18c268efb223f70f87af643d999d481108520c9ceac3bc7b85a00c5002b  pcmrx_typ_1p20V_25C.spef

6 Open items
============

- The global route overflows by 1,922 tracks before detailed routing (section 3).
- The mutant check at a release: the main bench alone catches 22 of 30 (``runs/mutants_tests.rst``), and the release
  run was not repeated.
- The main bench's eleven runs took 38.0 s in S6 and 50.0 s in S5, against the 40 s that sign-off asks for; the
  figure follows the load of the machine. Commit 15e9ee8, after the release commit, cuts the bench's simulated time
  by 6% with every check kept and the coverage and mutant counts unchanged (run B1, ``runs/bench_time.rst``); six runs
  must sit through 24 idle frames after a clear, so staying under 40 s at any load would mean moving checks between
  runs, which was not done.
