..
   ============================================================================
   final_netlist_tests.rst
   MBIST, scan shift and reset runs on the final netlist
   ============================================================================

===============================
Tests on the Final Netlist (N1)
===============================

1 Run
=====

Run N1 is ``make checks-final`` at commit ``ef474dd``, on a copy of a complete layout snapshot. It took 29 minutes
and ended with ``checks-final: PASS``. The layout files of the copy have these SHA-256 prefixes: ``final.v``
a6912566, ``final.def`` 4ba3a43e, ``final_views.odb`` 25ca1772 and ``pcmrx.gds`` b30cb34d. The parasitics come from
``signoff run signoff/pcmrx.toml --only parasitics`` on that copy, which passed (3 of 3 items, 137 s) and wrote
``slow_1p08V_125C.spef``, ``typ_1p20V_25C.spef`` and ``fast_1p32V_m40C.spef``. The SDF was written from the slow
one. The same parts had been run one at a time just before, at commits ``5aaf861`` to ``2737fc7``, with the same
figures and 989 s for ``mbist``, 383 s for ``mbist_fault`` and 6 s for the reset check, whose time ``checks-final``
does not print. The simulator ran with 4 threads beside other work on the machine, so the times vary by about 10%.

2 Results
=========

The table gives the figures of run N1.

===============  ======  ================================================================================  ========
Run              Result  Figures                                                                           Time
===============  ======  ================================================================================  ========
``mbist``        pass    about 72,000 cycles (4,818.8 us simulated, 167 ring commands, 3,840 highway       1,093 s
                         bytes checked), 5,120 BIST writes and reads in each of the 14 macros
``mbist_fault``  pass    fault in S5 (``+fault_macro=11``), fail bit 11 alone, cleared by a second start;  448 s
                         about 72,000 cycles for each start (1,367.8 us simulated, 204 ring commands),
                         10,240 BIST writes and reads in each macro
``check-scan``   pass    6,334 flip-flops in 7 chains of 904 to 905, netlist and DEF agree, 1,875          2 s
                         cycles at 40 ns
``check-reset``  pass    ``tdm_tx``, ``ring_sdo`` and ``alarm`` known for three frames (375 us)            6 s, run
                                                                                                           alone
===============  ======  ================================================================================  ========

The SDF had 173,393 delay paths and 116,616 wire delays. The simulator applied every delay path and 116,566 wire
delays, and 83,302 of 98,870 timing checks (all of the standard cells, the unconditional ones of the macros).

.. code-block:: text

   gates: PASS mbist, 1093 s; mbist_cycles 71373; SDF IOPATH 173393/173393, INTERCONNECT 116566/116616,
          checks 83302/98870; timing checks: 199 violations in reset, 30 on synchronizer first stages,
          0 others; 14 macros with 5120 BIST writes and reads each
   gates: PASS mbist_fault, 448 s; mbist_cycles 71373; mbist_cycles 71373; ...; timing checks:
          199 violations in reset, 14 on synchronizer first stages, 0 others; 14 macros with 10240
          BIST writes and reads each
   NOTE 9.310 us fault: A_DOUT[37] of S5 held high
   chains: 6334 flops in 7 chains of 904 to 905, netlist and DEF agree
   check-reset: PASS netlist, tdm_tx, ring_sdo and alarm known for 3 frames after reset (375000 ns)
   checks-final: PASS (build/pnr/final.v)

3 Causes and fixes
==================

The first ``check-scan`` on the final netlist failed with ``the chains shift through 6334 stages, but the netlist holds
6394 flip-flops``. The 60 extra flip-flops are those of the spare groups (``u_spare_*``), which the routing stage
adds with tied inputs and which no chain holds. They are now left out of the count.

The first timed ``mbist`` run (N0, with the full SDF) ended with ``BENCH PASS`` but 479 timing check failures. Of
these, 423 fell in the first 15 ns, while ``rst_n`` was still low, and 33 on synchronizer first stages. The rest were
setup failures on three flip-flops whose chain predecessor runs on another clock:
``u_egress_fifo.storage[3][19]`` after ``u_tdm.tx_shift[2][0]``, ``u_egress_fifo.storage[0][15]`` after a write
pointer synchronizer of the TDM side, and ``read_data_q[18]`` of S4 after ``u_ring.shift[56]``. Static timing of the
same netlist and SPEF gave their D paths +3.1, +3.6 and +1.6 ns of slack, and a probe on ``storage[3][19]`` showed D
steady across a reported failure, so the failing check was that of SCD, which the cell model makes whatever SCE
holds. The run SDF now leaves out the 25,336 SCD checks, and failures before the release of ``rst_n`` (1,197 ns)
are counted apart.

===========================================  ================  ================
Timing check failures in ``mbist``           N0                N1
===========================================  ================  ================
before the release of ``rst_n``              423               199
on synchronizer first stages                 33                30
others, failing the run                      23                0
===========================================  ================  ================

The layout tool's own SDF writer was tried beside OpenSTA on the same netlist and SPEF. Its cell delays differed by
up to 0.16 ns on clock-tree buffers (99% within 35 ps) and by up to 0.63 ns with the timing hook of the layout
stages, so the SDF is written by OpenSTA, the timer of sign-off (``tools/README.rst``, section 7).

The kit's timed SRAM model was tried in place of the functional one. It applied no more of the macros' input
checks and left the BIST clock-to-output path at the model's default of 1 ns, so the functional model was kept.

