..
   ============================================================================
   integration.rst
   PCMRX integration notes for board and package
   ============================================================================

=========================
PCMRX Integration Notes
=========================

1 Design
========

PCMRX is the upstream receiver of a 128-call V.92 line card, built in IHP SG13G2 as a die of 3367 x 2054 um with 16
pads on each edge. The core runs from one 1.2 V supply (``VDD``, ``VSS``) and the pad ring from a 3.3 V I/O supply
(``IOVDD``, ``IOVSS``). Function, ports, ring commands and registers are specified in the PCMRX Specification
(``doc/spec.rst``) and the PCMRX Interface (``doc/interface.rst``). These notes give what a board, a package and a
tester need on top of them.

Release 2.1 (``doc/release_2.1.rst``) is release 2.0's all-layer layout of the RTL, with changes C4 and C5 of the
specification (section 9.2), on release 1.1's outline, pads, pad order and row plan, and with a new clock tree
(specification, section 6.4). C5 gates the clock of every register that loads under an enable, which cut the core
power at the workload from 39.07 to 23.80 mW in release 2.0. The tree of release 2.1 holds the spread of ``clk`` at
its registers to 0.960 ns at the slow corner, where release 2.0's was 1.917 ns, and leaves +0.625 ns of setup. Every
figure below names the run that gave it.

1.1 Hand-off views
------------------

``make handoff`` writes the views below into ``build/handoff/`` from the final layout database. The parasitics are
the ones that the sign-off command extracts for its own timing, one file for each corner, and each timing model is
written in a session that has only its own corner loaded.

==================================  ==========================================================================
File                                Contents
==================================  ==========================================================================
``pcmrx.gds``                       filled layout with the kit's seal ring
``pcmrx.lef``                       abstract: bond pads as pins on TopMetal2, every layer blocked over the die
``pcmrx_CORNER.lib``                timing model of the functional mode at the kit corner ``CORNER``
``pcmrx_CORNER.spef``               parasitics of sign-off's extraction at that corner
``pcmrx.v``                         scan-inserted netlist without physical-only cells
``pcmrx_physical.v``                the same netlist with fill, decap, antenna, pad filler, corner and bond
                                    pad cells, and supply connections
``pcmrx_func.sdc``, ``_shift``,     constraints of each mode, which source ``pcmrx_common.sdc``
``_mbist``, ``pcmrx_common.sdc``
``pcmrx_scan.chains``               scan protocol, chains, their order and lengths, traced on the database
``pcmrx.sha256``                    SHA-256 of every other file
==================================  ==========================================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. Sign-off extracts the layout once
and writes the three SPEF files from that extraction, with every capacitance scaled by 1.12 at the slow corner and by
0.88 at the fast one through the ``*C_UNIT`` line of the header. Resistances are the same in all three. The 37 port
nets between the pad cells and their bond pads carry no parasitics.

The timing models cover the functional mode. They leave out path exceptions that use ``-through`` or ``-to``, so
they can be tighter than the chip. Their ``voltage_map`` gives ``IOVDD`` the core voltage of the corner, whereas the
I/O supply is that of section 2.2.

2 Pads
======

2.1 Pad order
-------------

The pad order, cells and bond pad centres below are read from the final DEF by ``doc/pad_tables.py``. Coordinates
are in um from the lower left corner of the die. Each bond pad is 70 x 70 um on TopMetal2 and lies outside its pad
cell, 70 um from the die edge.

.. include:: integration_pads.inc

2.2 Supplies
------------

Every pad cell takes all four rails, which run through the pad ring by abutment. The core ring on TopMetal1 and
TopMetal2 is joined to the ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss`` cells, so the core current enters at those six
pads on each core rail. The voltages of the kit corners that the timing uses are listed below.

=========  ===========  =========  =========  =========
Rail       Use          Slow       Typical    Fast
=========  ===========  =========  =========  =========
``VDD``    core         1.08 V     1.20 V     1.32 V
``IOVDD``  pad ring     3.0 V      3.3 V      3.6 V
=========  ===========  =========  =========  =========

