..
   ============================================================================
   verification.rst
   Top-level testbench and its runs
   ============================================================================

=======================
PCMRX Verification
=======================

1 Testbench
===========

From release 2.0 on, ``tb/``, ``model/`` and ``tests/`` hold change C4 (specification section 9.2), the residual
hold, which release 1.2 made on a copy of the project. The main bench, its package, the ring host, the highway driver
and the cases ``workload``, ``limits`` and ``bits6`` are locked while the power work of release 2.0 goes on.

The top-level testbench ``pcmrx_tb`` holds the chip as ``dut``, pad ring included, together with a highway driver and
checker (``tdm_highway``), a register ring host (``ring_host``) and the clock generators. It is written from the
specification and the interface description, drives the chip's ports and judges its outputs. Beyond the ports it sees
only the pins of the kit's SRAM and clock gate cells, through the probes of section 1.7. ``test_mode``,
``scan_en`` and ``scan_in`` stay at 0 throughout. The plusarg ``+test=NAME`` selects a run and ``+period_ns`` sets the
core clock period.

1.1 Clocks and drive points
---------------------------

The bench generates the three clocks listed below. They start at unrelated phases.

==============  ==============  ========================================================================================
Clock           Period          Use
==============  ==============  ========================================================================================
``clk``         8.333 ns        ``+period_ns`` when given; the alarm run slows it to a quarter rate for two frames,
                                and it follows ``ring_clk`` in the test-mode part of the ``rst_n`` run
``tdm_bclk``    488.281 ns      runs freely, and stops high at a frame start while a run sets up calls or reads results
``ring_clk``    100 ns          runs freely
==============  ==============  ========================================================================================

Highway inputs change 200 ns after the rising edge of ``tdm_bclk``, the whole input budget, so an input sampled on the
rising edge would take the previous bit. ``tdm_tx`` is sampled on the falling edge. Before the
first frame the bit clock runs 16 periods without a frame pulse, so the TDM side leaves reset before frame 0, and
``tdm_tx`` must stay high during those periods. Ring inputs change 10 ns after the rising edge of ``ring_clk`` and
``ring_sdo`` is sampled on the falling edge.

1.2 Ring host
-------------

The host shifts each command most significant bit first over 64 rising edges and loads it on the next. The 64 bits
that leave on ``ring_sdo`` after a load form the response of the command loaded one load earlier, so a command is
answered while the command after next is shifted. The host checks every response for the marker ``0x5A``, even
parity, zero bits 7:1 and the command's address, and then for the status and read data that the run expects. It
issues NOP commands where a run needs an answer before it goes on. After ``rst_n`` the first response is not
checked, because no command preceded it.

A run can place a load edge within 50 ns of the start of a chosen bit period of the highways. The soft resets and the
enables in traffic use this to land in the middle of a timeslot.

A run that starts a case writes the configuration and the enables with the highways stopped and reads them back in
frames 0 and 1, while the calls clear and the ring has nothing else to do. The ``workload`` run reads them back before
frame 0, so that its activity, which gives the power figure, stays that of the recorded runs. A command that must
find a broadcast in traffic done is loaded 1,365 ring periods (136.5 us) after the broadcast, because a broadcast
takes one host cycle in each of at most 128 slots (124.8 us).

1.3 Highway checker
-------------------

Call ``c`` is highway ``c mod 4`` in timeslot ``c div 4``. Each call has a check mode and a base frame, and in
highway frame ``f`` it receives the samples of vector frame ``v = f - base``. Samples of frames before the base are
those of vector frame 0, which the chip discards. The expected output byte depends on the mode as the table shows.

==========  ===========================================================================================
Mode        Expected byte
==========  ===========================================================================================
vector      ``IDLE_BYTE`` for ``v`` <= 0, the call's idle byte for ``v`` = 1 to 24, the case's octet from
            ``v`` = 25 on; nothing is checked past the last vector frame of the run
idle        ``IDLE_BYTE``, for a disabled call or an empty timeslot
high        ``0xFF``, while the TDM side is in reset and up to the end of timeslot 0 of the first frame
            after it
none        nothing, for the timeslot in which a reset or a disable takes effect
==========  ===========================================================================================

The idle-byte rule for ``v`` = 1 to 24 follows from the packer, which discards the first 23 releases after a clear
and needs at least one more symbol for a byte. The bench therefore also holds every case's own frames 0 to 24 to
that rule.

