..
   ============================================================================
   mutants_tests.rst
   Mutant check before and after the SRAM pin tests
   ============================================================================

==============================================
Mutant Check and the SRAM Pin Tests (M1 to M4)
==============================================

1 Runs
======

All four runs are ``signoff run signoff/pcmrx.toml`` with the default draw. Run M1 is ``--only mutants`` on commit
``a10fe78``, before any change of the testbench. Runs M2, M3 and M4 are ``--only bench,coverage,mutants``, on commit
``9670afc`` (M2), on commit ``808cad0`` with the pending row removed (M3), and on commit ``937e9f7`` with the probes in
an extra bench (M4). The mutants took 16 to 28 minutes of each run beside other work on the machine.

2 Cause
=======

Run M1 caught 24 of the 30 mutants drawn over all modules, below the bar of 26, and 19 of 20 in control logic. Its
report named six survivors over all modules and one in control logic.

.. code-block:: text

   survivor 0 (all): rtl/sram_512x64.sv:78: '!bist_allowed' stuck at 1 in 'functional_blocked && !bist_allowed'
   survivor 3 (all): rtl/mbist_controller.sv:210: u_core.u_mbist.op_read inverted in '(state == STATE_MARCH) && op_read'
   survivor 5 (all): rtl/branch_metric_unit.sv:434: u_core.u_bmu.below_q[3] stuck at 0 in 'late_pick_q[k][1] && below_q[3]'
   survivor 10 (all): rtl/clock_gate.sv:13: u_core.u_mem_s2.read_pending stuck at 1 at pin GATE
   survivor 15 (all): rtl/traceback.sv:82: u_core.u_tb.symbol_q stuck at 1 in 'symbol_q && slot_cycle[0]'
   survivor 20 (all): rtl/h1_write_stage.sv:17: u_core.u_h1_write_stage.request_out is never reset
   survivor 110 (control): rtl/register_bank.sv:375: '!host_cycle' stuck at 1, in the logic of u_core.u_regs.timed_out

None of them changed a byte or a ring response of any run. Mutants 0 and 10 clock a macro or a read register in
cycles without use, mutant 15 reads the survivor macros in slots without a symbol, and mutant 3 turns every March read
into a write-through, which a fault-free macro answers with the data that the comparator expects. Mutant 20 acts only
on the address bits of the H1 write stage, which synthesis keeps in a register of their own, so it leaves a stale
address on the idle H1 pins between the assertion of a reset and the next clock edge.

3 Fix
=====

The testbench gained probes bound into the kit's SRAM and clock gate cells (``doc/verification.rst``, section 1.7),
with the rules that sections 4.2, 5.3 and 6.2 of the specification now state: macro clock edges only for an access or
beside an A_BIST_EN change, one read register load after each read, survivor reads only for a symbol, and zero request
pins without an access. The new run ``mbist_fault`` holds bit 37 of the array reads of one macro high and expects that
macro's fail bit alone. The first reset of the ``rst_n`` run is asserted 1 ns into the cycle of an H1 status write.
Before M2 each new check was seen to fail on a copy of the RTL with the survivor's change made by hand (the simulator, four
states). The table gives the run of M4 that caught each survivor and the check that failed on that copy.

==========  =========================  =====================================================================
Survivor    Run M4                     Check that fails
==========  =========================  =====================================================================
0           caught, ``mbist_fault``    macro clock rule
3           caught, ``mbist_fault``    ``MBIST_FAIL`` and failed flag
10          caught, ``mbist_fault``    read register clock rule
15          caught, ``rst_n``          survivor read rule
20          caught, ``rst_n``          idle pin rule
5           survived                   none can (specification, section 3.2; design review V1)
110         survived                   none can (interface description, section 3.3; design review V2)
==========  =========================  =====================================================================

4 Design check
==============

Run M3 passed the mutant check with the pending row removed. A later ``--only lock,design`` run on commit ``247ad11``,
which differs from ``808cad0`` only in a comment, failed, because sign-off does not let its main bench look inside the
design.

.. code-block:: text

   fail bench/inside: 2 places where the bench reaches inside the design: tb/pcmrx_tb.sv:67 bind
   RM_IHPSG13_1P_512x64_c2_bm_bist, tb/pcmrx_tb.sv:81 bind sg13g2_slgcp_1

The bind statements moved to ``tb/probe_binds.sv``, which only an extra bench of ``signoff/pcmrx.toml`` compiles, with
the runs ``mbist_fault`` and ``rst_n`` under ``+probes``. The main bench went back to its eleven runs at the ports, and
the design check then passed 14 of 14 items. Run M4 is the result.

5 Results
=========

The table compares the runs.