``VSS`` and ``IOVSS`` are the grounds of the two supplies. The kit's I/O documentation gives no power-up order, and
none was simulated for this chip.

3 Clocks
========

The three clocks enter by pads and are mutually asynchronous. Each clock's pad is listed with its source below.

==============  =====  ============================  ================================================================
Clock           Pad    Frequency                     Source and use
==============  =====  ============================  ================================================================
``clk``         N9     120 MHz, 25 MHz in scan       core clock from the board, or from the tester in scan; core,
                       shift                         memories, MBIST, the core sides of both FIFOs
``tdm_bclk``    W1     2.048 MHz                     bit clock shared by the eight input and four output highways;
                                                     inputs are sampled on its falling edge, ``tdm_tx`` changes on
                                                     its rising edge
``ring_clk``    N1     10 MHz                        clock shared by every chip of the register ring; every ring
                                                     port on its rising edge
==============  =====  ============================  ================================================================

In test mode (``test_mode`` = 1) clock multiplexers feed the TDM and ring domains from ``clk``, so ``tdm_bclk`` and
``ring_clk`` are unused. The kit's input pad has a switching threshold away from half of ``IOVDD``, so the duty cycle
of ``clk`` at the core follows the edge rate at the pad (kit I/O documentation, input performance). ``clk`` should
therefore be driven with sharp edges.

4 Reset
=======

``rst_n`` is low active and resets every flip-flop of all three domains. It is asserted asynchronously, and its
release reaches each domain through a two-stage synchronizer, so a domain leaves reset at the second rising edge of
its own clock after the release. The reset-output check (``make check-reset``) holds ``rst_n`` low for 2 us with
every clock running and then sees no unknown value on ``tdm_tx``, ``ring_sdo`` and ``alarm``.

After the release the sequence below brings the chip into traffic.

#. The ring accepts shifting from the third rising edge of ``ring_clk``.
#. Until the first frame pulse that the TDM side samples, ``tdm_tx`` stays high and nothing enters the ingress FIFO.
#. With the highways stopped, the host writes ``IDLE_BYTE`` and each call's level mask, configuration and idle byte
   (M1 words 0 to 3, ``MEM_WRITE`` broadcast or per call).
#. The host enables calls by 0-to-1 writes of ``CALL_ENABLE``, which clear each call's words in the memories.
#. From the frame after a call's clear, its timeslot carries the call's idle byte and then its decoded bytes, as
   section 2 of the PCMRX Interface gives.

The soft resets ``core_srst`` and ``tdm_srst`` of the register ``CONTROL`` reset one part of the chip alone, as
section 6.2 of the PCMRX Specification gives. They have no effect in test mode.

5 Modes
=======

The chip has three modes. Functional mode and MBIST share their pin settings and differ only by a ring command, and
scan is entered by the ``test_mode`` pin. The table gives the pin settings that the tester applies in each mode.

=============  ========  ========  ======================  ================================================
Pin            func      mbist     shift and capture       Note
=============  ========  ========  ======================  ================================================
``test_mode``  0         0         1                       static in each mode
``scan_en``    0         0         1 shift, 0 capture
``scan_in``    0         0         chain data              tied low on the board outside scan
``clk``        120 MHz   120 MHz   25 MHz
``rst_n``      1         1         1                       reaches every reset pin directly in test mode
TDM and ring   traffic   ring      held at fixed levels    ``tdm_fsync``, ``tdm_rx``, ``tdm_echo``,
inputs                   commands                          ``ring_sdi``, ``ring_load``
=============  ========  ========  ======================  ================================================

