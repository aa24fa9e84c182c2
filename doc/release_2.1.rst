..
   ============================================================================
   release_2.1.rst
   Release 2.1 of the PCMRX layout: clock tree and route
   ============================================================================

=================
PCMRX Release 2.1
=================

1 Release
=========

Release 2.1 is commit d74d9fc. It is release 2.0's RTL and synthesized netlist with a clock tree planned from the
floorplan and the gates (specification, section 6.4): wire values fitted to an extraction for the estimates, a tree
that aims at 0.15 ns edges, the SRAM lead built by the tree builder on both of a macro's clock pins, register clock
gates that reach far moved beside their registers, and clock nets routed first. The outline, the pads and their order
and row plan 1.1 are release 1.1's. ``runs/clock_2_1.rst`` records the diagnosis of release 2.0, the plan, the
attempts and the figures before and after, and the plan's review is section 9 of the design review. Releases 2.0
(commit f67f188), 1.2 (865b90e), 1.1 (deab49a) and 1.0 (1f46faf) stay buildable from their commits.

2 Verdicts
==========

The table gives the runs of the release commit, on a clean checkout with ``build/`` empty at the start, and the runs
on its build.

=========================================  =================================  ==========================================
Run                                        Verdict                            Notes
=========================================  =================================  ==========================================
S12, ``make signoff``                      ``SIGNOFF PASS``, 30 passed        power goal (23.99 mW), faults 3 of 3,
                                                                              equiv, rtl, bench, gatesim, drc and lvs
                                                                              among them; own checks: scan shift,
                                                                              reset outputs, utilization, decaps,
                                                                              spares and cells without a load
H7, ``make handoff``                       every view written                 parasitics of sign-off pass at 3 corners,
                                                                              on S12's build beside S12
N8, ``make checks-final``                  pass                               timed MBIST and ``mbist_fault`` with the
                                                                              slow-corner SDF, scan shift and reset
                                                                              outputs, on S12's build beside S12
``make clock-report``                      spread in func 0.960 ns, within    on S12's build; shift 1.001 ns, 1 ps over
                                           1.0 ns                             the limit of design review finding R4
``make route-loss``                        worst slack +0.487 ns on the       7 of the 20 worst setup endpoints moved by
                                           global route, +0.613 ns after      over 0.15 ns, the largest by 0.872 ns
                                           detailed routing
=========================================  =================================  ==========================================

S12 took about 105 minutes from the clean checkout to the end of its own checks, layout included, beside N8 and H7.
CI run CI-4, ``.ci/run`` on a clean checkout of commit df2e18f (this release's records on the release commit) with an
empty ``HOME``, passed 9 of 9 steps in 35 minutes. The release run (``signoff run
--release``) was not made: at a release the mutant check counts the main bench alone, which stays at 22 of 30, below
the bar of 26.

3 Figures
=========

Release 2.0's figures are those of its release layout (S11, with ``slack``, ``ir`` and ``power`` of S9's build, which
has the same final DEF), release 2.1's those of S12 unless the row names the flow's timer or a script.

==========================================  ============================  ============================
Figure                                      Release 2.0                   Release 2.1
==========================================  ============================  ============================
Power at the workload                       23.80 mW                      23.99 mW
Clock group                                 10.039 mW                     10.338 mW
Sequential group                            10.649 mW                     10.514 mW
Combinational group                         1.836 mW                      1.895 mW
Macro and pad groups                        0.884, 0.388 mW               0.884, 0.358 mW
Tree cells of ``clk`` (builder)             2,420 in 19 levels            1,651 in 20 levels
Clock gates                                 576 (548 register, 28         576 (548 register, 28
                                            wrapper)                      wrapper)
Arrivals at the registers, func, slow       2.482 to 4.399 ns             2.678 to 3.638 ns
(``make clock-report``)
Spread at the registers, func, slow         1.917 ns (3.160 ns as         0.960 ns
                                            recorded then)
