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
Before M2 each new check was seen to fail on a copy of the RTL with the survivor's change made by hand (poppy, four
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