Functional mode is reached by the reset sequence of section 4 with ``test_mode`` and ``scan_en`` low. MBIST is
started from functional mode by a ring command (section 7). Scan loads every flip-flop through the chains and needs no
reset sequence. ``test_mode`` is set first and held, and the chains are then shifted and captured on ``clk``. Each mode
has its own constraints (``pcmrx_func.sdc``, ``pcmrx_mbist.sdc``, ``pcmrx_shift.sdc``).

6 Scan
======

Seven chains hold every flip-flop of the three domains and run from ``scan_in[k]`` to ``scan_out[k]``. The table
gives them as ``pcmrx_scan.chains`` of hand-off run H7 traced them on the final database of release 2.1.

=====  ===============  ================  ==========  ============  ===============================
Chain  Input            Output            Flip-flops  Falling edge  Domains in functional mode
=====  ===============  ================  ==========  ============  ===============================
0      ``scan_in[0]``   ``scan_out[0]``   919         0             ``clk``
1      ``scan_in[1]``   ``scan_out[1]``   919         0             ``clk``
2      ``scan_in[2]``   ``scan_out[2]``   919         0             ``clk``
3      ``scan_in[3]``   ``scan_out[3]``   919         0             ``clk``
4      ``scan_in[4]``   ``scan_out[4]``   919         0             ``clk``, ``ring_clk``
5      ``scan_in[5]``   ``scan_out[5]``   919         0             ``clk``, ``ring_clk``, ``tdm_bclk``
6      ``scan_in[6]``   ``scan_out[6]``   918         9             ``clk``, ``tdm_bclk``
=====  ===============  ================  ==========  ============  ===============================

The chains hold all 6,432 flip-flops of the logic, change C4's two registers among them (hand-off run H7 of
release 2.1). The 60 flip-flops of the spare-cell groups are in no chain, keep their inputs tied, and are listed at the
end of the chains file.

The 548 register clock gates of change C5 take ``scan_en`` as their test enable, so every gate is open while
``scan_en`` is high and every flip-flop shifts. In capture, with ``scan_en`` low, each gate follows its functional
enable, and a flip-flop behind a closed gate keeps its bit. The SRAM wrappers' 28 gates take ``test_mode`` and stay
open through shift and capture.

A shift cycle moves every chain by one bit. Shift and capture both run on ``clk`` at 25 MHz, with the timing below,
which ``pcmrx_shift.sdc`` constrains.

- ``scan_in`` may change from the rising edge of ``clk`` up to 18 ns after it, and must then hold until the next
  rising edge.
- ``scan_out`` is valid from 18 ns before the next rising edge of ``clk``.
- ``scan_en`` may change from 10 to 18 ns after a rising edge of ``clk``, and must then hold until 10 ns after the
  next one. It opens the register clock gates as well as the scan inputs, so it is timed for hold.

The falling-edge flip-flops of the TDM inputs (nine) lead chain 6. They take ``scan_in[6]`` at the falling edge of
``clk``, half a period after it changes, and pass it to the rising-edge flip-flops behind them in the next half
period, so the chain still shifts one bit a cycle. No chain ends on the first stage of a synchronizer.

A test pattern is loaded by one shift of the longest chain (919 cycles) with ``scan_en`` high, captured by one or
more ``clk`` periods with ``scan_en`` low, and unloaded by the next shift. The polarity column of
``pcmrx_scan.chains`` gives each flip-flop's value relative to the bit shifted in, and the H7 chains have no
inversion.

7 MBIST
=======

The MBIST controller tests all fourteen SRAMs at 120 MHz with March C- and two backgrounds, two macros at a time
(section 7.2 of the PCMRX Specification). It is run through the register ring as follows. Each ring response
belongs to the command loaded one load earlier (section 3 of the PCMRX Interface).

#. Check that every call is disabled (``CALL_ENABLE``, 0x010 to 0x013, all 0, as after ``rst_n``) and that
   ``core_srst`` is clear. The highways may run during MBIST; every timeslot then carries ``IDLE_BYTE``.