The four calls of timeslot 10 in the ``limits`` run have settings of their own, so their bytes are checked only up to
vector frame 24. They are checked through their memory words instead, as section 1.6 describes.

A call that is enabled while the highways run clears with the first ingress word of its timeslot after the enable,
so its base frame is the frame of that word. Each enable write lands in the middle of a timeslot at least two
timeslots after the last call that it enables, or ahead of the first, because the four slots of the previous
timeslot straddle that moment.

1.4 Test cases
--------------

The reference model writes each case into ``tests/cases/CASE`` as three text files, which the bench reads with
``$readmemh`` and ``$fscanf``.

===============  ==========================================================================================
File             Contents
===============  ==========================================================================================
``info.txt``     frame count ``F`` on the first line, then free text
``config.hex``   four 64-bit words: M1 words 0, 1 and 2 and a word whose bits 63:56 are the idle byte,
                 written to every call by M1 broadcast
``frames.hex``   for frame ``f`` and timeslot ``t``, entries ``3(32f + t) + k`` of 32 bits: received octets
                 (``k`` = 0), echo octets (1) and expected ``tdm_tx`` octets (2), highway ``h`` in bits
                 ``8h+7:8h``
``writes.hex``   ``bits6`` alone: the host's M1 word 2 writes to the calls of timeslot 8, one a line (frame,
                 call, word and value)
``status.hex``   ``bits6`` alone: entry ``4f + h`` is H1 word 3 of call ``32 + h`` after frame ``f``
===============  ==========================================================================================

Frame 0 is the frame of the first frame pulse after every call was enabled with the highways stopped. A missing
file, a missing entry or a frame count outside 2 to 512 fails the run.

1.5 Verdict and figures
-----------------------

Every failed check prints a line that starts with ``ERROR``, the simulated time and the place, with the expected and
the actual value. A run ends with ``BENCH PASS`` when no check failed and with ``BENCH FAIL`` otherwise. A watchdog
ends a run that passes its simulated-time limit, which each run sets from its length. The figures printed are listed
below.

==================  ================  ===========================================================================
Figure              Run               Meaning
==================  ================  ===========================================================================
``slot_cycles``     ``workload``      ``SLOT_MAX`` read through the ring after the last frame
``decoded_calls``   ``workload``      calls whose every byte matched in every frame of the case
``mbist_cycles``    ``mbist``         core cycles from the start command's load to the middle of the loads of
                                      two status reads, one answered running and the next done; not the run's
                                      length (section 3)
==================  ================  ===========================================================================

1.6 Checks on memory words and the slot monitor
------------------------------------------------

In the ``limits`` run the calls of timeslot 10 are configured before the enables with adaptation off, ``mu`` = 0 and
the settings below. Their taps stay zero, so ``z`` is the linear value of the received code, and the bench computes
``v``, the tentative decision by the search of the specification, the error and the error power from the case's
octets alone. The masks other than the empty one hold an index at the bottom and then adjacent pairs whose lower index
has an odd rank, so both levels of one pair step fall into the same subset.

=======  =======  ========  ========  =================================================================
Call     Modulus  ``c1``    ``c2``    Mask
=======  =======  ========  ========  =================================================================
40       0        32767     -32768    empty, so every subset keeps code 0x00 and the error is ``v``
41       1        -6554     3277      index 0 and pairs from 8, every 8 indices
42       2        16384     -8192     index 0 and pairs from 4, every 8 indices
43       3        32767     -32768    index 1 and pairs from 2, every 8 indices
=======  =======  ========  ========  =================================================================

In every frame from 2 to 32 the bench reads H1 word 3 of all four calls and M1 word 3 of one of them in timeslots 13
onwards, while the words stand between two symbols. H1 word 3 must hold the error and error power of all symbols so far.
M1 word 3 must hold ``z1`` and ``z2``, the call idle byte and, up to symbol 23, a start count equal to the number of
symbols with the rest of the packer state zero.

In the ``bits6`` run every call takes ``hold_residual`` 1 from the broadcast, so it holds its residual taps from its
first symbol. The four calls of timeslot 8 take ``mu`` = 3 and a hold bit of their own, which the host writes into M1
word 2 as the case's ``writes.hex`` gives. The writes of frame 0 go in ahead of the first symbol. A later write for
frame ``f`` is loaded in the middle of timeslot 2 of frame ``f``, six timeslots before the call's BMU reads the word
and more than twenty after it read the previous one, so the symbol of frame ``f`` is the first to see it and the
estimator follows one symbol later through H1 word 3. The table gives the bits.

