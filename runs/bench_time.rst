..
   ============================================================================
   bench_time.rst
   Simulated time of the main testbench's runs
   ============================================================================

=========================================
Bench Time of the Main Testbench (B1)
=========================================

1 Runs
======

Both runs are ``signoff run signoff/pcmrx.toml --only lock,design,bench,coverage,mutants -j 4``, held to four cores
with ``taskset`` and ``nice``. Run B0 is on commit ``582c99c`` (``build/so_before``), before any change, and run B1 on
commit ``15e9ee8`` (``build/so_after``). Other jobs shared the machine in both, at a load average of 6 to 23 on 15
cores, so the wall times of a run move with the load while its simulated time does not. The ``workload`` run, which
simulates exactly the same in both, took 8.10 s in B0 and 6.48 s in B1. The instruction counts of section 5 were
taken with ``valgrind --tool=callgrind`` on the two bench programs that B0 and B1 built, and do not depend on the load.

2 Cause
=======

Run B0 passed the bench check with this note, and S4 had given 58 s on a busier machine.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 3065 s
           note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow

A run's wall time follows its simulated ``clk`` cycles, at 650 to 1,200 us of simulated time a second, and the main
bench simulated 37.7 ms (301 frames). Six runs (``workload``, ``limits``, ``bits6``, ``rst_core``, ``rst_tdm`` and
``mbist``) follow calls from a clear to their data bytes and took 77% of it. After a clear the packer discards 23
releases, so vector frames 1 to 24 carry only the call's idle byte and the first data byte is in frame 25. Each of
these runs therefore needs at least 26 frames of traffic after its enables, however its checks are arranged.

The rest was time that carried no check:

- Each run that starts a case read the ID, three calls' configuration words and the enable registers back (23
  commands, 150 us) with the highways stopped. The ``ring``, ``enable_midframe`` and ``mbist`` runs did the same with
  the configuration words (18 commands, 117 us).
- A broadcast in traffic was followed by a wait of 2,000 ring periods (200 us). It takes one host cycle in each of
  at most 128 slots of 117 cycles (124.8 us).
- ``rst_n`` waited a frame between its two resets and another before its register reads, and followed its restart
  to vector frame 5, where frames 1 to 5 all carry the same idle byte.
- ``host_idle`` released ``tdm_srst`` at the start of frame 3 after its commands had ended in frame 2, ``alarms``
  waited two in-step frames before its last cause read, and ``enable_midframe`` followed each call to vector frame 3.

3 Changes
=========

The table lists the changes of commit ``15e9ee8`` and why each loses no check. Only ``tb/pcmrx_tb.sv`` changed.

=====================  ===============================  ========================================================
Change                 Runs                             Why no check is lost
=====================  ===============================  ========================================================
setup read back in     ``limits``, ``bits6``,           the same reads and compares. M1 words 0 to 2 belong to
frames 0 and 1         ``rst_n``, ``rst_core``,         the host alone and read back alike with the highways
                       ``rst_tdm``, ``ring``,           running, and the enables stay set. ``workload`` keeps
                       ``enable_midframe``, ``mbist``   its order, so its activity for power is unchanged
broadcast followed by  ``ring``, ``rst_core``           the next command that expects the broadcast done is
1,300 ring periods                                      loaded 136.5 us after it, above the 124.8 us bound
second reset one       ``rst_n``                        the frame between carried ``IDLE_BYTE`` with every call
frame earlier, reads                                    disabled. ``ALARM_CAUSE`` is sticky and read again at
without a spare frame                                   the end, so a false underrun still shows
restart followed to    ``rst_n``, ``enable_midframe``   frames 3 to 5 (3 alone in ``enable_midframe``) repeat
vector frame 2                                          the idle byte of frames 1 and 2. Frame 1 shows the
                                                        cleared state, frame 2 the first symbol
``tdm_srst`` released  ``host_idle``                    the TDM side waits for the next frame pulse as before,
in timeslot 8 of                                        and frame 2 stays checked high
frame 2
last cause read after  ``alarms``                       a FIFO out of step sets its cause within a frame, and
one in-step frame                                       the frame is checked with ``alarm`` held low
=====================  ===============================  ========================================================

A copy of the bench with the broadcast wait cut to 700 ring periods (76.5 us to the next load) failed both runs that
use it, so the wait is what keeps those commands from meeting the broadcast:

.. code-block:: text

   ERROR 1726.237 us ring: command 161 (op 2, address 003, data 00000000): status BUSY, expected OK
   ERROR 856.337 us ring: command 93 (op 3, address 803, data 00000000): status PENDING, expected OK

With 1,100 ring periods (116.5 us) both passed.

4 Left as it was
================