Spread at the registers, func, fast         0.960 ns                      0.556 ns
Spread over every domain, shift, slow       2.015 ns                      1.001 ns
Spread over every domain, shift, fast       1.041 ns                      0.574 ns
SRAM clocks' lead over the registers' mean  0.62 to 1.11 ns               0.70 to 1.13 ns
Setup, every mode, slow corner              +0.027 ns                     +0.624 ns
Setup, shift, slow corner (flow's timer)    +2.052 ns                     +1.959 ns
Hold, every mode, fast corner               +0.149 ns                     +0.153 ns
Hold, every mode, slow corner (flow's       +0.364 ns                     +0.392 ns
timer)
Setup at global route, after detailed       +0.481, -0.309 ns             +0.487, +0.613 ns
route (flow's timer)
Hold at global route, after detailed        +0.079, -0.285 ns             +0.066, +0.057 ns
route, fast corner (flow's timer)
Hold cells in the final layout              3,752                         1,965
Static IR drop, VDD and VSS                 0.14%, 0.10%                  0.14%, 0.11%
Wire length, Metal1 to Metal5               128,918; 638,920; 1,434,558;  161,315; 662,909; 1,525,074;
                                            662,959; 1,353,004 um         633,949; 1,262,512 um
Wire length, total; TopMetal1 and 2         4,218,359 um; 0 um            4,245,759 um; 0 um
Logic cells (sign-off's count)              27,428                        27,428
Cell area (sign-off)                        773,970 um2                   764,245 um2
Starting utilization                        53.10%                        53.10%
Global-route overflow                       3,062 tracks                  2,667 tracks
Coverage, lines and branches                99.6%, 99.4%                  99.6%, 99.4%
Mutants, all and control (both benches)     27 of 30, 18 of 20            27 of 30, 18 of 20
==========================================  ============================  ============================

4 Hand-off views
================

``make handoff`` built the views of the release layout into ``build/handoff`` (run H7, on S12's build). The list gives
each file with its SHA-256, as ``pcmrx.sha256`` holds them. The GDS and the SPEF files carry the date of their
writing, so their checksums change from one build to the next; the final DEF, from which they are written, has
SHA-256 ``9bf0e474690f19d0...``. The abstract and the constraints of every mode equal release 2.0's byte for byte.

.. code-block:: text

   d5f5356790606c06ea1f6747f73f72c06d616e2df1e249a080f8ad06351070f1  pcmrx.gds
   a6cfc5b66ad08a92a4c2e1f1fddfb4e532d972992e0acf560b2a74256489784d  pcmrx.lef
   b9f1a0c0563f64a5c7bfc8d2c05a115dfa77999acdec1dcd3d65e7ffc206a28d  pcmrx.v
   134c2cfbe990980d2d08a1e191b4e4cd4e280daf93df08515db4c533acf8fdbb  pcmrx_common.sdc
   f1a151a4183f314147d8eb7588234c826b8d495d103f6f24ed855deed087ef0f  pcmrx_fast_1p32V_m40C.lib
   6b00d237b80e55cda32645bc3a51e92dd094d76a158cf7c30676f90aebac264e  pcmrx_fast_1p32V_m40C.spef
   31a9713a5ab5896b31fedefe368f71c358387b08776891bb1dd3124d1684b811  pcmrx_func.sdc
   211a97c8dd9e5961fd485c03f19570cb683645e57fbc41c3d824c58d06efb484  pcmrx_mbist.sdc
   e19f20f233e6b2c213cd241a0bae9709f00af14a693346108d4344d2f453a2f2  pcmrx_physical.v
   dd7d3e2b2529a38d3266f0c25cb8fb696021f58001088b47b4c0111faf1bc58f  pcmrx_scan.chains
   7023c6ae13d1cde78031398bcc58a5ffac4979573995600259aa9147688ebd1c  pcmrx_shift.sdc
   f31d06c89179b3334abbfe07db6f2baa8b7d5f3cd57ffff160c871fffaaedfca  pcmrx_slow_1p08V_125C.lib
   4e68334e4f088ed60daf07f33bccc3ef29696d9a22b97f580ecd7bfe9e964614  pcmrx_slow_1p08V_125C.spef
   5b58991950e68dff1d257eccebe978db0169e3f1121c4bd23ce9c98df99aa87c  pcmrx_typ_1p20V_25C.lib
   00d6a2a75738f5639276fa1a20ec6a4aa9bb957f9afdf628dee2f4e8358e380e  pcmrx_typ_1p20V_25C.spef

5 Open items
============

- Detailed routing still departs from the global route at single endpoints: the worst setup slack moved by 0.126 ns
  and the worst hold by 0.009 ns, within the target of 0.15 ns, but 7 of the 20 worst setup endpoints moved by more,
  the largest by 0.872 ns on a lane's ``code`` path. Its nets run through full regions of channel E, where they couple
  at 0.21 to 0.24 fF/um against the route stage's median of 0.17 fF/um, and the estimate puts both clocks of the
  SRAM read paths 0.3 to 0.45 ns late. Five attempts left it open (``runs/clock_2_1.rst``, part 5).
- The spread over every domain in shift mode, which design review finding R4 holds to 1.0 ns, is 1.001 ns at the slow
  corner. The registers behind the test clock multiplexers arrive within ``clk``'s own spread.
- 37 of the 562 register and wrapper read gates still reach a register over 300 um away, up to 1,993 um, because
  their registers stand in two groups far apart. The tree builder made no copies of them when allowed to.
- At a release the mutant check counts only the main bench, which catches 22 of 30, below the bar of 26, so
  ``signoff run --release`` was not made. The extra bench, with probes in the SRAM and clock gate cells, brings the
  count to 27 of 30.
- The main bench's eleven runs took 43 s in S12, against the 40 s that sign-off asks for; the figure follows the
  load of the machine. Six runs must sit through 24 idle frames after a clear, so staying under 40 s at any load
  would mean moving checks between runs, which was not done.
- The starting utilization is 53.10% on the outline that 56% sized at RTL freeze. The physical and floorplan checks
  report the figure and fail above 57%.