#. Write 1 to ``MBIST_CONTROL`` (0x020). The response status is ``OK``. It is ``BAD`` while a call is enabled and
   ``IN_RESET`` while ``core_srst`` is set, and the test does not start.
#. Read ``MBIST_STATUS`` (0x021) until bit 0 (done) is 1. Bit 1 (running) is 1 while the test runs. The run takes
   about 72,000 ``clk`` cycles (0.6 ms). In that time memory commands are answered ``IN_TEST`` and writes of
   ``CALL_ENABLE`` ``BAD``.
#. Read ``MBIST_STATUS`` and ``MBIST_FAIL`` (0x022).

A passing chip reads the values below.

==================  =========  ============================================================================
Register            Expected   On a fault
==================  =========  ============================================================================
``MBIST_STATUS``    0x1        bit 2 set
``MBIST_FAIL``      0x0        bit of each failing macro set, bits 0 to 13 for T0 T1 T2 T3 H0 H1 S0 S1 S2
                               S3 S4 S5 M0 M1
``ALARM_CAUSE``     bit 3 0    bit 3 set, and ``alarm`` high unless bit 3 of ``ALARM_MASK`` masks it
==================  =========  ============================================================================

The testbench run ``test=mbist`` read these values on the RTL and on the synthesized and final netlists in sign-off run
S6. The memories then hold the last March background, and enabling a call clears its words, so traffic can follow
without a reset.

8 Power
=======

Sign-off runs S8 (release 1.2, ``doc/release_1.2.rst``), S11 (release 2.0, ``doc/release_2.0.rst``) and S12 (release
2.1, ``doc/release_2.1.rst``) measured the power and the static IR drop of the layout at the typical corner, on the
testbench's workload run (all 128 calls in traffic, ``clk`` at 8.333 ns). The table gives them with the limits.

==============================  ===========  ===========  ===========  =============================================
Figure                          S8           S11          S12          Limit
==============================  ===========  ===========  ===========  =============================================
Core power at the workload      39.07 mW     23.80 mW     23.99 mW     33.2 mW (goal of release 2.0), 24.5 mW for
                                                                       release 2.1
Static IR drop on ``VDD``       0.22%        0.14%        0.14%        1.6% at the workload (2% at 1.25 times its
                                                                       power)
Static IR drop on ``VSS``       0.16%        0.10%        0.11%        1.6%
==============================  ===========  ===========  ===========  =============================================

At 1.2 V the workload draws about 20 mA from ``VDD``. The register clock gates of release 2.0 cut the power of the
flip-flops and the clock tree; a workload whose calls change their state more often than the bench's will draw
more. The drop was computed with the grid fed only at the six core supply pads of each rail. The pads' own current
and the power of the I/O supply, which charges the 10 pF board loads, were not measured.

9 Package and board
===================

9.1 Pad cells
-------------

The chip uses the kit's pad cells as they are. Every signal port sees a board load of up to 10 pF and is driven by
the equivalent of ``sg13g2_buf_4``, as the constraints model it. The table gives the pad cells with figures from the
kit's Liberty views and its I/O documentation.

=========================  ============  ========================================================================
Cell                       Ports         Figures
=========================  ============  ========================================================================
``sg13g2_IOPadIn``         24 inputs     0.22 pF at the pad at every corner
``sg13g2_IOPadOut16mA``    13 outputs    16 mA class, simulated sink and source of 9.3 and 9.2 mA (slow), 16.0
                                         and 16.0 mA (nominal), 24.5 and 25.5 mA (fast); Liberty load limit
                                         2.1, 4.2 and 6.5 pF at the slow, typical and fast corners
=========================  ============  ========================================================================

The 10 pF board load lies above the output pad's Liberty load limit at every corner but within its delay tables,
which run from 1 to 15 pF. The pad takes about 4.2 ns into 10 pF at the slow corner (section 8 of the PCMRX
Specification). Sign-off holds these pins to the tables, with the reason given in ``signoff/pcmrx.toml``. The kit's
drive simulation reports that its runs at raised temperature failed, and its slow figures are quoted as printed.