- The restarts of ``rst_core``, ``rst_tdm`` and ``mbist`` stay at vector frame 27. In run B0 mutant 95 (the
  estimator's ``start_clear`` stuck at 0) was caught by ``mbist`` at vector frame 26, with frame 25 correct, so the
  later frames carry a check that frame 25 does not.
- ``rst_core`` keeps its restart in frame 7. A build with the restart in frame 6 failed, because the reads and the
  broadcast after the release end about 20 us into frame 6 (``run asked for bit 0 of frame 6, already past``).
- ``workload``, ``limits`` and ``bits6`` check bytes that no other run checks in every frame they run. Eight mutants
  of the draw were first caught at vector frame 26 of these cases and one at frame 28.
- ``rst_tdm`` cannot release one frame earlier without moving the checks made while ``tdm_srst`` is set, which end
  after timeslot 20 of frame 3.
- The MBIST run's length, about 72,000 cycles, is the design's.

5 Results
=========

The table gives each run of the main bench in B0 and B1: ``clk`` cycles at 8.333 ns (from the sign-off probe of each
log, so the quarter-rate part of ``alarms`` and the test-mode part of ``rst_n`` are not counted), simulated time, wall
time in the sign-off bench check, and instructions under callgrind.

===================  =========  =========  ========  ========  ======  ======  ========  ========
Run                  Cycles B0  Cycles B1  Time B0   Time B1   Wall    Wall    Instr.    Instr.
                                           (us)      (us)      B0 (s)  B1 (s)  B0 (G)    B1 (G)
===================  =========  =========  ========  ========  ======  ======  ========  ========
``workload``           635,209    635,209   5,293.8   5,293.8    8.10    6.48      19.0      19.0
``limits``             618,290    600,351   5,152.8   5,003.3    7.99    5.64      18.6      18.1
``bits6``              558,655    540,716   4,655.8   4,506.3    4.94    5.68      16.7      16.1
``rst_n``              266,670    158,739   2,376.3   1,476.8    3.31    1.44       8.3       5.1
``rst_core``           581,633    563,694   4,847.3   4,697.8    6.05    5.57      17.3      16.8
``rst_tdm``            506,639    488,700   4,222.3   4,072.8    5.41    5.83      15.2      14.6
``host_idle``          130,889    115,890   1,090.8     965.8    1.55    0.96       3.9       3.5
``alarms``             157,358    142,359   1,561.4   1,436.4    1.30    1.24       5.0       4.5
``ring``               287,776    258,739   2,398.3   2,156.3    2.97    2.11       8.7       7.8
``enable_midframe``    152,307    123,270   1,269.3   1,027.3    1.76    1.05       4.6       3.7
``mbist``              578,213    564,174   4,818.8   4,701.8    6.04    4.31      17.3      16.9
total                4,473,639  4,191,841  37,687.3  35,338.8   49.42   40.31     134.5     126.1
===================  =========  =========  ========  ========  ======  ======  ========  ========

The simulated time fell by 6.2% and the instructions by 6.3%. The bench check reported 40.3 s in B1, but about two
thirds of the fall from 49.4 s came from a lighter load, as the unchanged ``workload`` run shows. At B0's load the
main bench would take about 46 s, and at that of S4 about 54 s.

Coverage and the mutant counts did not change, and the same lines and branches stay uncovered.

=========================================  ===================  ===================
Figure                                     Run B0 (582c99c)     Run B1 (15e9ee8)
=========================================  ===================  ===================
bench check, 11 runs                       pass, 49 s           pass, 40 s
line coverage (main bench alone)           99.626% (99.5%)      99.626% (99.5%)
branch coverage (main bench alone)         99.375% (99.2%)      99.375% (99.2%)
mutants, all modules                       27 of 30             27 of 30
mutants, control logic                     18 of 20             18 of 20
main bench alone, all modules (release)    22 of 30             22 of 30
main bench alone, control logic            18 of 20             18 of 20
survivors                                  5, 14, 21, 108, 110  5, 14, 21, 108, 110
=========================================  ===================  ===================

The runs that first caught a mutant moved with the new run lengths (``enable_midframe`` now ahead of ``host_idle``,
``mbist`` ahead of ``bits6``), and every mutant kept its verdict.

6 Open
======

The main bench still takes more than the 40 s that sign-off asks for at the load of S4. Frames 1 to 24 after each
clear hold it there: they carry only the idle byte but no port can shorten them, and six runs need them. Getting
below 40 s would take checks away (the data frames of ``limits`` and ``bits6``, the later restart frames) or a
different split of the checks over the runs, which was not tried.

Not run: gate-level simulation (gatesim) of the changed runs, the four-state simulator (``make bench``), and the
power check. The ``workload`` run simulates the same 5,293.837 us with the same 58 commands as before, in a changed
order before frame 0, so its power figure was not measured again. The runs of the extra bench (``rst_n`` and ``mbist_fault`` with
``+probes``) ran only inside the mutant check of B1, where they passed without a mutant, and the first ``rst_n`` again
cut call 2's H1 status write.

7 Gate-level runs
=================

The bench of commit 15e9ee8 (the change of B1 on release 1.1) also ran at gate level: ``signoff run signoff/pcmrx.toml
--only lock,design,gatesim`` on the build of whole sign-off run S6 passed 22 of 22 items in 960 s, on the synthesized
and final netlists of release 1.1.