=======  ==============================================================
Call     ``hold_residual``
=======  ==============================================================
32       1 from the start
33       1, then 0 from frame 8 and 1 from frame 14
34       0, then 1 from frame 6, 0 from frame 20 and 1 from frame 24
35       1 from the start
=======  ==============================================================

In every frame from 2 to 35 except 26 to 31, whose ring time the packer reads take, the bench reads H1 word 3 of the
four calls from timeslot 11 on and compares all 64 bits with the case's ``status.hex``: the error, the error power and
the copies of ``mu``, ``adapt`` and ``hold_residual``. The host cannot read a tap, but the error of each symbol
follows from all 48, and the error power keeps a difference once it has appeared. At the line's step (``mu`` = 7) a
tap that holds when it should adapt often moves the error by less than one unit for many symbols, hence the faster
step of these calls.

The residual taps lie in both lanes, in tap words 10, 12 and 14 of lane 0 and 11, 13 and 15 of lane 1, and tap word
10 holds echo taps 30 and 31 and residual tap 32. Tap 32 first moves at symbol 2. Tap 31 first moves at symbol 32,
because its update sample is the echo code of 32 symbols before, which the clear set to 0. A decode that also holds
tap 31 can therefore show only from frame 33 on, and the run follows its case to the last frame (35). The unit tests
of the model (``HoldCaseTests``) check that each of these faults changes at least one word that the run reads: the
bit ignored, every tap held, tap 31 held, tap 32 adapting, tap 29 held or tap 33 adapting (lane 1 one step off),
either lane ignoring the bit, and the copy taken one symbol early, one symbol late or from bit 52.

The slot monitor is held to the slot schedule of the specification. The lower bound of each unit is the cycle of its
last memory access or step plus one, and the upper bound is its budget. Every run that reads the maxima has run clear
tokens through all units, so the ACS bound is that of a clear.

===========  ===========  ===========  ==============================================================
Unit         Least        Most         Lower bound from
===========  ===========  ===========  ==============================================================
estimator    49           70           48 multiplies a lane
BMU          80           80           precoder state write in cycle 79
ACS          32           32           survivor zero write of a clear in cycle 31
traceback    49           52           step 23 read in cycle 46 and followed in cycle 48
packer       13           13           M1 write in cycle 12
===========  ===========  ===========  ==============================================================

A slot whose token is neither valid nor clear makes no unit busy, so ``SLOT_MAX``, ``SLOT_UNITS`` and ``SLOT_PACKER``
stay 0 over frames in which every call is disabled.

After MBIST the last write element has left the checkerboard's 0 background, bit ``k`` of word ``a`` being
``(k + a) mod 2``. The ``mbist`` run reads words 0, 1, 258, 301, 510 and 511, of M1 and H1 in turn, before it
configures the calls.

1.7 Checks at the macro pins
----------------------------

Two probe modules are bound into kit cells, ``macro_probe`` into every RM_IHPSG13_1P_512x64_c2_bm_bist and
``read_gate_probe`` into every ``sg13g2_slgcp_1``. They see only the pins of these cells, so they work alike on the RTL,
on the netlist that the mutant check builds, and on the synthesized and final netlists, which keep the names of the
macro and clock gate instances. Each probe takes its macro from the wrapper name ``u_mem_NAME`` in its instance path.
Pins are sampled in the middle of each ``clk`` cycle, from the release of ``rst_n`` in the start sequence on, and each
cycle is judged at the next sample. The checks below hold the RTL to sections 4.2 and 5.3 of the specification.

The bind statements stand in ``tb/probe_binds.sv``, and a run uses the probes only with the plusarg ``+probes``. It
then fails unless each of the fourteen macros carries exactly one probe of each kind. Sign-off's design check refuses a
bench that reaches inside the design, so its main bench (``design.json``) has no probes, and the extra bench of
``signoff/pcmrx.toml`` compiles them for the runs ``mbist_fault`` and ``rst_n``. An extra bench counts for coverage and
mutants, but not at a release.

===================  ===============================================================================================
Check                Rule
===================  ===============================================================================================
macro clock          A_CLK rises only at the end of a cycle with an access or in the cycle before or after a change
                     of A_BIST_EN, at most once a cycle; each change has one edge without an access on either side;
                     not checked in test mode
read register        the enable of each ``u_read_clock_gate`` is high in the cycle after a read of its macro and in no
                     other cycle; the check starts afresh after each ``rst_n``
