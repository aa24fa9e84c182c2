..
   ============================================================================
   timing_correlation.rst
   Layout timing against sign-off timing, and its cause
   ============================================================================

=====================================
Timing of the Flow Against Sign-Off
=====================================

1 Layout and reports
====================

The comparison was made on the layout that ``make layout`` built from commit a10fe78 (the flow of layout run F,
with the RTL and netlist of RTL freeze). Sign-off's figures are those of ``signoff run --only slack,electrical`` on
that layout (run folder ``corr0``). The flow's figures are those of its final report stage, read on the same
database with the parasitics named in each row.

The flow read the worst setup path at -0.468 ns, where sign-off read -0.837 ns, and it did not see hold at all in
shift mode, where sign-off read -2.134 ns at the slow corner (``scan_in[2]`` into a scan input).

2 Arc by arc
============

The table compares the sign-off path ``u_core.u_regs.wait_count[0]`` to ``u_core.u_regs.response_data[21]`` at the
slow corner. Clock arrival, cell delays up to the read multiplexer, slews and derates agreed within 5 ps. The
difference lay in the two weak gates that drive the long wires at the end of the path.

====================================  ================  ================  =================
Arc                                   Sign-off          Flow, nominal C   Flow, C x 1.12
====================================  ================  ================  =================
launch clock at wait_count[0]/CLK     3.333 ns          3.337 ns          3.337 ns
_45361_ a221oi_1, 74.8 fF             1.312 ns          not in top path   1.355 ns
_45363_ nand3_1, 141.5 fF             2.242 ns          not in top path   2.245 ns
data arrival                          10.639 ns         10.043 ns         10.689 ns
slack                                 -0.837 ns         -0.320 ns         -0.887 ns
====================================  ================  ================  =================

Sign-off extracts once with the kit's rules and writes three SPEF files that differ only in the capacitance unit of
the header: 1.12 pF at the slow corner, 1 pF at the typical and 0.88 pF at the fast one. The flow extracted once and
read the nominal file for both its corners, so every capacitance at the slow corner was 12% low. The effect is
largest on weak drivers with slow edges (0.57 ns on this path).

The flow also timed the functional constraints alone, so shift and mbist mode were never repaired, and its route
stage timed with ideal clocks, since it read the SDC without ``set_propagated_clock``.

3 Fix
=====

From the clock tree on, each stage times nine scenes (func, shift and mbist at the slow, fast and typical corners)
with propagated clocks (``time_modes`` in ``flow/settings.tcl``), and the extraction writes a SPEF for each corner
with the capacitance unit scaled as sign-off scales it (``flow/extract.tcl``). Estimates before routing take the
same scale on the platform's wire values.

With that, a residual remained on paths through resistive wires. A timing setting of the layout tool (named in
``tools/README.rst``), which adds the resistance inside the driver pins, read those cells up to 0.5 ns slower than
sign-off. With the setting off, the two timers agree. ``scripts/compare_timing.py`` compares sign-off's worst 100 endpoints of every mode,
corner and side with the flow's final report and fails above 20 ps. It failed on the first reading below, as it
must.

=================  ==================  ===============  =========================================
Scene              Setting on          Setting off         Worst endpoint, sign-off against flow
=================  ==================  ===============  =========================================
func, slow, max    0.498 ns            0.004 ns         -0.837 against -0.840 ns
func, slow, min    0.031 ns            0.009 ns         +0.028 against +0.027 ns
func, fast, min    0.023 ns            0.002 ns         -0.086 against -0.085 ns
func, typ, min     0.023 ns            0.005 ns         -0.018 against -0.019 ns
shift, slow, max   0.240 ns            0.063 ns         +2.469 against +2.474 ns
shift, slow, min   0.018 ns            0.007 ns         -2.134 against -2.134 ns
shift, fast, min   0.023 ns            0.002 ns         -1.054 against -1.055 ns
mbist              as func             as func          as func
=================  ==================  ===============  =========================================

The same comparison on the next layout, built with the new flow (layout run A2 of ``runs/layout_closure.rst``,
sign-off run folder ``a2``), agreed within 8 ps in every scene on both sides, at a worst setup of -0.553 ns against
-0.553 ns and a worst hold of +0.137 ns against +0.137 ns. The only difference above 20 ps is a constant 63 ps, the
flow pessimistic, on shift-mode setup paths that start at the falling-edge TDM flip-flops (for example
``u_core.u_tdm.echo_sample[0]`` to ``u_core.u_tdm.echo_shift[2][0]``), which have 17 to 18 ns of slack. Its constant
size on every such path points at the clock reconvergence credit between opposite clock edges. It was not traced
further, and ``compare_timing.py`` fails on it (0.063 ns against 0.020 ns).

4 Not done
==========

The layout tool's own routed repair was tried on the routed database in place of the ECO stage's repair and stopped
with an internal error in its first round (``tools/README.rst``), so the ECO stage keeps OpenROAD's repair commands.
