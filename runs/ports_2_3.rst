..
   ============================================================================
   ports_2_3.rst
   Release 2.3: the output delay of tdm_tx against the falling edge
   ============================================================================

=================================================
Release 2.3 Output Delay of ``tdm_tx``
=================================================

1 The constraint
================

The highways change their data at the rising edge of ``tdm_bclk`` and sample it at the falling edge in the middle of
the bit period (interface description, section 2), and ``tdm_tx`` changes on the rising edge (section 1). The far end
therefore samples ``tdm_tx`` at the falling edge, and the specification's output delay of 220 ns counts back from that
edge: 244.141 - 220 = 24.141 ns are left from the rising edge at the ``tdm_bclk`` pin to ``tdm_tx`` at its pin.

Up to release 2.2, ``constraints/pcmrx_common.sdc`` gave ``set_output_delay -clock tdm_bclk -max 220.0`` and ``-min 0.0``
on ``tdm_tx*`` without ``-clock_fall``. The timer then took the next rising edge as the capture edge and required
``tdm_tx`` 488.281 - 220 = 268.281 ns after launch (268.031 ns with the 250 ps of setup uncertainty), so any clock-to-pin
delay up to 268 ns passed and the 220 ns bounded nothing. Sign-off's sdc check compares the delays' values with the
specification's and passed (31 of 31 in S13); the edge is not part of its comparison. Commit bb42f09 puts
``-clock_fall`` on both output delays in func and mbist, the modes that have them. In shift mode the highway pins keep
their bound of one shift period. The inputs were right already: 200 ns from the rising edge, captured at the falling
edge.

2 Paths before and after
========================

``make port-paths`` (``scripts/port_paths.tcl``, commit be73eec) times the four ``tdm_tx`` paths, setup and hold, in
func and mbist at the three corners, from a final layout and the extraction of each corner, under the committed
constraints or, with ``PORT_SDC_DIR``, under another copy of them. It fails on a missing or unread figure or a negative
slack. With the output delay raised to 240 ns in a copy of the constraints it failed, as it should, with setup slack
-3.094 to -3.258 ns at the slow corner on S14's layout.

The release 2.2 layout was rebuilt from a clean checkout of commit a13c9fd (``make finish``, 7 threads): its final DEF
has SHA-256 ``c6ded1a54881c600...``, that of S13, so it is the release layout. It was timed under a13c9fd's
constraints (before, run P1) and under bb42f09's (after, run P2), and S14's layout under bb42f09's (run P3). The table
gives the worst of the four ports in func; mbist gives the same figures to the picosecond. Times in ns from the
launching rising edge of ``tdm_bclk`` at its source; setup uncertainty 0.25 ns and hold uncertainty 0.05 ns.

=========================  ======  ===============================  ===============================
Layout and constraints     Corner  Setup: arrival, required, slack  Hold: arrival, required, slack
=========================  ======  ===============================  ===============================
release 2.2, a13c9fd (P1)  slow    7.142, 268.031, +260.889         5.900, 0.050, +5.850
release 2.2, a13c9fd (P1)  typ     4.389, 268.031, +263.642         3.449, 0.050, +3.399
release 2.2, a13c9fd (P1)  fast    3.000, 268.031, +265.031         2.281, 0.050, +2.231
release 2.2, bb42f09 (P2)  slow    7.142, 23.891, +16.748           494.181, 244.190, +249.991
release 2.2, bb42f09 (P2)  typ     4.389, 23.891, +19.501           491.730, 244.190, +247.540
release 2.2, bb42f09 (P2)  fast    3.000, 23.891, +20.890           490.562, 244.190, +246.371
S14, bb42f09 (P3)          slow    7.149, 23.891, +16.742           494.254, 244.190, +250.063
S14, bb42f09 (P3)          typ     4.380, 23.891, +19.511           491.759, 244.190, +247.569
S14, bb42f09 (P3)          fast    2.982, 23.891, +20.908           490.569, 244.190, +246.379
=========================  ======  ===============================  ===============================

The required time moved from 268.031 to 23.891 ns: the capture edge is now the falling edge at 244.141 ns. The hold
check now compares the next launch (488.281 ns) with that falling edge, since the far end needs the bit held past its
sample, and no longer the same rising edge. Of the 6.984 ns of ``tdm_tx[3]`` in P3 at the slow corner, 1.797 ns are
the clock from the source to the transmit flip-flop (0.297 ns of the board driver, the input pad, two inverters, the
test-mode multiplexer and five tree buffers), 0.622 ns the flip-flop and an inverter, and 4.565 ns the output pad into
10 pF (the full path closes ``build/checks/ports/func_slow.log``). Both layouts meet the falling edge with 16.7 ns to
spare, so no ECO was needed.

3 Whole sign-off S14
====================

``make signoff`` on a clean checkout of commit bb42f09 (``build/`` empty, empty ``HOME``, 7 layout threads) rebuilt
synthesis, the layout and the GDS and ended with ``SIGNOFF PASS``, 30 checks passed, and its own checks passed (scan
shift, reset outputs, physical). The whole run took 44 minutes: synthesis and the layout the first 7, the sign-off
command 37 and the own checks the rest.