survivor reads       a functional read of S0 to S5 for call ``c`` needs a survivor write of ``c`` into one macro before
                     it, and at most 24 reads follow each such write; a write into all six macros (a clear) allows none
idle pins            A_WEN, A_ADDR, A_DIN and A_BM are 0 in every cycle without an access while A_BIST_EN is 0, except
                     in the cycle before and after a change of A_BIST_EN
===================  ===============================================================================================

The same probe plants the fault of the ``mbist_fault`` run. After every read from the array of the chosen macro (A_MEN
or A_BIST_MEN with A_REN or A_BIST_REN, without a write) bit 37 of its A_DOUT is held high until a write-through access
replaces the output. Data written through to A_DOUT is not affected, so a March that compared written-through data would
not see the fault. ``+fault_macro=N`` chooses the macro by its ``MBIST_FAIL`` bit (default 7, S1).

The checks of the table take the pins at the falling edge of ``clk`` to be those of the cycle, which holds only for pins
without delays. They run on the RTL and on the synthesized and placed netlists, which are simulated without delays.
The timed runs on the final netlist (section 6.1) leave them out with the plusarg ``+timed``, because there the clock
tree puts the macro clocks 2 to 3.5 ns after the edge of ``clk`` and the pins follow later still, so a sample at the
falling edge can mix two cycles. With ``+timed`` the probes still register and plant the fault, and the ``rst_n`` run
asserts its reset at the fixed time that it uses without the probes.

2 Runs
======

The runs are listed below with the findings of the design review, the changes of specification 9.2 and the rules
that each one covers. Under the
reset rule each reset is set alone while calls are in traffic, and every release is followed by an access at once.
The alarm rule and the ring protocol are those of the interface description.

===================  ==========================================  ========================================  =============
Run                  Stimulus                                    Checks                                    Covers
===================  ==========================================  ========================================  =============
``workload``         case ``workload``, all 128 calls            every byte of every frame; ``SLOT_MAX``   throughput,
                     configured by broadcast and enabled with    equals the largest unit maximum, and      power
                     the highways stopped                        each maximum within the bounds of         activity, S4
                                                                 section 1.6; ``FRAME_COUNT``,
                                                                 ``CALL_ACTIVE``, no alarm cause
``limits``           case ``limits`` (7 bits a symbol, random    every byte of every frame, with taps,     number
                     octets, largest coefficients, fastest       prediction and error saturated and the    formats,
                     step) as above; calls 40 to 43 with the     metrics wrapping; error, error power,     moduli
                     settings of section 1.6                     ``z1``, ``z2`` and start count of calls
                                                                 40 to 43 in frames 2 to 32
``bits6``            case ``bits6`` (6 bits a symbol, residual   every byte, so the fill pattern; bit      m2, S4, C4
                     taps held) as above; M1 word 3 of calls 0,  count, byte flag, start count and
                     37 and 62 read in traffic; word 2 of calls  pending byte against the packer's rule;
                     32 to 35 written in traffic (section 1.6)   H1 word 3 of calls 32 to 35 in 28
                                                                 frames against the model
``rst_n``            ``rst_n`` asserted in timeslot 13 (with     ``tdm_tx`` high in reset and until the    R4, R5, m4,
                     ``+probes`` 1 ns into the cycle of the      next frame pulse; with ``+probes`` H1     reset rule
                     first H1 status write in timeslots 2 to     word 3 of that call keeps the word of
                     13 of frame 2 that changes its call's       its previous write, and the run fails
                     word 3) and released, a command shifted     if every write up to timeslot 13 repeats
                     from the first edge; again in timeslot 20   its word; first command ``REFUSED`` and
                     with a command from the third edge; calls   without effect, second executed;
                     enabled again in traffic; then test mode    register reset values; M1 words kept; no
                     with ``rst_n`` pulsed, ``IDLE_BYTE``        underrun; clean restart; in test mode
                     0x5A, a frame pulse on the lines and both   ``tdm_tx`` high for one timeslot, then
                     soft resets written                         ``IDLE_BYTE``, changed on the rising
                                                                 edge of ``clk``, through the soft resets
``rst_core``         ``core_srst`` set in timeslot 13 through    enables refused and ``CALL_ENABLE`` 0;    R1, R3, S1,
                     the ring, released in timeslot 9 two        datapath registers 0; memory commands     m4, reset
                     frames later with a memory read and         and MBIST start ``IN_RESET``; register    rule
                     register reads right behind; calls ran      bank kept; the first memory read after
                     with another idle byte before and are       the release ``OK``; ``IDLE_BYTE`` on
                     enabled again in traffic after              every timeslot; no underrun; restart to
                                                                 vector frame 27
