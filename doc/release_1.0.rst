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

Release 1.0 is the layout of commit d03e90e: the RTL with changes C1 to C3 of the specification (section 9.2), the
frozen outline of 3367 x 2054 um, and the flow that times every mode at every corner as sign-off does. The release is
not signed off. Section 2 gives the verdicts of the whole sign-off runs, section 3 the figures, section 4 the views and
section 5 what is open.

2 Verdicts
==========

The table gives the whole sign-off runs from clean checkouts (``make signoff``) that lead to the release.

=====  ========  ===============================  ===================================================================
Run    Commit    Verdict                          Failed
=====  ========  ===============================  ===================================================================
S2     273a855   ``SIGNOFF FAIL``, 28 passed      goals: the die was 3367 x 2058 um, one row over the outline of RTL
                                                  freeze
S3     d03e90e   ``SIGNOFF FAIL``, 28 passed                       electrical: one net over 300 fF, its load pin (M0 ``A_DIN[7]``) at
                                                  0.676 ns of slew against 0.595 ns
=====  ========  ===============================  ===================================================================

The release run with ``signoff run signoff/pcmrx.toml --release`` was not made. At a release the mutant check counts
the main bench alone, which catches 24 of 30 mutants (run M4 of ``runs/mutants_tests.rst``), below the bar of 26, so
that run would fail.

3 Figures
=========

The figures below are those of run S2, whose layout differs from the release by one row of channel V, and of the flow
on the release layout.

==========================================  ==============================  ======================================
Figure                                      Value                           Source
==========================================  ==============================  ======================================
Setup, worst mode and corner                +0.208 ns                       S2
Hold, worst mode and corner                 +0.101 ns                       S2
Setup and hold on the release layout        +0.041 ns and +0.102 ns         flow final report, commit d03e90e
Power at the workload                       39.5 mW                         S2
Static IR drop                              0.23% on VDD, 0.15% on VSS      S2
Starting utilization                        56.10% of 1,015,154 um2         floorplan of commit d03e90e
Logic cells, registers                      32,001 and 6,430                S2
Mutants, coverage                           27 of 30; 99.6% and 99.4%       S2
DRC, LVS, antennas                          none                            S2
==========================================  ==============================  ======================================

4 Hand-off views
================

``make handoff`` built the views of the release layout into ``build/handoff`` in 273 s, from sign-off's extraction at
each corner. The list gives each file with its SHA-256, as ``pcmrx.sha256`` holds them.

.. code-block:: text

   862b3aacb7c0222ac8db35c7d19cb029174fce40f725f9ce1a35699b2b225350  pcmrx.gds
   a6cfc5b66ad08a92a4c2e1f1fddfb4e532d972992e0acf560b2a74256489784d  pcmrx.lef
   56bff086fee5278a9946a497db339eb0f2feea09b0fb7d00c73b5d63fd05afe0  pcmrx.v
   158e53c282ac6449305982622fe7043584f86f6c2b8dd8a77366e8d06036840d  pcmrx_common.sdc
   ec711afa54eb12df48b5b36c27b7b4db4b9631b1daa52dc0b3742e190be8331b  pcmrx_fast_1p32V_m40C.lib
   73e5a7f4775a7e4c1a12c575ceda0ffaa686a9a63356aaaa89cfa7ef4ae3e972  pcmrx_fast_1p32V_m40C.spef
   31a9713a5ab5896b31fedefe368f71c358387b08776891bb1dd3124d1684b811  pcmrx_func.sdc
   211a97c8dd9e5961fd485c03f19570cb683645e57fbc41c3d824c58d06efb484  pcmrx_mbist.sdc
   aeee4fdd09790debe845cea7cb79d1087d603fe039b7acd1caff867d46ab3a40  pcmrx_physical.v
   14c2399a9c2a4d55c15d82b07baf72f2f907f9e857a056cbf92a35d6110fb029  pcmrx_scan.chains
   7023c6ae13d1cde78031398bcc58a5ffac4979573995600259aa9147688ebd1c  pcmrx_shift.sdc
   aa6fc6bb6af0e483ce74a6e49851fb6b41c2894914de86538236d2f6a6761ccd  pcmrx_slow_1p08V_125C.lib
   cce5552e68f97dfbd2710e5c58c2be5dd03c9e17e91944b795be08f8bb82ea4f  pcmrx_slow_1p08V_125C.spef
   a45ad26c9ddb62363771c8ee1c5cbb8261ef0936918b1f5c579c33e3b8a6feae  pcmrx_typ_1p20V_25C.lib
   14bf38cea9bc3458cc7abfd17929f83623aa4a6c66ac043964e83ef9db849383  pcmrx_typ_1p20V_25C.spef

5 Open items
============

- The electrical item of run S3 (``signoff/pending``), one net after the third ECO round.
- The global route overflows its adjusted capacity before detailed routing, mostly where H0 and H1 face each other
  across channel E (``runs/layout_closure.rst``). Detailed routing ends with no violation.
- The mutant check of a release run (section 2).
- Two clock leaf buffers of the tree drive nothing, left when the SRAM clock taps moved
  (``runs/final_netlist_tests.rst``).
- The repository keeps no tag, since the release is not signed off.