The constraints are an input of every layout stage, and the layout changed from placement on: the first timing-driven
repair of global placement added 62,705.667 um2 where release 2.2's added 62,700.224 um2, and the placements part from
there. Synthesis, floorplan, scan insertion and the power grid are byte for byte those of release 2.2. S14's final DEF
has SHA-256 ``90baec4dcf77bc96...``.

The table gives release 2.2's figures (S13, and the runs on G3's build, whose final DEF is S13's) beside S14's and the
runs on S14's build.

================================================  ======================  ======================  ==================
Figure                                            Release 2.2             S14                     Target
================================================  ======================  ======================  ==================
Power at the workload                             26.21 mW                24.89 mW                24.5 mW, missed
Clock group                                       12.427 mW               11.245 mW
Setup, every mode, slow corner                    +0.502 ns               +0.518 ns               +0.40 ns (flow)
Hold, every mode, fast corner                     +0.155 ns               +0.149 ns               +0.10 ns
Spread of ``clk``, func and shift, slow           0.663 ns                0.827 ns                1.0 ns
Gates reaching a register over 300 um             none, largest 255 um    none, largest 248 um    none
Gate copies (tree stage)                          31 moved, 82 copies     29 moved, 79 copies
                                                  of 58 gates             of 54 gates
Hold cells in the final layout                    543 (26 chain links)    1,382 (26 chain links)  980, missed
Global-route overflow                             2,788 tracks            2,774 tracks
Route against global route, 20 worst setup        2 over 0.15 ns,         2 over 0.15 ns,         0.15 ns, missed
endpoints                                         largest 0.191 ns        largest 0.179 ns
Cell area (sign-off)                              752,671 um2             760,439 um2
Placed cells (sign-off)                           41,327                  41,974
Static IR drop, VDD                               0.15%                   0.17% (2.10 mV)         1.6%
Wire, total                                       4,279,186 um            4,307,370 um
Bench runs, RTL                                   46 s                    17.7 s                  40 s
================================================  ======================  ======================  ==================

S14's hold cells by class (run K3, ``make hold-report`` on S14's build) are 831 on functional paths between
registers (587 serving func and 244 shift, fast corner), 455 at SRAM pins, 49 at ports, 26 on chain links, 15 at
synchronizer inputs and 6 at gate enables. Release 2.2 (K2) had 222, 238, 55, 26, 2 and 0. The spread at the slow
corner is 0.671 ns over the free registers and 0.813 ns over the gated ones (0.827 ns over all, against 0.663 ns in
release 2.2).

The tree builder made a different tree on the new placement. Its leaf cells (named ``clkbuf_leaf`` in the final DEF)
are 715, nearly all buffers (247 of size 2, 282 of size 8, 70 of size 16), where release 2.2 had 1,269, of them 740
inverters and 177 buffers of size 16. The clock group fell by 1.18 mW and the spread and the hold cells grew. Why the
builder took buffers on this placement was not analysed: the release changes only the constraint, and the hold-cell
target of release 2.2 stands missed with its figure.

4 Runs on S14's build
=====================

=====================================  ==========================================================================
Run                                    Result
=====================================  ==========================================================================
H9, ``make handoff``                   every view written; parasitics of sign-off pass at 3 corners; the SDC of
                                       func and mbist carry ``-clock_fall`` on ``tdm_tx``
P3, ``make port-paths``                every slack met, ``tdm_tx`` setup +16.742 ns at the slow corner
R3, ``make clock-report`` and          spread 0.827 ns in func and shift at the slow corner, within 1.0 ns; no
``make clock-breakdown``               gate over 300 um, largest 248 um
K3, ``make hold-report``               1,382 hold cells, 26 on chain links
R3, ``make route-loss``                worst setup +0.448 ns on the global route, +0.519 ns after detailed
                                       routing; 2 of the 20 worst setup endpoints moved by over 0.15 ns, the
                                       largest by 0.179 ns
N11, ``make checks-final``             pass: timed MBIST (1,034 s) and ``mbist_fault`` (353 s, fault in S5) with
                                       the slow-corner SDF of the sign-off extraction, scan shift (6,432
                                       flip-flops, 4,733 cycles at 40 ns) and reset outputs on the final netlist
=====================================  ==========================================================================

The runs on S14's build ran side by side with 4 threads each after S14 ended. The log lines of N11 are these:

.. code-block:: text

   gates: PASS mbist, 1034 s; mbist_cycles 71373; SDF IOPATH 146758/146758, INTERCONNECT 107027/107077,
          checks 90846/106414; timing checks: 150 violations in reset, 24 on synchronizer first stages,
          0 others; 14 macros with 5120 BIST writes and reads each
   gates: PASS mbist_fault, 353 s; mbist_cycles 71373; mbist_cycles 71373; SDF IOPATH 146758/146758,
          INTERCONNECT 107027/107077, checks 90846/106414; timing checks: 150 violations in reset, 0 on
          synchronizer first stages, 0 others; 14 macros with 10240 BIST writes and reads each
   check-scan: PASS, 6432 flops in 7 chains of 918 to 919, heads and tails on the rising edge, 4733 cycles at 40 ns
   check-reset: PASS netlist, tdm_tx, ring_sdo and alarm known for 3 frames after reset (375000 ns)
   checks-final: PASS (build/pnr/final.v)

``mbist_cycles`` is the bench's estimate from two status reads, not the run's length (verification plan, section 3).