``rst_tdm``          ``tdm_srst`` set in timeslot 13, released   ``tdm_tx`` high up to the end of          R2, R3, m3,
                     in timeslot 20 of a later frame with a      timeslot 0 after the first frame pulse;   m4, reset
                     memory read and a register read right       each call goes on with the first vector   rule
                     behind; per-call configuration written and  frame it has not used, so no word is
                     read back and ``IDLE_BYTE`` changed while   lost, repeated or taken before the
                     it is set                                   pulse; no underrun
``host_idle``        M1 broadcast and single-word writes with    memory commands ``OK`` and read back,     R2
                     the bit clock stopped, then with            with no slot running and in traffic
                     ``tdm_srst`` set, then in traffic
``alarms``           highways with calls disabled; core clock    no cause after reset; overflow and        m4, alarm
                     at a quarter rate for two frames;           underrun set; ``alarm`` level with mask   rule
                     ``tdm_srst`` and ``core_srst`` pulses       and causes; causes kept through both
                                                                 soft resets; write-one-to-clear; no
                                                                 cause after recovery
``ring``             register reset values, widths, NOP,         status ``REFUSED``, ``BAD``, ``BUSY``     ring protocol
                     commands with a bad marker or parity,       and ``PENDING`` where due, refused
                     unknown operations and addresses, writes    commands without effect;
                     to read-only registers and spaces; two      ``CALL_ACTIVE``; a 1-to-1 enable write
                     calls enabled and disabled; M1 broadcast    without effect; word 3 takes only the
                     in traffic followed at once by two          idle byte; ``SLOT_MAX`` cleared by a
                     commands                                    write and all maxima 0 over frames with
                                                                 every call disabled
``enable_midframe``  ``IDLE_BYTE`` 0x96; calls enabled in five   ``IDLE_BYTE`` until each call's clear,    S2, R4
                     writes that land in timeslots 12, 26, 30,   then its idle byte, whatever M1 held
                     2 and 10, clearing some calls in the same   from power-up
                     frame and others in the next
``mbist``            MBIST refused with a call enabled, then     ``BAD``, ``IN_TEST``; done without fail;  R4, R8, m5
                     started; memory and enable commands while   ``mbist_cycles`` within 10% of 72,000;
                     it runs; traffic afterwards                 March background in M1 and H1;
                                                                 ``IDLE_BYTE`` while disabled, then
                                                                 decoded bytes to vector frame 27
``mbist_fault``      with ``+probes``, the read-path fault of    done with the failed flag;                R8, alarm
                     section 1.7 in one macro, MBIST started     ``MBIST_FAIL`` holds that macro's bit     rule
                     with the highways stopped; the cause        alone; MBIST cause and ``alarm`` set,
                     cleared; MBIST started again without the    the cause cleared by a write while the
                     fault                                       fail bits stay; the second run clears
                                                                 every fail bit; ``mbist_cycles`` as for
                                                                 ``mbist``
===================  ==========================================  ========================================  =============

2.1 Residual hold on bad inputs
-------------------------------

The hold checks of the ``bits6`` run were seen to fail on the copies below, each with one change to the RTL or to the
case, made in a scratch folder and not kept. The copies are not in the repository, so the table cannot be rerun from
it; they were run once, when the checks were written. Three of them, one in each part of C4, are kept as sign-off
faults in ``tests/faults`` (the hold bit's load from word 2, the lane's residual decode one correction late, and the
hold bit written to bit 54 of H1 word 3), and every whole sign-off run plants each and sees the main bench fail (run
F1 and the release runs). Each ran in the two-state build of the main bench. Frames are those of
the first failing H1 read.

===========================================================  ==============================================  =======
Bad input                                                    First failure                                   Errors
===========================================================  ==============================================  =======
estimator never loads ``hold_residual`` (bit ignored)        call 32, error in frame 3                       104
lane 0's ``RESIDUAL_STEP`` one phase early (tap 31 held)     call 33, error in frame 33                      8
lane 0's ``RESIDUAL_STEP`` one phase late (tap 32 adapts)    call 32, error in frame 3                       101
lane 0 ignores the bit                                       call 32, error in frame 3                       101
lane 1 ignores the bit                                       call 32, error in frame 4                       101
lane 1's residual step five phases early (tap 29 held)       call 33, error in frame 32                      13
lane 1's residual step two phases late (tap 33 adapts)       call 32, error in frame 4                       99
BMU writes the copy into bit 54 of H1 word 3                 call 32, copy in frame 2                        202
BMU takes bit 9 of word 2 as the hold bit                    call 32, copy in frame 2                        202
estimator takes the hold bit from bit 52 (``adapt``)         call 34, error in frame 3                       47
``writes.hex``: call 33 cleared in frame 9, not 8            call 33, copy in frame 8                        21
``writes.hex``: call 33 cleared in frame 7, not 8            call 33, copy in frame 7                        23
===========================================================  ==============================================  =======