9.2 ESD
-------

The ESD protection is that of the kit's pad cells, as the kit's SPICE netlist of the I/O library builds them.
No ESD rating is given in the kit's documentation, and none was simulated for this chip.

========================  ==============================================================================
Cell                      Protection
========================  ==============================================================================
``sg13g2_IOPadIn``        diodes from the pad to ``IOVDD`` and ``IOVSS``, and a secondary stage (series
                          resistor and diodes) ahead of the level shifter
``sg13g2_IOPadOut16mA``   the output's N and P clamp transistors and diodes to ``IOVDD`` and ``IOVSS``
``sg13g2_IOPadVdd``       RC-triggered clamp from ``VDD`` to ``IOVSS``
``sg13g2_IOPadIOVdd``     RC-triggered clamp from ``IOVDD`` to ``IOVSS``
``sg13g2_IOPadVss``       diodes from ``VSS`` to ``IOVSS`` and to ``IOVDD``
``sg13g2_IOPadIOVss``     diodes to ``IOVDD``
========================  ==============================================================================

10 Checks
=========

The table gives what was checked on the layout of release 2.1 and its views, with the run that did it. Run S12 is
the whole sign-off run (``make signoff``) on a clean checkout of commit d74d9fc, release 2.1 (``doc/release_2.1.rst``),
whose final DEF has SHA-256 ``9bf0e474...``; run N8 is ``make checks-final`` and H7 ``make handoff`` on S12's build.

==================================  ==========================================================  ======================
Check                               Result                                                      Run
==================================  ==========================================================  ======================
DRC of the filled, seal-ringed GDS  no violation of the main and density rules                  S12
LVS                                 no violation                                                S12
Antennas and routing rules          none                                                        S12
Static IR drop, power               0.14% on ``VDD``, 0.11% on ``VSS`` at 23.99 mW              S12
Setup, slow corner                  +0.624 ns (func, mbist), +1.959 ns (shift, flow's timer)    S12
Hold, fast corner                   +0.153 ns                                                   S12
Clock gates                         setup and hold of every gate's enable met in every mode     S12
Slew, capacitance, fanout           no violation                                                S12
Port budgets                        met against the clock at the pin, ``scan_en`` included      S12
Equivalence of the final netlist    proved against synthesis and against the RTL, with          S12
                                    ``scan_en`` at 0
MBIST on the final netlist          all 14 macros pass in the testbench run ``test=mbist``      S12 (gatesim)
Timed MBIST, planted fault          pass with the slow-corner SDF, fault reported for its       N8
                                    macro alone
Scan shift, reset outputs           every chain shifted end to end; outputs known after reset   S12, N8
Die                                 3367 x 2054 um, the outline of RTL freeze                   S12
Parasitics of sign-off              3 of 3 corners pass ``signoff run --only parasitics``       H7
Pad tables                          64 bond pads, each on its port or rail, every supply pad    ``make doc-pads`` on
                                    on the rail of its cell; pins and pads as in release 1.1    S12's final DEF
Read-back of the views              abstract, three timing models and both netlists read by     H7
                                    OpenROAD, with the same 37 signal ports
==================================  ==========================================================  ======================

The pad positions of section 2 are those of the layout that ``make doc-pads`` last read.

The following were not checked.

- The timing models, the abstract and the netlists were compared with one another by their ports alone. Their
  timing and shapes were not compared with the layout or with sign-off's timing.
- The kit's extra DRC rules and the stricter antenna deck were not run, and the antenna ratios of the pads' inputs
  were not checked.
- ESD, latch-up, simultaneous switching of the outputs, the resistance of the pad ring and the power and drop of
  the I/O supply were not analysed. The south and west edges have no I/O supply pads, so their output pads draw
  their I/O current along the pad ring.
- No package or bond wire model was used.