=======================  =============  =============  =============  ==========
Figure                   Run M1         Run M2         Run M4         Bar
=======================  =============  =============  =============  ==========
mutants, all modules     24 of 30       29 of 30       29 of 30       26
mutants, control logic   19 of 20       19 of 20       19 of 20       14
main bench alone         24 of 30       29 of 30       24 of 30       at release
main bench runs          11             12             11
bench time, two states   not measured   61 s           42 s           40 s
line coverage            not run        99.6%          99.6%          90%
branch coverage          not run        99.4%          99.4%          90%
=======================  =============  =============  =============  ==========

In run M4 the main bench alone reached 99.5% of lines and 99.2% of branches. The extra bench counts for coverage and
mutants but not at a release, so a release run would judge 24 of 30 mutants over all modules and miss the bar. The five
mutants that only the probes catch change nothing at the ports. The main bench takes 42 s, above the 40 s that sign-off
asks for, which slows gatesim and the mutant check. Gatesim was not part of these runs. The RTL was not changed.

=========================================
Main Bench Alone at the Ports (M5)
=========================================

6 Run
=====

Run M5 is ``signoff run --only mutants -j 6`` on commit ``cf2073e`` with a copy of ``signoff/pcmrx.toml`` that leaves
out the extra bench, so that it counts what a release counts. It caught 22 of 30 mutants over all modules and 18 of
20 in control logic. Change C3 of the specification (a reset stage for each datapath unit) brought two new survivors
since M4 (14 and 21), and one more survives in control logic (108).

7 Survivors at the Ports
========================

Each survivor of the run on ``cf2073e`` was traced through the RTL against the specification, to find a port sequence
that shows it. None was found. The table gives the reason for each.

==========  ==================================================================================================
Survivor    What it changes, and why no port shows it
==========  ==================================================================================================
0           The H0 macro is clocked in every cycle of an MBIST run, with A_MEN and A_BIST_MEN low in the
            extra cycles, so the macro does nothing on those edges.
3           March reads become write-through cycles and the comparator follows the writes. A fault-free macro
            returns the expected word, and no port can plant a fault in a macro.
5           Unreachable (specification, section 3.2; design review V1).
10          The S2 read register loads in every cycle. Every user takes its data in cycle ``x + 2`` of its read
            (specification, section 4.2), the traceback reads in even cycles and the ACS writes in odd cycles, so
            the extra loads never meet a use.
14          The register bank's hold lags ``core_srst`` by the datapath synchronizer and stage, three cycles
            after the write that clears it and one cycle after ``rst_n`` is released. The next command has to
            be shifted in behind the write, which takes several hundred ``clk`` cycles, so no command can
            sample ``STATUS`` bit 2 or be refused in that window.
16          The traceback reads survivor words in slots without a symbol. The reads fall in even cycles, which
            no other unit uses on S0 to S5, and their data is never taken.
20          The lost reset acts only on the address bits of the H1 write stage, which the mutant netlist keeps in
            a register of their own. The enable and write bits still reset, so the macro takes no access and only
            its idle address pins differ after a reset.
21          In test mode the egress reader keeps its state through ``rst_n``. A stale FIFO write after the release
            is refused, because the write side reads full until the far side's alive flag has crossed, and every
            other register of the reader is rewritten in each slot before it is used.
108         ``best_state`` also loads in cycle 23 of slots without a symbol. The traceback takes it only at the
            start of a symbol slot, and the ACS held that same token in the slot before.
110         Unreachable (interface description, section 3.3; design review V2).
==========  ==================================================================================================

8 Port-Level Reset Check
========================

A check was written for the ``rst_n`` run that places its first reset in the cycle of an H1 status write (cycle 79
of slot 1 of timeslot 12 in frame 2, the write of call 48) and requires H1 word 3 of that call to read the same
through the ring as in the frame before. It failed, as it should, with the reset one cycle later, where the write
goes through, and it passed with mutant 20 on, so it caught none of the survivors. It was not added to the bench: its
placement of the reset rests on a delay from ``tdm_bclk`` to the slot start that was measured in simulation and is not
stated in the specification, and it was run on the synthesized netlist only (four starts, all passed), not on the
final one.

9 Run M6: More Patience
======================

The mutant check sets aside a survivor whose only change is on a RAM's pins while idle, or reads that no output uses
(``signoff help function``), and four of the survivors are of those kinds by the trace above: 0 and 20 (idle macro
pins), 10 and 16 (reads whose data is never taken). In M5 each of their analyses was cut off unfinished after 21 s of
CPU time, so they stayed survivors. Run M6 repeated M5 with ``patience = 10`` in place of 2 in the copy of the
configuration. The analyses were cut off at the same 21 s, unfinished again (mutant 16 at frame 17, mutant 0 at frame
12), and the count was the same, 22 of 30 and 18 of 20. The limit does not follow ``patience``, and the configuration
has no other setting for it.

10 Result
=========

The main bench alone misses the release bar of 26 of 30 by four mutants, and none of its survivors shows at the chip's
ports. A release run of ``signoff/pcmrx.toml`` therefore fails the mutant check. With the extra bench, which binds
probes into the SRAM and clock gate cells, the normal run passes it (27 of 30 in S3). The RTL was not changed.