3 Limits
========

The bench covers the following only in part or not at all.

- ``TIMEOUT`` is not provoked and cannot be. A memory command gets cycle 116 of every running slot and any cycle while
  the scheduler is idle, so it never waits for more than 117 cycles (interface description, section 3.3, and design
  review V2).
- The slot-overrun cause is not provoked, because no unit can be made to overrun its slot from the ports, and the
  ``alarms`` run checks only that writing 1 to it while it is clear changes nothing. The MBIST-fail cause, the fail bits
  and the comparators' fail branch are reached only through the fault that ``mbist_fault`` plants in the bench.
- Ingress overflow is provoked only by running the core clock below its specified rate.
- A cause set again in the cycle of its clearing write is not aimed at.
- The earliest ring command after ``rst_n`` is loaded 67 ring edges after the release, so the first ``clk`` cycles
  after a release see no access from the ring. After ``core_srst`` and ``tdm_srst`` the first command is a memory read.
- Only the first ``rst_n`` of the ``rst_n`` run is placed on a chosen cycle (an H1 write). ``core_srst`` and
  ``tdm_srst`` reach the core through the ring handshake, so their cycle within the slot is not chosen.
- Unknown values show only in the four-state simulator, which checks ``tdm_tx``, ``alarm`` and every ring response
  for them.
- To keep all runs within their time, the reset runs and ``mbist`` check restarted calls up to vector frame 27, and
  ``rst_n`` and ``enable_midframe`` up to frame 2. ``workload``, ``limits`` and ``bits6`` check their cases to the
  end.
- The residual hold is seen only through H1 word 3 of calls 32 to 35 and through the bytes of every call, since the
  host cannot read a tap. A decode that also holds tap 31 shows only in the reads of frames 33 to 35 (8 of their 12
  words differ under that fault). No run combines ``hold_residual`` 1 with ``adapt`` 0, which the unit tests of the
  model cover, and no word 2 write is aimed at the cycles around the call's BMU read, whose order the interface
  description leaves free (section 3.3).
- ``mbist_cycles`` is taken from the loads of two status reads, not from the cycle in which MBIST ends, so it bounds
  the run's length to within 10% of 72,000 cycles and does not measure it.
- Scan shift is not part of this bench. Test mode is run with ``scan_en`` at 0 and ``clk`` at the ring clock's rate.
- No input reaches the time-out branch of the host memory engine, the default state of the MBIST controller or the
  zero arm of the lane's history select, whose index is at most 56. These lines stay uncovered, and sign-off's coverage
  check passes without an exclusion (99.6% of lines and 99.4% of branches in run M4 of ``runs/mutants_tests.rst``,
  99.5% and 99.2% by the main bench alone).
- At a release sign-off counts only the main bench, which has no probes. Alone it caught 22 of 30 mutants over all
  modules and 18 of 20 in control logic (run M5 of ``runs/mutants_tests.rst``), and none of its eight survivors over
  all modules changes a port (one of them is unreachable), so a release run misses the bar of 26 of 30.
- Two mutants of the sign-off draw survive in run M4 (29 of 30 caught over all modules, 19 of 20 in control logic), and
  no test can catch them. The error sign of the BMU's far candidate of an odd index never reaches the error, because
  that candidate never becomes the tentative decision (specification, section 3.2). The ``TIMEOUT`` compare of the
  host memory engine is never reached (first item above). Both are listed in the design review as V1 and V2.
- The pin checks of section 1.7 were run on the synthesized netlist (``mbist_fault`` and ``rst_n``) and on the placed
  netlist with scan (``mbist_fault``) in the four-state simulator, and passed. The timed runs on the final netlist
  leave them out.

4 Running
=========

``make bench`` runs every run in the four-state simulator and ``make bench BENCH_STATES=2`` in a two-state build of
the kind that sign-off runs. Both compile the probes and run every run with ``+probes``. ``BENCH_PROBES=0`` builds
sign-off's main bench instead, with the eleven runs at the ports, and writes to ``build/bench_ports``.
``make bench-run TEST=NAME`` runs one. Logs and a result line for each run are written to ``build/bench``.

