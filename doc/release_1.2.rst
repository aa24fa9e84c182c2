..
   ============================================================================
   release_1.2.rst
   Release 1.2 of the PCMRX layout: change C4 as a metal-only ECO
   ============================================================================

=================
PCMRX Release 1.2
=================

1 Release
=========

Release 1.2 is commit 865b90e. It adds change C4 of the specification (section 9.2): configuration word 2, bit 10,
``hold_residual``, holds a call's residual taps 32 to 47 while its echo taps adapt (specification, section 3.1; PCMRX
Interface, section 6). It is a metal-only ECO: release 1.1's final layout, rebuilt from this commit and shown by its
DEF's SHA-256 to be the one that run S6 signed off, is patched from its spare groups in Metal1 to Metal5 and their
vias, with every cell, fill and decap cell included, in its place and TopMetal1 and TopMetal2 as they were. The first
patch met timing, so no all-layer ECO was made.

``rtl/``, ``tb/``, ``model/`` and ``tests/`` hold release 1.1, so ``make layout`` and ``make signoff-base`` still
build and sign off release 1.1. The change is ``eco/c4_rtl.diff`` and ``eco/c4_test.diff`` (applied to a copy of the
project in ``build/eco/src``) and the gate-level patch ``eco/c4_gates.patch`` (applied by ``eco/apply_gates.tcl`` to
release 1.1's final database). ``make signoff`` builds release 1.2's layout and signs it off with
``signoff/pcmrx_eco.toml``, which holds the same locked limits, a ``[frozen]`` table against the start database and
goals that hold cells added, removed, resized and moved at 0. ``runs/eco_1_2.rst`` records the patch, its cells and
nets, its paths and the comparison with release 1.1. Releases 1.0 (commit 1f46faf) and 1.1 (commit deab49a) stay
buildable from their commits.

2 Verdicts
==========

The table gives the runs of the release commit, on a clean checkout with ``build/`` empty at the start.

=========================================  =================================  ==========================================
Run                                        Verdict                            Notes
=========================================  =================================  ==========================================
S8, ``make signoff``                       ``SIGNOFF PASS``, 30 passed        frozen, equiv, rtl, bench, gatesim and
                                                                              goals among them; own checks: scan
                                                                              shift, reset outputs, utilization,
                                                                              decaps, spares and cells without a load
                                                                              pass
``make eco-equiv``                         proved (exit 0)                    final netlist against the changed RTL,
                                                                              every register
N6, ``make eco-checks-final``              pass                               timed MBIST and ``mbist_fault`` with the
                                                                              slow-corner SDF, scan shift and reset
                                                                              outputs, on the final netlist
H5, ``make eco-handoff``                   every view written                 parasitics of sign-off pass at 3 corners
=========================================  =================================  ==========================================

Run S7, ``make signoff`` on a clean checkout of commit 0e64fe1, the same layout without the goals, also ended with
``SIGNOFF PASS`` (``runs/eco_1_2.rst``). The release run (``signoff run --release``) was not made: at a release the
mutant check counts the main bench alone, which catches 22 of 30 mutants in release 1.1 and in release 1.2, below the
bar of 26.

3 Figures
=========

Release 1.1's figures are those of run S6; release 1.2's are S8's unless the table names another run.

==========================================  ==============================  ==============================
Figure                                      Release 1.1 (S6)                Release 1.2
==========================================  ==============================  ==============================
Setup, worst mode and corner                +0.519 ns                       +0.519 ns
Hold, worst mode and corner                 +0.154 ns                       +0.154 ns
Paths through the patch, setup / hold       none                            +2.167 / +0.159 ns (S8's
                                                                            layout, ``eco_paths.log``)
Power at the workload                       39.03 mW                        39.07 mW
Static IR drop                              0.22% on VDD, 0.16% on VSS      0.22% on VDD, 0.16% on VSS
Wire length                                 4,100,451 um, none on TopMetal  4,106,078 um, none on TopMetal
Instances; logic cells by sign-off's count  80,762; 32,001                  80,762; 32,032
Cells added, removed, resized, moved        (start)                         0, 0, 0, 0
Nets rerouted                               (start)                         90: 19 new, 71 changed
Spare cells used                            0 of 720                        19 of 720, in 6 groups
Registers outside the scan chains           0 in use                        2 spare flip-flops
Coverage, lines and branches (both benches) 99.6% and 99.4%                 99.6% and 99.4%
Coverage, main bench alone                  99.5% and 99.2% (run C1)        99.5% and 99.2%
Mutants, all and control (both benches)     27 of 30, 18 of 20              27 of 30, 18 of 20
DRC, LVS, antennas                          none                            none
==========================================  ==============================  ==============================

4 Hand-off views
================

``make eco-handoff`` built the views of the release 1.2 layout into ``build/eco/handoff`` in about 100 s (run H5).
The list gives each file with its SHA-256, as ``pcmrx.sha256`` holds them. The abstract, the constraints and the scan
chains are those of release 1.1 (run H3), byte for byte. The GDS and the SPEF files carry the date of their writing,
so their checksums change from one build to the next; the final DEF, from which they are written, had SHA-256
``18de01bf...`` in both S7 and S8, and the netlists are the same in both.

.. code-block:: text

   b0e44a33072a4e458f61070e744c70c9300c40ba0c9a338ba6f1e862294ad6e8  pcmrx.gds
   a6cfc5b66ad08a92a4c2e1f1fddfb4e532d972992e0acf560b2a74256489784d  pcmrx.lef
   0846e9fc3378a2655424d1b8db644266f29d99d1b9ce145e096b59260c316285  pcmrx.v
   158e53c282ac6449305982622fe7043584f86f6c2b8dd8a77366e8d06036840d  pcmrx_common.sdc
   108f21ee0868b28e2c1346ef12e6fbd36f0371b3847ff028e7a69701d7706731  pcmrx_fast_1p32V_m40C.lib
   985c9672cee93ff17a64bcb111a7123915b48d840929f2d68aafbe90b048f06b  pcmrx_fast_1p32V_m40C.spef
   31a9713a5ab5896b31fedefe368f71c358387b08776891bb1dd3124d1684b811  pcmrx_func.sdc
   211a97c8dd9e5961fd485c03f19570cb683645e57fbc41c3d824c58d06efb484  pcmrx_mbist.sdc
   3be5c5c826cedba86f8c7b5611c0e151605e6c2832149338abd43446695b3037  pcmrx_physical.v
   4bdaf68a6900acd3315eab52267e2865c76cf3d1ab37503216048ce5e0fbc7e6  pcmrx_scan.chains
   7023c6ae13d1cde78031398bcc58a5ffac4979573995600259aa9147688ebd1c  pcmrx_shift.sdc
   720a329deb71e9e4b82ab978a7888f403667c0b2d0c5da011799e7166cc07394  pcmrx_slow_1p08V_125C.lib
   ab611ed8dbb9773e70aa1d191a82cffb7137240c36ee2f81a737f5ecd7455755  pcmrx_slow_1p08V_125C.spef
   6e275f4ad655f0918a782f826327436baaa118f1422604f4ebbe4dfcf9f43fab  pcmrx_typ_1p20V_25C.lib
   4697f7ed8022d46aa8d5131452cc260a084fb8714bc182bb1a7069d51607d156  pcmrx_typ_1p20V_25C.spef

5 Open items
============

- The global route of release 1.1's layout overflows by 1,922 tracks before detailed routing (``doc/release_1.1.rst``,
  section 3). The ECO rerouted 90 nets on that layout and did not change it.
- The mutant check at a release: the main bench alone catches 22 of 30 mutants, below the bar of 26, so a release
  run (``--release``) would fail it. The extra bench with the SRAM and clock gate probes brings the count to 27 of 30.
- Sign-off's mutant draw put no mutant into the logic of change C4; the hold checks were seen to fail on twelve bad
  copies of the RTL and the case, which were made once and are not in the repository (PCMRX Verification, section
  2.1).
- The two new registers stand outside the scan chains, so scan patterns neither load nor observe them.
- ``rtl`` in sign-off left 122 compare points of the BMU's multiplier to random simulation; the flow's equivalence
  prover proved them (``make eco-equiv``).