Each part was then run on a bad input (doc/verification.rst, section 6.3) and failed. The lines below are from the
run with the read access of S2 set to 9 ns in the SDF, the check-scan runs on a netlist with one SCE tied low and on
a DEF with two SCD pins swapped, and the reset check with one alarm cause left without reset.

.. code-block:: text

   ERROR 717.737 us ring: command 104 (op 2, address 022): read 00000100, expected 00000000 under mask ffffffff
   gates: FAIL mbist, 948 s; ... timing checks: 199 violations in reset, 30 on synchronizer first stages,
          16408 others; 14 macros with 5120 BIST writes and reads each
   scan: chain 3 position 100 cycle 101 holds x, expected 1
   chains: FAIL, chain 3: the DEF and the netlist differ at position 90 (895 and 905 flops)
   reset: 1 unknown values on the control outputs after reset, first tdm_tx 1111, ring_sdo 0, alarm x at 2521.0 ns

4 Not checked
=============

- The port nets between pads and bond pads carry no parasitics, and the macros' conditional input checks are not
  applied (doc/verification.rst, section 6.1).
- The SDF is of the slow corner alone. No run was made with fast-corner delays, so hold is shown by static timing
  only.
- Scan shift and the reset outputs are simulated without delays.
- The layout of this snapshot has not been through a whole sign-off run.

5 Run N2 on the layout of sign-off run S2
=========================================

``make checks-final`` was run again on the final netlist of layout run L6, the layout of whole sign-off run S2
(commit 273a855), with the SDF written from that run's sign-off parasitics. The scan shift and reset checks passed
(6,430 flip-flops in 7 chains of 918 to 919, heads and tails on the rising edge, 4,733 cycles at 40 ns; ``tdm_tx``,
``ring_sdo`` and ``alarm`` known for three frames). The SDF step first failed on two clock leaf buffers whose nets
have no load, left when the SRAM clock taps moved, so the SDF check now lets drivers without loads stand
unannotated. The timed MBIST runs then failed on the SRAM pin rules of the extra bench (``BENCH FAIL: 700034
errors`` in ``mbist``), which sample the pins at the falling edge of ``clk`` and so assume pins without delays. With
``+timed`` the rules stay out of the timed runs, and both passed on the same netlist and SDF.

====================  ==========  =======  =========================================================================
Run                   Result      Time     Figures
====================  ==========  =======  =========================================================================
``mbist``             pass        980 s    about 72,000 cycles, 5,120 BIST writes and reads in each of the 14 macros,
                                           no timing check failure after reset but 12 on synchronizer first stages
``mbist_fault`` (S5)  pass        402 s    only S5's fail bit set, about 72,000 cycles for each start, 10,240 BIST
                                           writes and reads in each macro
====================  ==========  =======  =========================================================================

The two dangling clock leaf buffers are a finding of the layout: they cost two cells and their input load, and the
tree step should remove a buffer whose loads the SRAM taps took. That was not done.


6 Run N3 on the layout of run L7
================================

``make gates-mbist`` was run on the final netlist of layout run L7 (commit cf2073e, the layout of the limits round),
with the SDF written from that layout's sign-off parasitics. The final DEF and netlist of the clean checkout of
whole sign-off run S4 have the same SHA-256 as those of L7, so the result holds for S4 too. Both runs passed.

====================  ==========  =======  =========================================================================
Run                   Result      Time     Figures
====================  ==========  =======  =========================================================================
``mbist``             pass        1264 s   about 72,000 cycles, 5,120 BIST writes and reads in each of the 14 macros,
                                           no timing check failure after reset but 35 on synchronizer first stages
``mbist_fault`` (S5)  pass        551 s    only S5's fail bit set, about 72,000 cycles for each start, 10,240 BIST
                                           writes and reads in each macro
====================  ==========  =======  =========================================================================

The SDF step named 11 clock leaf buffers without loads in this layout (two in run N2). Each ECO round chooses the
SRAM clock taps again, and a leaf buffer whose only loads moved to a tap is left in place. They cost eleven cells
and their input load on the tree, and the timing of every sign-off mode passes with them. Removing them was not done.
The runs took longer than N2 because a whole sign-off run shared the machine.

7 Run N4 on release 1.1
=======================

``make checks-final`` ran in the clean checkout of whole sign-off run S5 (commit 6108487), on its final netlist and
with the SDF written from its sign-off parasitics. Run S6 (commit deab49a, release 1.1) changed only the GDS fill, and
its final DEF and netlist have the same SHA-256 as S5's, so the result holds for release 1.1. Every run passed.

====================  ==========  =======  =========================================================================
Run                   Result      Time     Figures
====================  ==========  =======  =========================================================================
``mbist``             pass        1121 s   about 72,000 cycles, 5,120 BIST writes and reads in each of the 14 macros,
                                           no timing check failure after reset but 32 on synchronizer first stages
``mbist_fault`` (S5)  pass        487 s    only S5's fail bit set, about 72,000 cycles for each start, 10,240 BIST
                                           writes and reads in each macro
scan shift            pass        3 s      6,430 flip-flops in 7 chains of 918 to 919, 4,733 cycles at 40 ns
reset outputs         pass                 ``tdm_tx``, ``ring_sdo`` and ``alarm`` known for 3 frames after reset
====================  ==========  =======  =========================================================================

The SDF step found no driver without a load, where run N3 named eleven clock leaf buffers: the layout stages now
remove such cells (``runs/floorplan_1_1.rst``, section 6). The runs shared the machine with whole sign-off run S6.