The eleven runs of the main bench simulate 35.3 ms together (4.19 million ``clk`` cycles at 8.333 ns), and sign-off's
bench check took 40.3 s over them in run B1 (``runs/bench_time.rst``), about 46 s at the load of run B0. That is above
the 40 s that sign-off asks for. Six runs follow calls from a clear to their data bytes, and frames 1 to 24 after each
clear, which carry only the idle byte, take most of their time.

5 Own checks
============

Three short checks of the project stand beside the testbench. ``make checks`` runs all three, and each was seen to
fail on a planted fault (a broken or swapped chain link, a chain that starts or ends on a falling-edge flip-flop, a flop
left without reset, too few decap cells). The load measure of ``check-physical`` fails on the final layout of run S4,
which has 11 clock leaf buffers without a load. Section 6 runs the first two, and the testbench's MBIST runs, on the
final netlist.

==================  ==================================================================================================
Check               What it shows
==================  ==================================================================================================
``check-scan``      On the placed or final netlist with the kit's cell models, ``test_mode`` = 1 and ``scan_en`` = 1,
                    ``clk`` at 40 ns. The layout of the same stage gives each chain's flip-flop count and its groups
                    of falling-edge flip-flops. Every chain passes a marker and random data from its ``scan_in`` to
                    its ``scan_out`` twice, with the bits driven once after the falling edge and once after the rising
                    edge, and ``scan_out`` is compared after both edges. The same shift length in both passes shows a
                    rising-edge head, and a ``scan_out`` that changes only at the rising edge shows a rising-edge tail.
                    Each chain must shift in its flip-flop count less its falling-edge groups, and the counts must add
                    up to the netlist's flip-flop count (6,334 flip-flops in 7 chains of 904 to 905 on the placed
                    layout of commit 4b87490)
``check-reset``     Four-state, on the RTL and on the netlist: with every clock running, ``rst_n`` low for 2 us and then
                    released, ``tdm_tx``, ``ring_sdo`` and ``alarm`` carry no X or Z for three idle frames
``check-physical``  On the layout: starting utilization within one point of 56% of the row area, decap cells at
                    least 5% of the row area, spare cells 1.5% to 2.5% of the instances with tied inputs, no core
                    point more than 200 um from a spare group, and no standard cell outside the spare groups whose
                    outputs all drive no load
==================  ==================================================================================================

6 Final netlist
===============

The routed, scan-inserted netlist ``build/pnr/final.v`` (physical-only cells removed) is the netlist that is handed
over with the GDS. ``make checks-final`` runs the three parts below on it and on ``build/pnr/final.def``, and fails
if any of them fails.

==================  =======================  =======================================================================
Part                Target                   What it shows
==================  =======================  =======================================================================
MBIST               ``gates-mbist``          the ``mbist`` and ``mbist_fault`` runs of the testbench at 120 MHz,
                                             four-state, with the slow-corner delays of the sign-off extraction
Scan shift          ``check-scan``           section 5, with the chain order traced from the final netlist and DEF
Reset outputs       ``check-reset-netlist``  section 5, on the final netlist
==================  =======================  =======================================================================

6.1 Timed MBIST runs
--------------------

The sign-off extraction of the routed layout (``signoff run signoff/pcmrx.toml --only parasitics``) writes one SPEF a
corner. OpenSTA reads the final netlist with the slow-corner libraries (1.08 V, 125 C), the loads and drivers of the
functional constraints and the slow SPEF, and writes an SDF (``flow/write_sdf.tcl``). The constraints' derates and
constants are taken off first, because the SDF carries plain slow-corner delays and one netlist runs functional and
MBIST logic. The simulator annotates that SDF on the chip and times the macros at their pins. Timing checks report
without changing any value. Both runs pass ``+timed``, and ``mbist_fault`` also ``+probes`` for its fault, so the pin
checks of section 1.7 are not applied.

A run passes when the bench ends with ``BENCH PASS`` as for the RTL and every delay path of the SDF was annotated. No
timing check may fail after the first release of ``rst_n``, except on the first stage of a synchronizer or the second
stage of a reset synchronizer, which sample an unrelated clock or release by design. A monitor bound into every macro
must count exactly 5,120 BIST writes and 5,120 BIST reads (March C- on two backgrounds), 10,240 in ``mbist_fault``,
which starts MBIST twice, with no functional enable among them. ``mbist_fault`` holds bit 37 of ``A_DOUT`` high in one
macro (``+fault_macro``, 11 or S5 in these runs) and checks that MBIST reports that macro's fail bit alone, the failed
flag, the alarm cause and ``alarm``, and that a second start without the fault clears them.

