..
   ============================================================================
   release_2.2.rst
   Release 2.2 of the PCMRX layout: gate copies and scan order
   ============================================================================

=================
PCMRX Release 2.2
=================

1 Release
=========

Release 2.2 is commit a13c9fd. It is release 2.1's RTL, synthesized netlist, outline, pads and row plan 1.1 with two
changes in the tree stage (specification, sections 6.4 and 7.1): a register or wrapper read gate whose registers
stand in groups far apart gets a copy for each group beside it, and once the tree is built each scan chain is ordered
by it. ``runs/clock_2_2.rst`` records the breakdown of release 2.1's hold cells, the plan, four layout attempts and the
figures before and after, and the plan's review is section 10 of the design review. Releases 2.1 (commit d74d9fc), 2.0
(f67f188), 1.2 (865b90e), 1.1 (deab49a) and 1.0 (1f46faf) stay buildable from their commits.

2 Verdicts
==========

The table gives the runs of the release commit, on a clean checkout with ``build/`` empty at the start, and the runs
on its build.

=========================================  =================================  ==========================================
Run                                        Verdict                            Notes
=========================================  =================================  ==========================================
S13, ``make signoff``                      ``SIGNOFF PASS``, 30 passed        power goal (26.21 mW), faults 3 of 3,
                                                                              equiv, rtl, bench, gatesim, drc and lvs
                                                                              among them; own checks: scan shift,
                                                                              reset outputs, utilization, decaps,
                                                                              spares and cells without a load
H8, ``make handoff``                       every view written                 parasitics of sign-off pass at 3 corners,
                                                                              on S13's build beside S13
N9, ``make checks-final``                  fail: ``mbist_fault``              timed MBIST (2,655 s), scan shift and
                                                                              reset outputs pass; ``mbist_fault`` stopped
                                                                              on the bench's probe count, "macro T0 has
                                                                              5 read clock gate probes, expected 1"
N10, ``make gates-run TEST=mbist_fault``   pass (893 s)                       on S13's build with the probe of commit
                                                                              73810f8, which checks each copy of a read
                                                                              gate against the gate
``make clock-report``                      spread 0.663 ns in func and in     on G3's build, whose final DEF is S13's
                                           shift, within 1.0 ns
``make clock-breakdown``                   no gate over 300 um, largest 255   on G3's build
                                           um
``make hold-report`` (K2)                  543 hold cells, 26 on chain links  on G3's build
``make route-loss``                        worst slack +0.334 ns on the       2 of the 20 worst setup endpoints moved by
                                           global route, +0.503 ns after      over 0.15 ns, the largest by 0.191 ns;
                                           detailed routing                   on G3's build
=========================================  =================================  ==========================================

The bench's probe (``tb/read_gate_probe.sv``, not a locked file) registered every copy of a wrapper's read gate as
a probe of its macro, so N9's ``mbist_fault`` failed on the count, not on the design. Commit 73810f8, after the release
commit, leaves the copies out of the count and checks in every cycle that each copy's enable equals its gate's. The
design and layout are unchanged by it, and the whole sign-off was not run again on that commit.

S13 took about 101 minutes from the clean checkout to the end of its own checks, layout included, beside N9 and H8. CI run
CI-5, ``.ci/run`` on a clean checkout of commit 8f3f072 with an empty ``HOME``, passed 10 of 10 steps in 1,210 s. The
release run (``signoff run --release``) was not made: at a release the mutant check counts the main bench alone, which
stays at 22 of 30, below the bar of 26.

3 Figures
=========

Release 2.1's figures are those of S12 and release 2.2's those of S13, unless the row names the flow's timer or a
script.

================================================  =============================  =============================
Figure                                            Release 2.1                    Release 2.2                  
================================================  =============================  =============================
Power at the workload                             23.99 mW                       26.21 mW
Clock group                                       10.338 mW                      12.427 mW
Sequential group                                  10.514 mW                      10.651 mW
Combinational group                               1.895 mW                       1.893 mW
Macro and pad groups                              0.884, 0.358 mW                0.884, 0.358 mW
Setup, every mode, slow corner                    +0.624 ns                      +0.502 ns
Setup, shift, slow corner                         +1.955 ns                      +1.501 ns
Hold, every mode, fast corner                     +0.153 ns                      +0.155 ns
Hold, every mode, slow corner                     +0.392 ns                      +0.380 ns
Static IR drop, VDD                               0.14% (1.69 mV)                0.15% (1.79 mV)
Wire (um): Metal1 to Metal5, final                161,315; 662,909; 1,525,074;   181,769; 672,032; 1,529,212;
                                                  633,949; 1,262,512             657,164; 1,239,009
