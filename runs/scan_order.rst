..
   ============================================================================
   scan_order.rst
   Scan chains restitched with rising-edge ends
   ============================================================================

==========================================
Scan Chains with Rising-Edge Heads
==========================================

1 Cause
=======

Layout F and sign-off run S1 missed shift-mode setup at ``scan_in[6]`` (-0.094 ns and -0.083 ns). The nine
falling-edge TDM flip-flops led chain 6, so ``u_tdm.echo_sample[0]`` captured ``scan_in[6]`` at the falling edge, 20 ns
into the 40 ns shift period. After the 18 ns input budget only 2 ns were left for the pad and the link. At placement,
with ideal clocks, that path already had only 0.008 ns of slack.

2 Fix
=====

``flow/scan_chains.tcl`` no longer puts the falling-edge flip-flops first. They keep their places by location within
their clock domain, the first rising-edge flip-flop of the chain is moved to its head, and the last rising-edge
flip-flop that is not a synchronizer's first stage is moved to its tail. Each group of falling-edge flip-flops now takes
a half-cycle path from the rising-edge flip-flop before it and gives one to the flip-flop after it. The placement stage
printed these chains:

.. code-block:: text

   scan: chain 6    904 flops, 9 falling-edge in 5 groups, 1 clock changes
   scan: chain 6  head u_core.u_tdm.tx_shift\[0\]\[7\]$_DFF_PN1_, tail u_core.u_egress_fifo.storage\[2\]\[0\]$_DFFE_PN0P_
   scan: 6334 flops in 7 chains of 904 to 905, 9 falling-edge, 38 first synchronizer stages

Chains 0 to 5 have the same heads and tails as before. The chains join the same pairs of clock domains as before, so
the crossing exceptions of the functional mode still cover every link.

3 Results
=========

The table compares the placed layouts before and after the change (``make place PNR_THREADS=4``). Shift-mode timing was
read in the placement tool from ``constraints/pcmrx_shift.sdc`` with placement parasitics and ideal clocks. It is not a
sign-off figure.

===============================================  ========================  ===========================
Figure                                           Before                    After
===============================================  ========================  ===========================
``scan_in[6]`` setup in shift mode, slow corner  0.008 ns                  20.222 ns
``scan_in[6]`` hold in shift mode, fast corner   20.332 ns                 0.223 ns
worst setup into an SCD pin, slow corner         0.008 ns                  18.475 ns
worst hold into an SCD pin, fast corner          0.167 ns                  0.167 ns
worst setup in shift mode, slow corner           0.008 ns                  14.609 ns (``scan_out[5]``)
head of chain 6                                  ``u_tdm.echo_sample[0]``  ``u_tdm.tx_shift[0][7]``
scan links of chain 6, pad to pad, Manhattan     19,303 um                 18,114 um
scan links of all chains, pad to pad, Manhattan  164,497 um                163,286 um
functional setup at placement, slow corner       +0.642 ns                 +0.645 ns
===============================================  ========================  ===========================

The worst hold in shift mode at placement is -0.635 ns (before -0.641 ns), from ``u_h1_write_stage`` into the byte mask
pins of macro H1. It is not a scan path and has no hold buffers or macro clock advance yet. Every endpoint outside the
macros meets hold. The early sign-off (``make early``) passed its sdc, exceptions and constrained checks in every mode
before and after the change. It judges no slack.

``make pnr-check`` passed all 138 checks, and ``make check-scan`` passed on the placed netlist: chain 6 shifts in 899
cycles, its 904 flip-flops less its 5 falling-edge groups, with the same length for bits driven after either edge. The
placed netlist was proven equal to the RTL (``make equiv-placed``).

4 Checks seen to fail
=====================

Both checks were run on three bad orders: the layout from before the change, and two copies of the new layout with
``u_tdm.echo_sample[0]`` moved to the head or to the tail of chain 6. The floorplan check failed each one
(``chain 6 starts on the falling-edge u_core.u_tdm.echo_sample\[0\]$_DFF_PN0_``, or ``ends on``). The shift simulation
found the moved head from the pins (``chain 6 takes early bits a cycle sooner, so it starts on a falling-edge flop``)
and the moved tail as 64 bits that changed at the falling edge instead of the rising edge.

5 Not checked
=============

No clock tree, routing or sign-off run was made on the new order, so the shift-mode figures of S1 and layout F still
stand in the pending list until the next whole run.