The following is not checked in these runs.

- The 37 port nets between the pads and the bond pads have no parasitics in the extraction, so their pads are timed
  with the constraints' loads alone. The open outputs of the spare cells have none either.
- The macros' conditional setup and hold checks on address, data and mask pins (1,112 a macro) are not applied,
  because the functional SRAM model has no specify block. The SRAM input timing rests on static timing.
- The SDF gives the reset-to-Q arcs of the flip-flops 0 ns.
- The pin checks of section 1.7 assume pins without delays and are left out (``+timed``).
- Setup and hold of the scan data pins (SCD) are left out of the SDF of these runs. With ``scan_en`` at 0 the pin is
  unused, but the cell models check it whatever SCE holds, and chain links from another clock domain made them fail.

6.2 Results
-----------

The figures below were measured by ``make checks-final`` in run N1 (``runs/final_netlist_tests.rst``), on the final
netlist of the layout listed there. The reset check's time is that of the same check run alone.

===============  =================================================================================  ========
Part             Figure                                                                             Run time
===============  =================================================================================  ========
``mbist``        pass, about 72,000 cycles, 14 macros with 5,120 BIST writes and reads each,        1,093 s
                 no timing check failed after reset (30 on synchronizer first stages)
``mbist_fault``  pass, fault in S5 (bit 37 of ``A_DOUT`` held high) reported as fail bit 11 alone,  448 s
                 then cleared by a second start; about 72,000 cycles for both starts, 10,240
                 BIST writes and reads in each macro
``check-scan``   pass, 6,334 flip-flops in 7 chains of 904 to 905 in the traced order, netlist and  2 s
                 DEF agree, 1,875 shift cycles at 40 ns
``check-reset``  pass, ``tdm_tx``, ``ring_sdo`` and ``alarm`` known for three frames after reset    6 s
===============  =================================================================================  ========

The table gives the chain lengths of the final netlist.

=======  ======  ==========================================  ==========================================
Chain    Flops   First flip-flop                             Last flip-flop
=======  ======  ==========================================  ==========================================
0        905     ``u_core.u_bmu.late_pick_q[1][0]``          ``u_core.u_bmu.best_distance_q[0][12]``
1        905     ``u_core.u_bmu.pair_mask_q[1]``             ``u_core.u_bmu.late_pick_q[1][1]``
2        905     ``u_core.u_mem_s4.expected_odd_2``          ``u_core.u_mem_s5.expected_even_2``
3        905     ``u_core.u_ring.held_address[4]``           ``u_core.u_mem_s4.expected_odd_1``
4        905     ``u_core.u_ring.shift[13]``                 ``u_core.u_mem_s3.read_pending``
5        905     ``u_core.u_tdm.tx_shift[3][6]``             ``u_core.u_egress_fifo.storage[5][16]``
6        904     ``u_core.u_tdm.echo_sample[0]``             ``u_core.u_egress_fifo.storage[2][0]``
=======  ======  ==========================================  ==========================================

6.3 Bad inputs
--------------

Each part was seen to fail on the bad input listed below.

=============  =========================================================  ===================================
Part           Bad input                                                  Failure
=============  =========================================================  ===================================
MBIST          clock-to-``A_DOUT`` delay of S2 raised to 9 ns, above the  fail bit 8 (S2) alone, 16,408 setup
               period, in a copy of the SDF                               failures on its read register,
                                                                          ``BENCH FAIL``
Scan shift     SCE of ``u_core.u_mem_s0.read_data_q[48]`` (chain 3,       a chain is broken, first X
               position 100) tied to 0 in a copy of the netlist           at position 100
Scan shift     SCD pins of ``read_data_q[48]`` and ``read_data_q[49]``    DEF and netlist differ
               of S0 swapped in a copy of the DEF                         at position 90
Reset outputs  RESET_B of ``u_core.u_regs.alarm_cause[0]`` tied high in   ``alarm`` X at 2521.0 ns
               a copy of the netlist
=============  =========================================================  ===================================

A copy with the reset of ``u_core.u_regs.alarm`` itself removed passed, because that flip-flop loads a value of reset
registers on every clock edge while ``rst_n`` is low.