Wire, total                                       4,245,759 um                   4,279,186 um
Logic cells (sign-off's count)                    27,428                         27,428
Placed cells (sign-off's count)                   42,407                         41,327
Cell area (sign-off)                              764,245 um2                    752,671 um2
Coverage, lines and branches                      99.6%, 99.4%                   99.6%, 99.4%
Bench runs, RTL                                   43 s                           46 s
Register and wrapper read gates                   562                            644 (82 copies of 58 gates)
Gates reaching a register over 300 um             37, largest 1,993 um           none, largest 255 um
Spread at the registers, func, slow (make clock-  0.960 ns                       0.663 ns
report)
Spread over every domain, shift, slow             1.001 ns                       0.663 ns
Tree cells of clk (builder)                       1,651 in 20 levels             1,929 in 20 levels
Hold cells in the final layout                    1,965 (1,204 on chain links)   543 (26 on chain links)
Global-route overflow                             2,667 tracks                   2,788 tracks
================================================  =============================  =============================

4 Hand-off views
================

``make handoff`` built the views of the release layout into ``build/handoff`` (run H8, on S13's build). The list gives
each file with its SHA-256, as ``pcmrx.sha256`` holds them. The GDS and the SPEF files carry the date of their
writing, so their checksums change from one build to the next; the final DEF, from which they are written, has
SHA-256 ``c6ded1a54881c600...``. The abstract and the constraints of every mode equal release 2.1's byte for byte.
The chain file gives each chain's falling-edge groups and shift cycles, and chain 6 now loads in 916 cycles.

.. code-block:: text

   039280935f49affc8216fe7d56172c7d31938fefe97279185e5cc6dfffc9722a  pcmrx.gds
   a6cfc5b66ad08a92a4c2e1f1fddfb4e532d972992e0acf560b2a74256489784d  pcmrx.lef
   c9308a42c00ddd243a6079dd1b644863d1a13bb18a3259205c822006e4169a28  pcmrx.v
   134c2cfbe990980d2d08a1e191b4e4cd4e280daf93df08515db4c533acf8fdbb  pcmrx_common.sdc
   ef6f69e74fc66aa559a26881bd9b49ad11a6a17d5327be223caa9f5fb1c548e3  pcmrx_fast_1p32V_m40C.lib
   84b3f05e32d76e4503ba0171376d68ad88f468ea4f1e390b153b27b424815012  pcmrx_fast_1p32V_m40C.spef
   31a9713a5ab5896b31fedefe368f71c358387b08776891bb1dd3124d1684b811  pcmrx_func.sdc
   211a97c8dd9e5961fd485c03f19570cb683645e57fbc41c3d824c58d06efb484  pcmrx_mbist.sdc
   09ca76cb9d909b32264450d60c01e046d416fe5e9041a8fa59187285a9b41847  pcmrx_physical.v
   ae6aa4a69a07d163c2b55123aff6d1711162065ee341de7a0bf1cff153d8d91a  pcmrx_scan.chains
   7023c6ae13d1cde78031398bcc58a5ffac4979573995600259aa9147688ebd1c  pcmrx_shift.sdc
   7a39100a9bba9d334eb983ae5a3ef95e21d1543291c03378f47cb5357382c459  pcmrx_slow_1p08V_125C.lib
   d7ba4bfc674c54c3ea09fc6eb6f441e165faea33b963bc2bfad34d6edf828ce5  pcmrx_slow_1p08V_125C.spef
   b536d91222afbf11b754fc84a144553cf371d86c979c04f543b602708e8e3416  pcmrx_typ_1p20V_25C.lib
   96768e74f791ca113dfb1f7a4f198413c542127fe96a531c4f93b5669a49c5a6  pcmrx_typ_1p20V_25C.spef

5 Open items
============

- Power at the workload is 26.21 mW, over release 2.1's target of 24.5 mW (the goal of 33.2 mW is met). The clock
  group rose from 10.34 to 12.43 mW. The tree builder drives the free flip-flops from leaves of sizes 8 and 16 (257
  leaves, 3.07 mW of S13's power) where release 2.1 had size 2 (305 leaves, 1.76 mW), and the buffers above them
  drive those larger inputs. The chain order does not touch the clock, and the trunk's wire is unchanged (137.5 against
  138.5 mm). Layout attempts G1 and G2 measured 26.41 and 26.27 mW. G5, with the builder held to buffers, took sizes
  2 to 8 for most of those leaves and measured 25.18 mW after the release run, the best figure and still over the
  target.

- Detailed routing still departs from the global route at single endpoints, less than in release 2.1: 2 of the 20
  worst setup endpoints moved by over 0.15 ns (largest 0.191 ns, against 7 and 0.872 ns), and the worst setup slack
  moved by +0.169 ns (``make route-loss`` on G3's build). The estimate still puts the clocks of the SRAM read paths
  0.25 to 0.44 ns later than the extraction.
- CI sits at the edge of its 20 minutes: 1,167 s in CI run CI-6 (commit 9b07b28) and 1,210 s in CI-5, at the load of
  other runs beside it. The coverage and mutant run sets the time: its four testbench compiles each take 12 to 15.5
  minutes on one core.
- The SRAM pins are now the largest class of hold cells (238). At the fast corner the macros' input hold of 0.38 to
  0.39 ns exceeds the clock lead there plus a register's clock-to-output.
- A gate moved to its registers in layout attempt G2 ended 1.7 mm from them after the tree stage's own reach check, by
  a later step of that stage whose cause was not found. The release layout has no such gate, and only ``make
  clock-breakdown`` on the final layout would catch a repeat.
- At a release the mutant check counts only the main bench, which catches 22 of 30, below the bar of 26, so
  ``signoff run --release`` was not made. The extra bench, with probes in the SRAM and clock gate cells, brings the
  count to 27 of 30.
- The main bench's eleven runs took 46 s in S13, against the 40 s that sign-off asks for; the figure follows the
  load of the machine. The locked bench stays as it is.
- The starting utilization is 53.10% on the outline that 56% sized at RTL freeze. The physical and floorplan checks
  report the figure and fail above 57%.
