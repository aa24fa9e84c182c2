..
   ============================================================================
   spec.rst
   PCMRX functional and physical specification
   ============================================================================

=============================
PCMRX Specification
=============================

1 Design
========

PCMRX is the upstream receiver of a 128-call V.92 line card. For every call it takes the received mu-law sample and the
downstream code sent on the same call from TDM highways, removes echo and the loop's residual response, undoes the
client's modulo precoder, decodes a 16-state trellis and returns the decoded data as packed bytes in the call's own
timeslot. It is built in IHP SG13G2 with the kit's standard cells, fourteen RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs and
64 pads, and the flat core runs at 120 MHz.

Each call delivers one symbol per 125 us frame. The core processes calls one after another in slots of 117 cycles
(128 slots take 14,976 of the 15,000 cycles of a frame). Five units form a pipeline over calls, so five different calls are
in work at once, one in each unit.

The MAC lane count ``LANES`` (package ``pcmrx_pkg``) sizes the estimator. It is 2 unless the trial synthesis recorded in
the run records says otherwise, and no testbench overrides it.

2 Number formats
================

2.1 Codes and linear values
---------------------------

The highways carry G.711 mu-law octets. Inside the chip a code is held in index form, which is the bitwise complement of
the octet: bit 7 is the sign (1 for negative), bits 6:4 the segment ``e`` and bits 3:0 the mantissa ``m``. The 7-bit
magnitude index is ``i = 16e + m``. The linear value of a code is

.. code-block:: text

   mag(i)    = ((2*m + 33) << e) - 33            (0 to 8031)
   lin(code) = bit7 ? -mag(i) : +mag(i)          (14-bit signed)

Decisions, the history buffers and the survivor words hold codes in index form. The output bytes are data and are sent as
they are, most significant bit first. At 8 bits a symbol a data byte is therefore the decision's index form, not its
G.711 octet.

2.2 Arithmetic
--------------

Every operation below is on two's-complement integers of unbounded width unless a width is named. ``>>>`` is an
arithmetic right shift, which rounds toward minus infinity. ``satN(x)`` clamps ``x`` to ``[-2^(N-1), 2^(N-1)-1]``.
``sextN(x)`` takes the low ``N`` bits of ``x`` as a signed number. The reference model (model/pcmrx_model.py) follows these
definitions bit for bit, and the RTL must give the same results.

2.3 Per-call symbol index
-------------------------

The scheduler keeps two symbol counters for every timeslot, ``sym32`` (0 to 31) and ``sym24`` (0 to 23). Both advance by one
when the ingress word of that timeslot starts, so every call sees consecutive values on consecutive symbols, also when a
TDM reset or an ingress overflow has lost a word. They select the slots of the circular history buffers and the survivor
ring. Their start values after reset are free, because every buffer is read relative to the current index.

3 Signal processing
===================

3.1 Estimator
-------------

For symbol ``n`` of call ``c`` the estimator has the received code ``a`` and the echo code ``d`` from the ingress word, the
call's 48 taps, the 32 downstream codes ``H0[0..31]`` and the 24 decision codes ``H1D[0..23]`` of the history memories, and
the last error ``err``, error power ``pw``, step field ``mu``, adapt bit ``adapt`` and residual hold bit ``hold``
from word 3 of H1. With
``p = sym32`` and ``q = sym24`` the samples are as follows.

.. code-block:: text

   echo taps j = 0..31       filter sample  X[j] = (j == 0) ? lin(d) : lin(H0[(p - j) mod 32])
                             update sample  U[j] = lin(H0[(p - 1 - j) mod 32])
   residual taps j = 32..47  filter sample  X[j] = lin(H1D[(q - 1 - (j - 32)) mod 24])
                             update sample  U[j] = lin(H1D[(q - 2 - (j - 32)) mod 24])

The taps are updated first by delayed LMS, with the error of symbol ``n - 1``, and the filter then uses the updated taps.
With ``adapt`` 0 every tap holds. With ``hold`` 1 (``hold_residual`` of the call's configuration, doc/interface.rst
section 6) the residual taps 32 to 47 hold while the echo taps adapt, so that a call whose decisions are not yet
reliable, at start-up or in a retrain, does not train its residual taps on wrong decisions. With ``hold`` 0 the update
is that of release 1.1. ``hold`` reaches the estimator as ``adapt`` does, through word 3 of H1, and takes effect at the
same symbol as a change of ``adapt``. Tap word 10 holds echo taps 30 and 31 and residual tap 32, so with ``hold`` 1 its
first two taps adapt and its third holds.

.. code-block:: text

   s        = 8 + mu
   upd[j]   = adapt and not (hold and j >= 32)
   tap'[j]  = upd[j] ? sat20(tap[j] + ((err * U[j] + 2^(s-1)) >>> s)) : tap[j]
   acc      = sum over j of tap'[j] * X[j]                 (fits 40 bits)
   est      = (acc + 2^15) >>> 16
   z        = sat16(lin(a) - est)

The estimator writes ``tap'`` back, writes ``d`` into ``H0[p]`` and passes ``z`` and ``pw`` to the BMU.

3.2 Precoder inverse and branch metrics (BMU)
---------------------------------------------

The BMU reads the call's level mask ``mask[127:0]``, configuration (``c1``, ``c2``, ``modulus``, ``mu``, ``adapt``,
``hold``) and
precoder state (``z1``, ``z2``) from M1.

.. code-block:: text

   pred  = sat16((c1 * z1 + c2 * z2 + 2^13) >>> 14)
   v0    = z + pred                                       (17-bit signed)
   v     = modulus 0: v0   1: sext14(v0)   2: sext15(v0)   3: sext16(v0)

The permitted levels are ``+mag(i)`` and ``-mag(i)`` for every ``i`` with ``mask[i] = 1``. With ``r`` the number of set
mask bits below ``i``, level ``+mag(i)`` (code ``{0, i}``) belongs to subset ``r mod 4`` and ``-mag(i)`` (code
``{1, i}``) to subset ``(3 - r) mod 4``, so that neighbouring levels across zero fall in consecutive subsets.
``mask[0]`` must be 0. Because ``mag(0) = 0``, the codes 0x00 and 0x80 would otherwise be one level in the two subsets
0 and 3, and the decision between them would carry no information. The nearest
level of each subset is found by visiting ``i`` from 0 to 127 and, for each permitted ``i``, the positive level before the
negative one. A candidate replaces the subset's best only if its distance ``|v - level|`` is strictly smaller. Each best
starts at distance ``2^17 - 1`` and code ``0x00``.

.. code-block:: text

   bm[k]  = min(dist[k], 255)^2 >> 4                      (12 bits, k = 0..3)
   t      = lowest k with the smallest dist[k]
   dec    = code[t]                                       (tentative decision)
   err'   = sat16(v - lin(dec))
   pw'    = (pw - (pw >> 6) + (min(|err'|, 4095)^2 >> 6)) mod 2^32

The tentative decision lies on the side of ``v`` (``dec`` bit 7 is 1 only for ``v < 0``) with one exception. For
``v != 0`` and ``i > 0`` the level of index ``i`` on the other side is farther than its mirror by ``2 min(|v|, mag(i))``,
so it is never the nearest. For ``v = 0`` both levels of every ``i`` are equally far, and the nearest index is the lowest
permitted one, whose rank is 0, so ``+mag(i)`` in subset 0 wins. Index 0 is the exception: its two levels are both 0,
and for ``v < 0`` the tie between ``+0`` (subset 0) and ``-0`` (subset 3) goes to ``+0``, code 0x00. The RTL forms a near
and a far candidate for each magnitude. It follows that the far candidate of an odd index can be the best of its subset,
and so set ``bm[k]`` and ``code[k]``, but is never the tentative decision, and the error sign that it carries is never
used.

The BMU writes ``dec`` into ``H1D[q]``, writes ``err'``, ``pw'`` and a copy of ``mu``, ``adapt`` and ``hold`` into word 3
of H1 (the estimator takes its step, adapt and hold bits from there, one symbol later), writes the new precoder state ``z1' = z`` and
``z2' = z1`` into M1, and passes ``bm[0..3]`` and ``code[0..3]`` to the ACS.

3.3 Trellis and add-compare-select (ACS)
----------------------------------------

The client sends one coded bit ``x`` a symbol through a 16-state, rate-1/2 feedforward code with generators 23 and 35
(octal). The two code bits select one of the four subsets, and the level within the subset carries the remaining data.
The state holds the last four coded bits, ``s = x[n-1] + 2 x[n-2] + 4 x[n-3] + 8 x[n-4]``, and bit ``x`` moves it to
``t = ((s << 1) | x) mod 16``. With the 5-bit register ``r = (s << 1) | x`` the code bits are
``y1 = parity(r & 0b11101)`` and ``y0 = parity(r & 0b10011)``, and the branch carries subset

.. code-block:: text

   k(r) = 2 * y1 + (y1 xor y0)

The code bits are Gray-mapped onto the subsets, which follow each other along the level line (3.2). The two branches
that leave a state, and the two that enter one, then carry subsets two apart, and the free squared distance of the code
is 11 in units of the level spacing against 1 uncoded. With the direct map ``k = 2 y1 + y0`` it was 5.

State ``t`` has the two predecessors ``s = (t >> 1) | (b << 3)`` for ``b = 0, 1``, both on input ``x = t & 1``.

Metrics are 16 bits wide and wrap. ``a`` is smaller than ``b`` when ``(a - b) mod 2^16``, read as a signed 16-bit number, is
negative. Branch metrics are at most 4064 and every state is reached from every other in four steps, so the spread of the
metrics stays below 16,300 and the wrapped comparison is exact.

.. code-block:: text

   for t = 0..15:
       for b = 0, 1:  s_b = (t >> 1) | (b << 3),  c_b = (m[s_b] + bm[k((s_b << 1) | (t & 1))]) mod 2^16
       new[t] = c_1 if c_1 is smaller than c_0, else c_0
       sel[t] = 1 if c_1 is smaller than c_0, else 0
   best = lowest t with the smallest new[t]

The ACS writes ``new`` to M0, writes the survivor word ``{code[3], code[2], code[1], code[0], 16'b0, sel[15], ..., sel[0]}``
(``sel[t]`` in bit ``t``, bits 31:16 zero, ``code[k]`` in bits ``32+8k+7:32+8k``) to survivor slot ``q``, and passes
``best`` to the traceback.

3.4 Traceback
-------------

The traceback starts from ``best`` at symbol ``n`` and follows 24 survivor words back to symbol ``n - 23``.

.. code-block:: text

   t = best
   for i = 0..23:
       W = survivor slot (q - i) mod 24
       s = (t >> 1) | (W[t] << 3)
       if i == 23:
           decision = W[32 + 8k + 7 : 32 + 8k]  with  k = k((s << 1) | (t & 1))
       t = s

The decision of symbol ``n - 23`` is passed to the byte packer.

3.5 Byte packer
---------------

The packer holds, per call, an accumulator ``acc`` (7 bits), its bit count ``count`` (0 to 7), a start count ``start``
(0 to 23), the pending byte ``byte`` and its flag ``valid``. With ``b`` data bits a symbol (1 to 8):

.. code-block:: text

   if start < 23:  start = start + 1, valid = 0            (release from before the call began)
   else:
       A = (acc << b) | decision[b-1:0]
       C = count + b
       if C >= 8:  byte = (A >> (C - 8)) & 0xFF, valid = 1, count = C - 8, acc = A & (2^count - 1)
       else:       valid = 0, count = C, acc = A

``byte`` keeps its last value whenever no byte is completed.
The first 23 releases after a call is enabled come from survivor words written before the call's first symbol, so they
are discarded and the first data bit comes from symbol 0. Each symbol adds at most eight bits, so at most one byte is
completed per symbol.

3.6 Output bytes
----------------

The byte sent in call ``c``'s timeslot of frame ``f + 1`` is chosen from the state that symbol ``f`` left.

.. code-block:: text

   not (enabled[c] and active[c])   IDLE_BYTE register
   valid = 1                        byte
   valid = 0                        the call's own idle byte (M1 word 3)

``active[c]`` is set when the packer has cleared the call's state after it was enabled and is cleared at once when the
call is disabled. A newly enabled call therefore sends ``IDLE_BYTE`` until its words are cleared, and never a byte left
in memory from an earlier call or from power-up.

4 Pipeline and slot schedule
============================

4.1 Slots and tokens
--------------------

The scheduler starts the four slots of timeslot ``t`` when that timeslot's ingress word is in the core domain and the
previous four slots have ended. With the previous slots ended, they start about five ``clk`` cycles after the word is
written. A slot lasts exactly 117 cycles, numbered 0 to 116 by the slot counter. At cycle 0 every unit takes a new token,
which names a call (``call``), whether it is enabled (``valid``) or to be cleared (``clear``), and its ``sym32`` and
``sym24``. The estimator's token also carries the call's received and echo codes.

The units stand in this order, each a slot behind the one before it.

==========  ===================  ================================
Stage       Unit                 Call in slot k
==========  ===================  ================================
0           estimator            call of slot k
1           BMU                  call of slot k - 1
2           ACS                  call of slot k - 2
3           traceback            call of slot k - 3
4           byte packer          call of slot k - 4
==========  ===================  ================================

A unit registers its results when it finishes and holds them until it finishes the next call. The next unit copies them
at cycle 0 of the following slot. Tokens wait in their stages while the scheduler is idle.

A token is ``valid`` when the call's bit of the call-enable register is set at cycle 0 of its estimator slot. A call that
goes from disabled to enabled has its next token marked ``clear``. A ``clear`` token makes each unit write zeros into the
call's words instead of processing a symbol, as listed in section 5.2, and the packer then sets ``active[c]``. Tokens
that are neither valid nor clear cause no memory write.

4.2 Memory access schedule
--------------------------

Each SRAM is single-ported and every cycle of the slot belongs to one unit. A request in cycle ``x`` is taken by the macro at
the clock edge that ends cycle ``x``, and read data stands in the wrapper's read register in cycle ``x + 2``. It stays there
until the next read lands, which can be in the following cycle, so a unit takes its read data in cycle ``x + 2``. The table
lists the cycles.

=========  ==============================================================================
Macro      Cycles of the slot
=========  ==============================================================================
T0 to T3   estimator, any cycle (reads and writes of tap words)
H0         estimator: reads of words 0 to 3 in cycles 0 to 3, write of ``d`` in cycle 4
H1         estimator: reads of words 0 to 3 in cycles 0 to 3; BMU: write of ``dec`` in
           cycle 78, write of word 3 in cycle 79, both through the H1 write stage;
           host: cycle 116
M0         ACS: reads of words 0 to 3 in cycles 0 to 3, writes in cycles 24 to 27
S0 to S5   traceback: read of step ``i`` in cycle ``2i`` (0 to 46); ACS: survivor write in
           cycle 25
M1         BMU: reads of words 0 to 3 in cycles 0 to 3; packer: reads of words 2 and 3
           in cycles 4 and 5; egress reader: read in cycle 6; packer: write in cycle 12;
           BMU: write of the precoder state in cycle 79; host: cycle 116
=========  ==============================================================================

A clear token uses the same cycles for its zero writes: the estimator writes T0 to T3, H0 and H1 words 0 to 3 in cycles
0 to 3, the ACS writes M0 in cycles 24 to 27 and S0 to S5 (all six at once) in cycles 25, 27, 29 and 31, the BMU writes
the precoder bytes of M1 in cycle 79 and the packer the packer bytes of M1 in cycle 12. While the scheduler is idle, every
cycle belongs to the host. The core's request multiplexer asserts that no two units drive one macro in the same cycle.

A unit's request is all zero in every cycle in which it makes no access, and each macro takes the OR of its users'
requests. A macro's A_WEN, A_ADDR, A_DIN and A_BM are therefore 0 in every cycle without an access, except during MBIST
and in the cycle before and the cycle after it, when the wrapper holds A_MEN low while the units' requests still reach
these pins.

The traceback reads S0 to S5 only for a symbol. A symbol's survivor word is written into one macro, and the slot after
that write holds exactly the 24 reads of its traceback, all of that call's words. A clear token and a token that is
neither valid nor clear cause no survivor read.

4.3 Cycle budgets
-----------------

The table gives each unit's busy cycles per slot at ``LANES`` = 2, as the slot monitor counts them. The figures are the
largest values that the workload run read from the slot monitor.

===========  ======================================================  ===========
Unit         Work                                                    Budget
===========  ======================================================  ===========
estimator    history reads, 48 multiplies per lane, sum              at most 70
BMU          precoder, 64 scan cycles (two mask bits a cycle), H1    at most 80
ACS          16 states, one a cycle, M0 and survivor writes          at most 32
traceback    24 steps of two cycles                                  at most 52
packer       two reads, one write                                    at most 13
===========  ======================================================  ===========

The estimator processes each tap with two multiplies (update, then filter) on a 20 x 16 multiplier of at least two
pipeline stages. Tap words are spread over the lanes by whole words: word ``w`` goes to lane ``w mod LANES``. At
``LANES`` = 2 lane 0 takes the words of T0 and T2 and lane 1 those of T1 and T3.

4.4 Egress reader
-----------------

When the scheduler starts timeslot ``t``, the egress reader fetches word 3 of M1 for the four calls of timeslot
``s = (t + 4) mod 32``, one in each of the four slots, forms the four output bytes of section 3.6 and writes them with the
tag ``s`` into the egress FIFO. The reader is then between three and four timeslots ahead of the highway, and the byte
sent in timeslot ``s`` of frame ``f`` always reflects the call's symbol of frame ``f - 1``.

5 Memories
==========

5.1 Contents
------------

All fourteen SRAMs are 512 words of 64 bits. Call ``c`` owns words ``4c`` to ``4c + 3`` of every macro. The table gives
each word.

=========  ======  ======================================================================================
Macro      Word    Contents
=========  ======  ======================================================================================
T0 to T3   w       tap word ``4w + b`` of bank ``Tb``: taps ``3(4w+b)`` to ``3(4w+b)+2`` in bits 19:0,
                   39:20 and 59:40; taps 0 to 31 are echo taps, 32 to 47 residual taps; bits 63:60 are 0
H0         w       downstream codes of slots ``8w`` to ``8w + 7``, slot ``j`` in bits ``8(j mod 8)+7:8(j mod 8)``
H1         0 to 2  decision codes of slots ``8w`` to ``8w + 7`` (24 slots)
H1         3       15:0 ``err``, 47:16 ``pw``, 51:48 ``mu``, 52 ``adapt``, 53 ``hold``, 63:54 zero
S0 to S5   w       survivor word of slot ``4b + w`` for macro ``Sb``
M0         w       state metrics ``4w`` to ``4w + 3``, metric ``k`` in bits ``16(k mod 4)+15:16(k mod 4)``
M1         0, 1    level mask bits 63:0 and 127:64
M1         2       configuration (doc/interface.rst, section 6)
M1         3       15:0 ``z1``, 31:16 ``z2``, 38:32 ``acc``, 41:39 ``count``, 42 ``valid``, 47:43 ``start``,
                   55:48 ``byte``, 63:56 the call's idle byte
=========  ======  ======================================================================================

Single-byte writes (a code into H0 or H1, the precoder or packer bytes of M1 word 3) use the bit-mask pins, so no
read-modify-write is needed.

5.2 Initial state of a call
---------------------------

Memories are never reset and their power-up contents are unknown. A clear token zeroes T0 to T3, H0, H1, M0 and S0 to S5
words of the call and bits 55:0 of M1 word 3. Words 0 to 2 of M1 and the call's idle byte are the host's and are kept.
After the clear, a call starts with zero taps, zero history (code 0x00 is a linear 0), zero error, adaptation off for the
first symbol, zero metrics and zero packer state.

5.3 SRAM wrapper
----------------

Each macro stands in a ``sram_512x64`` wrapper that holds the kit cell, the read register, two clock gates
(``sg13g2_slgcp_1``, SCE on ``test_mode``), the tie of A_DLY to 1, and the MBIST data generator and comparator with a
sticky fail bit. Because the macro's read access is 6.48 ns at the slow corner (datasheet, Timing Characteristics),
A_DOUT goes straight into the read register with no logic in between. The wrapper holds A_MEN and A_BIST_MEN low for one
cycle before and one cycle after every change of A_BIST_EN, as the macro's datasheet requires. Where the read
register's flip-flops stand in groups far apart, the layout gives each group its own copy of the read register's gate,
on the same enable and test enable (section 6.4).

The clock gates follow the rules below, which hold at the macro's pins. In test mode SCE keeps both clocks running.

====================  ====================================================================================
Clock                 Rises at the end of
====================  ====================================================================================
A_CLK, A_BIST_CLK     a cycle with an access (A_MEN or A_BIST_MEN high), and the cycle before and the
                      cycle after each change of A_BIST_EN, which carry no access
read register         the cycle after each read (A_MEN and A_REN, or A_BIST_MEN and A_BIST_REN), and no
                      other cycle, so the register loads once for each read
====================  ====================================================================================

The comparator checks the read register two cycles after each March read and never after a write.

6 Clocks, resets and crossings
==============================

6.1 Clocks
----------

Three clocks enter by pads and are mutually asynchronous.

=============  ============  =============  =========================================================================
Clock          Frequency     Period         Domain
=============  ============  =============  =========================================================================
``clk``        120 MHz       8.333 ns       datapath, memories, scheduler, register bank, MBIST, FIFO read/write sides
``tdm_bclk``   2.048 MHz     488.281 ns     highway shift registers, timeslot counter, FIFO TDM sides
``ring_clk``   10 MHz        100 ns         ring shift register and command decoder
=============  ============  =============  =========================================================================

The TDM inputs are sampled on the falling edge of ``tdm_bclk`` by nine flip-flops behind a clock inverter, and every
other TDM flip-flop uses the rising edge. In test mode (``test_mode`` = 1) the ``tdm_bclk`` and ``ring_clk`` domains are
clocked from ``clk`` through clock multiplexers, and every reset synchronizer and reset stage output is replaced by
``rst_n``.

6.2 Resets
----------

``rst_n`` resets all three domains. It is asserted asynchronously and released through a two-stage synchronizer in each
domain. In the ``clk`` domain the datapath reset reaches each unit, and the register bank's hold, through one more
stage of its own placed beside the unit, so that the datapath leaves reset one cycle after its synchronizer. Two bits of the register bank reset one part alone. The table gives what each reset does.

=============  =====================================================================================================
Reset          Effect
=============  =====================================================================================================
``rst_n``      Every flip-flop. Every call is disabled, every register takes its reset value.
``core_srst``  While set: the ``clk`` datapath (scheduler, units, slot monitor, egress reader, MBIST controller) is held
               in reset, both sides of both FIFOs are cleared, the call-enable register is cleared and enable writes are
               refused. Register-bank commands still execute; memory commands and MBIST start are refused with status
               ``IN_RESET``. Alarm causes and the register bank keep their contents.
``tdm_srst``   While set: the ``tdm_bclk`` domain and both sides of both FIFOs are held in reset and ``tdm_tx`` is high.
               After release nothing enters the ingress FIFO before the first ``tdm_fsync``.
=============  =====================================================================================================

The register bank, the ``clk`` side of the ring handshake and the call-enable register are reset only by ``rst_n``, so the
host can always release a soft reset. The ``ring_clk`` domain is reset only by ``rst_n``. Each FIFO side leaves reset
through its own synchronizer, and neither side moves until both have left reset, so no stale word is replayed and none is
lost after recovery. A call that was enabled before ``core_srst`` restarts only through a new 0-to-1 write of its enable
bit, which clears its words.

Memories are not reset. Every memory request and the enable of every SRAM wrapper's clock gate come from flip-flops
that ``rst_n`` and ``core_srst`` clear, so ``core_srst`` set during a cycle cancels that cycle's accesses before the edge
that would take them. A write cut this way leaves its word unchanged, and no word is ever partly written. ``rst_n`` is
asynchronous and reaches those flip-flops at different times, so asserted while the units or the host access memory it
can leave any word of those macros undefined. After ``rst_n`` the host writes M1 words 0 to 2 and the idle byte of every
call again.

6.3 Crossings
-------------

The table lists every crossing and its scheme.

==============================  ======================================================================================
Crossing                        Scheme
==============================  ======================================================================================
``tdm_bclk`` to ``clk``         ingress asynchronous FIFO, 8 words (4 received and 4 echo octets of one timeslot,
                                timeslot number, frame-start flag), Gray pointers, two-stage synchronizers
``clk`` to ``tdm_bclk``         egress asynchronous FIFO, 8 words (4 output bytes and the timeslot tag)
``ring_clk`` and ``clk``        four-phase request/acknowledge handshake with held command and response registers
``tdm_bclk`` alarms to ``clk``  toggle synchronizers for ingress overflow and egress underrun
static configuration            ``IDLE_BYTE`` to ``tdm_bclk`` through two-stage synchronizers, changed only while
                                the TDM side is idle
resets                          a reset synchronizer in each domain that a reset reaches
==============================  ======================================================================================

Synchronizers, clock gates, clock multiplexers, the clock inverter and reset synchronizers are wrapper modules
(``sync_2ff``, ``clock_gate``, ``clock_mux``, ``clock_inverter``, ``reset_sync``).

6.4 Clock tree
--------------

This section is the clock tree plan of releases 2.1 and 2.2. Its figures come from the layout attempts and the release
layouts of ``runs/clock_2_1.rst`` (parts 3 and 4) and ``runs/clock_2_2.rst``, and the diagnosis of release 2.0 that led
to it is part 1 of the first record.

**Sources.** ``clk`` enters by ``u_pad_clk`` on the north edge, centred at x = 1766 um of the 3367 um die, with its
core-side pin 40 um above the core's north edge. Its pad drives one inverter, the root of the tree. ``tdm_bclk``
enters on the west edge (``u_pad_tdm_bclk``) and ``ring_clk`` on the north edge at x = 446 um (``u_pad_ring_clk``).
Each of these drives a small root tree into the test clock multiplexer of its domain. Below each multiplexer stands
the tree of its domain's registers, 864 flip-flops in all, most of them the ingress FIFO's storage in the west strip;
in test mode that tree is a branch of ``clk``.

**Trunk and levels.** The layout's tree builder makes the tree of ``clk`` from the root to the sinks in one call
(``flow/cts.tcl``, stage "Trees"). It clusters the sinks by place, at most 8 to a leaf (the kit's fanout limit), and
joins the clusters level by level toward the root, with buffers or inverters sized by load. The trunk's nets, those
that reach no register, are bound to Metal4 and Metal5 (``clock_layers``) and carry the builder's non-default rule
(wider spacing) on the upper half of the levels (``cts_ndr``). The tree aims at edges of 0.15 ns at the register clock
pins (``cts_max_slew``), rather than the libraries' 0.08 ns, which takes a third fewer cells and 0.35 ns less insertion
delay. In release 2.2's layout the tree of ``clk`` has 1,929 cells (1,651 in release 2.1, before the copies' branches)
and 20 levels at most, and a register sees 13 to 19 cells from the pad, 15 to 17 for most. The kit's buffers and
inverters of sizes 1 to 16 are all allowed; the trunk's upper levels take sizes 8 and 16.

**Gates.** Each register clock gate (``sg13g2_slgcp_1``, section 10.2) is a sink of the tree and the root of its own
small tree, which the builder balances against the free registers. Placement puts a gate near the logic of its enable,
and the registers of one gate can stand in groups far apart. Before the tree is built, a gate that reaches a register
over 240 um away has its registers split into groups, each within 240 um of its median place, by cutting any group
that reaches further in two with 2-means seeded by its two farthest registers (``flow/gate_copies.tcl``). The gate
moves to the median of its largest group, and each other group gets a copy of the gate at its median, named
``<gate>_copy<k>``, on the same clock, enable and test enable nets. The 60 um left below the 300 um limit
(``gate_reach``) covers the moves of legalization and the later repair. In release 2.2's layout 31 gates move and 58
gates get 82 copies, so 644 register and wrapper read gates stand where the netlist has 562, and no gate reaches a
register over 255 um.

**Scan order.** Once the tree stands, each scan chain is ordered by it (section 7.1), so that consecutive flip-flops
share a leaf or stand under near ones and a link's two clocks arrive together.

**SRAM branch.** The macros' clock pins lead the registers by 0.9 ns at the slow corner (section 8). The lead is asked
of the builder as a latency of -1.0 ns on each macro's ``A_CLK`` and ``A_BIST_CLK``, which share the wrapper gate's
net, and the builder builds it as skew into the branch of the wrapper's clock gate and then removes it
(``cts_macro_lead``, ``macro_clock_ask``). Asked for 0.9 ns, it reached 0.65 to 0.87 ns after routing. A wrapper gate
whose lead misses 0.9 ns by more than 0.25 ns moves to the tap of the tree nearest the lead. In release 2.0 all 14
gates were moved after the tree, which changed the loads of the nets they moved to and spread the registers' arrivals.
The lead is taken against the mean of the registers, so the lead that one read or request path sees differs from it
by that path's register's place in the spread. Every such path is timed for setup and hold at both corners.

**Estimates.** Placement and the tree are planned on wire values fitted to an extraction of a routed layout
(``flow/wire_rc.tcl``, the upper quartile of each layer's capacitance per micron), so that the cells driving long
wires in full regions are sized for them; the route stage estimates on the median (``flow/wire_rc_route.tcl``). The
detailed router routes the clock nets first, so they keep the paths and layers of their global routes.

**Budget.** At the slow corner, with the sign-off derates of 5%, the spread of ``clk``'s arrivals at its registers in
func is held to 1.0 ns (``make clock-report``), and in shift, over the registers of every domain, to 1.0 ns as well.
The table gives the shares of the budget and what the release layout reached in each (``runs/clock_2_1.rst``,
part 4).

=========================================  ==========  =============  =============
Share of the spread, slow corner           Allowance   Release 2.0    Release 2.1
=========================================  ==========  =============  =============
Late arrivals after the tree stage's       0.30 ns     0.42 ns        0.27 ns
repair, on the estimate
Added by detailed routing and extraction   0.35 ns     1.04 ns        0.36 ns
Added by the ECO's repair rounds           0.05 ns     0.20 ns        0.05 ns
Derates on the insertion delay (early      0.30 ns     0.26 ns        0.28 ns
0.95, late 1.05)
Total, ``make clock-report``               1.00 ns     1.917 ns       0.960 ns
=========================================  ==========  =============  =============

The tree builder is also given a skew limit of 0.15 ns (``cts_max_skew``), which bounds the skew that it may build on
purpose. Its own balance lands wider, and the table above, not that limit, is what the flow is judged by.

Section 8 leaves about 7.2 ns between registers after the uncertainty and the derates. Between registers at the two
ends of the spread, up to 1.0 ns of it goes to skew, which leaves 7.08 ns of the 8.333 ns period with the 0.25 ns of
setup uncertainty (less where the common path of launch and capture takes back its derate). A gate's enable has its
register budget less the gate's lead over its registers, the gate's own delay and the tree cells below it.
The SRAM read path keeps its designed lead of 0.9 ns on top. The flow's own setup margin is 0.40 ns after the ECO,
and the stages before it keep 0.45 ns (``setup_margin``).

**Spare flip-flops.** The spare groups' flip-flops (section 9) stand with every input tied low, clock included, and
belong to no tree or chain. An ECO that uses one takes its clock from a spare buffer of the same group, driven from
the nearest leaf's driver, so that no leaf goes past the fanout limit, and runs the clock report again.

7 Test
======

7.1 Scan
--------

Seven scan chains run from ``scan_in[6:0]`` to ``scan_out[6:0]`` and hold every flip-flop of all three domains, balanced
within 5% of each other. Shift runs at 25 MHz on ``clk`` with ``test_mode`` = 1 and ``scan_en`` = 1. Every chain starts
and ends on a rising-edge flip-flop, so ``scan_in`` and ``scan_out`` have the whole 40 ns shift period around their 18 ns
budgets, and no chain ends on the first stage of a synchronizer. In the RTL the scan inputs drive nothing and the scan
outputs are tied low.

The layout swaps the flip-flops for scan flip-flops and stitches the chains by location after the first placement, one
upright slice of the core for each chain, with the clock domains one after another. Once the clock tree stands, each
chain is ordered again by the tree (``flow/scan_reorder.tcl``). It keeps its flip-flops, its head and tail, the order of
its domains and the first and last flip-flop of each domain's run, so the links across a domain boundary stay as
placed. Between them the flip-flops follow the tree depth first: those under one leaf, then the leaves under one
buffer, and so on up. Among sibling branches the latest on the estimate comes first, and among those within 20 ps of it
(``scan_order_window``) the nearest, so a step between branches launches from the later one. Release 2.1's chains,
stitched by place alone, needed 1,204 hold cells on their links. Release 2.2's need 26 (``runs/clock_2_2.rst``).

The nine falling-edge TDM flip-flops stand below one clock inverter, all in chain 6, so the order by the tree keeps
them close together, in two groups in release 2.2 (four before). Each group stands behind a rising-edge flip-flop,
from which it takes its bit half a shift cycle later. After every shift
cycle such a group holds the bit of the rising-edge flip-flop ahead of it, so a chain of N flip-flops with G
falling-edge groups loads and unloads in N - G shift cycles. The chain file handed to test gives each chain's groups
and cycles, traced on the final layout.

Release 1.2 took its two new flip-flops (the copies of ``hold_residual`` in the BMU and the estimator, change C4) from
the spare groups, whose flip-flops have no scan input, so they stood outside the chains. From release 2.0 on they are
synthesized with the rest of the RTL, and the chains hold all 6,432 flip-flops.

The register clock gates of change C5 (section 10.2) take ``scan_en`` as their test enable. Every gate is open while
``scan_en`` is 1, so shift passes every flip-flop, and in the capture cycle each gate follows its enable, so that
capture also loads the enable logic's decision. The macro wrappers' gates keep ``test_mode`` as their test enable.

7.2 MBIST
---------

The MBIST controller runs March C- (``up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0``) with a solid and a
checkerboard background on two macros at a time, in the order T0 T1, T2 T3, H0 H1, S0 S1, S2 S3, S4 S5, M0 M1. The
checkerboard writes bit ``k`` of word ``a`` as ``(k + a) mod 2`` for "0" and its complement for "1". A full run takes about
72,000 cycles. It starts only while every call is disabled, and reports done and a fail bit for each macro through the
ring. The controller reaches each wrapper over a shared bus of about 20 wires and each wrapper returns one fail bit.

8 Timing
========

The slow corner (1.08 V, 125 C) with 5% OCV and 250 ps of setup uncertainty leaves about 7.2 ns between core registers.
The SRAM read path (6.48 ns clock to output at the slow corner) therefore ends directly in the wrapper's read register, and
the macro clocks are taken from an early branch of the tree, about 1 ns ahead of the register leaves, which gives the read
path about 2 ns of slack and still leaves about 5.5 ns for the input setup. The input hold of the macro (up to 1.38 ns on
A_ADDR at the slow corner) is met with hold buffers.

The port budgets are the specification's: TDM inputs 200 ns and outputs 220 ns to ``tdm_bclk``, ring inputs 45 ns and
outputs 50 ns to ``ring_clk``, scan ports 18 ns to ``clk`` in shift mode, each port with a 10 pF board load. The TDM
inputs count from the rising edge and are captured at the falling edge. ``tdm_tx`` changes on the rising edge and the far
end samples it at the falling edge, so its 220 ns count back from that edge and leave 24.1 ns from the rising edge at the
pin to ``tdm_tx`` at its pin.
``scan_en`` changes from 10 to 18 ns after a rising ``clk`` edge in shift mode, and is timed for setup and hold to every
scan flip-flop and register clock gate. The output
pad (``sg13g2_IOPadOut16mA``) drives 10 pF in about 4.2 ns.

9 Floorplan
===========

The macros stand in five rows, three in each of rows 1, 2, 4 and 5 and two in row 3, with each macro's pin edge facing
the channel that holds the logic using it. The table lists them from north to south. This is row plan 1.1, which
replaced release 1.0's plan in release 1.1 (section 9.3).

==================  ==================================================================
Row or channel      Contents
==================  ==================================================================
north strip         spare-cell groups, three rows
row 1, pins south   T0, H0, T1
channel E           lane 0 under T0, history logic under H0, lane 1 under T1
row 2               T2 and T3 with pins north, H1 with pins south
band M              BMU, ACS, scheduler, MBIST controller, register bank, egress reader,
                    packer, H1 write stage
row 3, pins north   M1 (west), cells in the centre under H1, M0 (east)
seam strip          spare-cell groups, three rows
row 4, pins south   S0, S1, S2
channel V           traceback, survivor write path
row 5, pins north   S3, S4, S5
south strip         spare-cell groups, three rows
==================  ==================================================================

A strip of cells about 110 um wide on the west side holds the TDM interface and the FIFOs next to the west pads, with a
30 um halo before the west column. The east column stands at the core's east edge, and two routing gaps of 75.2 um
separate the macros of each row. The gaps were planned at 40 um and widened to 60 um when the global route of the first
layout overflowed at their mouths (run record ``runs/layout_first.rst``). At 60 um each gap carried about 246 vertical
wires between channel E and band M at row 2, against 125 tracks a layer on Metal2 and Metal4, so the halo at the east
edge, which carried no wire, was given to the gaps (``runs/layout_closure.rst``). The outline and the row area are
unchanged. Utilization is the synthesized standard-cell area over the row area (the core less the
macros and their halos) and starts at 56%. The outline is derived in flow/floorplan.tcl from the synthesized area.

9.1 Outline and RTL freeze
--------------------------

The RTL is frozen at the state that the first whole sign-off run judged. A later RTL change needs a reason from a
report, a review or a failing test. The outline follows from the synthesized standard-cell area at freeze. The table
gives the derivation, as ``flow/floorplan.tcl`` printed it.

===================================  =====================  ==================================================
Quantity                             Value                  Derivation
===================================  =====================  ==================================================
Standard-cell area at freeze         563,407 um2            synthesis, ``LANES`` = 2, 31,731 logic cells
Row area needed                      1,006,085 um2          cell area / 0.56
Macro keep-out                       2,502,633 um2          14 macros with halos of 30 um at the sides (half
                                                            of each 60 um gap) and 10.17 um above and below
Core                                 2643.84 x 1330.56 um   three macros, west strip and gaps wide; the row
                                                            area and keep-out high
Channel heights E, M, V              90.7, 68.0, 68.0 um    rows shared 0.40, 0.30, 0.30 after the strips
Die                                  3367 x 2054 um         core plus 360 um a side (seal ring 70, bond pad 70,
                                                            pad cell 180, core ring 40), the core corner moved
                                                            up to 362.88 um (a multiple of the 30.24 um grid
                                                            of sites, rows and tracks), rounded up to whole um
Short edge needed                    1,920 um               2 x 140 + 2 x 180 + 16 x 80 for 16 pads
Starting utilization                 55.5%                  on 1,015,154 um2 of rows, after rounding to rows
===================================  =====================  ==================================================

The short edge of 2,054 um keeps the planned five rows, so the fallback arrangement of seven rows of two is not needed.

9.2 Changes after freeze
------------------------

Each change to the frozen RTL is listed below with its reason. The reference model, the test vectors and the testbench
follow every change, and the netlists are proved equal to the changed RTL.

====  ===============================================================  ==================================================
No.   Change                                                           Reason
====  ===============================================================  ==================================================
C1    The code bits are Gray-mapped onto the subsets (3.3), in the     Review finding E1 (Design Review, section 4): the
      ACS, the traceback and the model                                 direct map gave a free squared distance of 5
C2    The register bank registers its read multiplexer, the memory     The worst setup path of sign-off run S1 and of
      word and the time-out apart and sends the ring its response one  layout run A2 (``runs/layout_closure.rst``), from
      cycle later                                                      ``wait_count`` through the time-out and the read
                                                                       multiplexer into ``response_data`` (-0.837 and
                                                                       -0.553 ns, wire-bound across band M)
C3    Every datapath unit, and the register bank's hold, takes the     Layout run L5 (``runs/layout_closure.rst``):
      datapath reset from a stage of its own (``reset_stage``),        recovery -0.152 ns at 11 flops, the one reset tree
      one cycle after the synchronizer                                 running 6.6 ns through buffers from the
                                                                       synchronizer to flops 1.1 mm away
C4    Configuration word 2, bit 10 (``hold_residual``) holds the       A call whose decisions are not yet reliable
      residual taps 32 to 47 while the echo taps adapt (3.1); the      (start-up, a retrain) trains its residual taps on
      BMU copies it into bit 53 of H1 word 3 beside ``adapt``, and     wrong decisions. Release 1.2 makes the change in
      each lane decodes from the step counter whether a correction     metal alone from the spare groups of release 1.1's
      belongs to a residual tap. Release 1.2 made it as a metal-only   layout (``runs/eco_1_2.rst``)
      ECO (commit 865b90e); from release 2.0 on it stands in
      ``rtl/``, and its two registers are scan flip-flops of the
      chains
C5    Every register enable shared by four or more bits becomes an     At the workload, release 1.2's flip-flops and
      integrated clock gate in synthesis, whose test enable the        clock tree took 35.7 of its 39.07 mW while its
      layout joins to ``scan_en`` (section 10.2). The RTL is           flip-flops changed in 2.0% of the cycles on
      unchanged                                                        average (section 10.1)
====  ===============================================================  ==================================================

9.3 Row plan 1.1
----------------

Release 1.0's layout (commit 1f46faf) closes only through the ECO: its global route overflows by 33,353 tracks, and
detailed routing loses about 0.6 ns against the global route. Row plan 1.1 keeps the outline, the pad ring, the row
area, the gaps and the halos, and changes what the wire counts of release 1.0's signed-off layout (run S4) point at.
The counts were made by ``scripts/channel_wires.py`` on the routed DEF before the ECO, of run S4 for plan 1.0 and
of layout run P4 (``runs/floorplan_1_1.rst``) for plan 1.1.

Every vertical wire between channels passes through the west strip, a routing gap or the ring room east of the core,
since Metal1 to Metal4 cannot cross a macro and Metal5 runs east to west. The table gives the signal nets that cross
the middle of each macro row, split into nets within one unit, which placement had spread over two channels, and nets
between units, which the assignment of units to channels creates. Flat synthesis keeps unit names only on registers,
so every other cell is counted with the unit of the nearest named cell along the nets, and a pair is an estimate. Row
3's open part holds cells, so its crossings are not counted.

=====  ==================================  ==================================  ===========================================
Row    Plan 1.0, run S4: within, between   Plan 1.1, run P4: within, between   Largest pairs in plan 1.0
=====  ==================================  ==================================  ===========================================
1      549: 324, 225                       381: 281, 100                       T0, H0 and T1 wrapper logic in the north
                                                                               strip, to the lanes
2      709: 362, 347                       436: 185, 251                       within: register bank 83, lanes 108, H1
                                                                               write stage 35; between: H1 read data to
                                                                               the estimator, H1 write stage to H1
4      510: 305, 205                       544: 350, 194                       logic in the seam strip
5      509: 287, 222                       393: 238, 155                       S3 to S5 wrapper logic in the south strip
=====  ==================================  ==================================  ===========================================

Across row 2, the between-unit nets of plan 1.0 are those of H1, which faced channel E while its writer (the BMU,
through the H1 write stage) and its host reader (the register bank) stand in band M, with the scheduler's tokens and
the register bank's host paths. H0 (pins south) and H1 (pins north) faced each other across the centre of channel E,
with 702 pins and the history read of both. In plan 1.1 H1's read data (64 nets) and the estimator's requests to it
cross row 2 instead, once a slot in cycles 0 to 3. Within-unit nets are about half of every row's crossings: channel
E and band M were filled to about 80% at placement, and the placer spread units into the spare strips behind the
macro rows. Keeping whole strips free of logic put that logic back into the channels and raised their overflow
(runs P2 and P3), so plan 1.1 keeps only the groups' sites free.

Metal5 carries the SRAM grid over each macro. In plan 1.0, 25 stripes of 2.4 um at a pitch of 15.12 um take 200 of the
455 Metal5 tracks over a macro (44%). The macro's VDD!, VDDARRAY! and VSS! pins run upright on Metal4 over its full
height (VDD! over the lowest 38.8 um), so one stripe pair every 30.24 um still meets every pin: in plan 1.1, 12 stripes
take 96 tracks (21%). Metal5 runs east to west, so the freed tracks serve wires along the channels, not across the
rows. With half the stripes, Metal5 over the macro rows fell short of the kit's density rule (25% in every 800 um
window, sign-off run S5), so the GDS fill puts Metal5 fill over the SRAMs, which hold no Metal5 of their own. The IR
drop of plan 1.1 is measured by sign-off's IR check on its layout, against 1.6% at the workload.

The global route's layer adjustments take a share of each layer's tracks for what the global router does not count.
The supply rails, the grid's via stacks and the cells' obstructions are blockages that it already subtracts, so the
adjustments stand for pin access: the via and landing of every cell pin on Metal2, and the vias from those landings up
to Metal3 and above. Each is derived from what the detailed router was seen to fill in run S4: the share of tracks that
its wires take across the 1% fullest edges of 28.8 um gcells whose cells fill at least 60% of them (the 99th
percentile), rounded up to 0.05. Where the router never came near the old capacity (Metal4), the old value stays. The
gaps have no cells, and the route stage sets Metal2 and Metal3 there to 0.15 in both plans. Lower adjustments alone
lower the overflow figure, so the plans are also compared by their crossing counts, wire length and the slack lost
in detailed routing (``runs/floorplan_1_1.rst``).

=======  =======================================  ===============  ===========  ===========
Layer    Stands for                               Fill, 99th pct.  Plan 1.0     Plan 1.1
=======  =======================================  ===============  ===========  ===========
Metal2   pin access: via 1 and landing per pin    0.40             0.65         0.60
Metal3   vias from the pin landings up            0.88             0.50         0.15
Metal4   vias up, never filled past 0.63          0.58             0.15         0.15
Metal5   vias up to the grid's TopMetal1 stacks   0.93             0.15         0.10
=======  =======================================  ===============  ===========  ===========

The table gives the changes of plan 1.1 against release 1.0's plan. The channel rows are the shares of E and M
rounded, with the rest to V.

==========================  =====================================  =====================================
Item                        Plan 1.0                               Plan 1.1
==========================  =====================================  =====================================
row 2                       T2, H1, T3, all pins north             T2 and T3 pins north, H1 pins south
                                                                   into band M
row 3                       M1 (west), M0 (centre), cells in the   M1 (west), cells in the centre under
                            east third                             H1, M0 (east)
channel rows E, M, V        24, 18, 18 (shares 0.40, 0.30)         24, 18, 21 (shares 0.38, 0.28)
spare strips                4 rows each                            3 rows each, the groups' sites kept
                                                                   free of logic until they are placed
SRAM grid on Metal5         pairs every 15.12 um                   pairs every 30.24 um
layer adjustments           0.65, 0.50, 0.15, 0.15                 0.60, 0.15, 0.15, 0.10
==========================  =====================================  =====================================

In plan 1.1 channel E holds the lanes and the history logic, faced by five macros, band M the BMU, ACS, scheduler,
MBIST controller, register bank, egress reader, packer and H1 write stage, faced by H1, M1 and M0, and channel V the
traceback and survivor write path, faced by six macros.

10 Power
========

10.1 Workload power of release 1.2
----------------------------------

Power is judged at the typical corner (1.2 V, 25 C) in mode func at 120 MHz, on the activity of the bench's
``workload`` run (128 calls, 5.29 ms), with the extracted parasitics of the final layout. Release 1.2 took 39.07 mW
there. The groups below are sign-off's figures of that layout (commit 865b90e, run P0 of ``runs/power_2_0.rst``).

=============  ==========  ======================================================================================
Group          Power (mW)  Contents
=============  ==========  ======================================================================================
Sequential     22.73       6,430 flip-flops of the logic, the SRAM wrappers' read registers and the spare flip-flops
Clock          13.01       clock tree buffers, the clock wires, the 28 clock gates of the SRAM wrappers
Combinational  2.06        logic cells and repair buffers
Macro          0.88        fourteen SRAMs
Pad            0.40        pad cells
=============  ==========  ======================================================================================

Every flip-flop but the SRAM wrappers' read registers took the 120 MHz clock in every cycle, about 3.5 uW each,
while the flip-flops of the ``clk`` domain changed in 2.0% of the cycles on average (9% in the MAC lanes, under 1% in
the scheduler, register bank and estimator control). Clock pins and the tree that drives them were therefore most of
the power. Combinational logic, the part that operand isolation would reduce, is 5% of the total, and the SRAMs'
clocks are already gated by their wrappers.

10.2 Register clock gates
-------------------------

Synthesis turns each register enable of the RTL that four or more bits share into a clock gate of the kit's
latch-based cell with a test enable (``sg13g2_slgcp_1``), and removes the multiplexer that held those bits. A gate
takes three to six flip-flops, so a set of more bits takes several gates on one enable. The clock tree builder still
puts tree cells below each gate, which stop with the gate: in release 2.0 two to five levels (two below 515 of the 548
gates in layout run A1), and in release 2.1, whose tree aims at slower edges, one cell below 500 of the 562 register
and wrapper read gates (section 6.4). Release 2.2 copies the gates whose flip-flops stand in groups far apart, 644
gates in all, 481 of them with two tree cells below. The function is unchanged. The table gives the gated bits by unit
(synthesis of layout run A1, ``runs/power_2_0.rst``).

=========================  ==========  ===========  =============================================================
Unit                       Registers   Gated bits   Registers without a gate
=========================  ==========  ===========  =============================================================
Scheduler                  943         629          call activity and enable flags (one condition per bit), tokens
Estimator control          666         596          tap and history addresses
MAC lanes (each)           350         160          multiplier pipeline, operands, correction
BMU                        705         357          call mask (one condition per bit), distances, products
ACS                        386         300          sums, results, selects
Register bank              354         225          read and response words
Egress FIFO, reader        380         340          pointers and synchronizers
Ingress FIFO               598         4            storage words and pointers, written on ``tdm_bclk``; the 4 are
                                                    the read pointer
Ring interface             220         85           ring shift register, held address and data
Packer, traceback          82          72
MBIST controller           68          23           fail flags, address
=========================  ==========  ===========  =============================================================

In all, 548 gates hold 2,951 of the 6,432 flip-flops. The H1 write stage, the TDM interface, the ingress FIFO's
storage (written on ``tdm_bclk``) and the synchronizers have no enable and keep a free clock. A gate's enable is timed as a clock-gating
check at the gate in every mode and corner, with the same uncertainty and derates as the registers. The clock tree is
built through the gates, which placement puts beside their flip-flops. In shift mode every gate is open (section 7.1),
and in mode mbist the MBIST controller's gates follow their enables as in mode func, so MBIST still runs at 120 MHz.
Resets do not pass the gates. A gated flip-flop is reset asynchronously as before, and the host reads every register
through the register bank's read path, not through a clock.

Other measures were weighed against the figures of section 10.1 and not taken. Operand isolation of the lanes'
multipliers and adders acts on combinational power, 2.06 mW in all, and would save well under 1 mW. The SRAMs take
0.88 mW behind their own gates. Leakage is 0.02 mW, so downsizing after timing closure acts only through input
capacitance. By estimate the gates save the clock power of the gated bits (about 10 mW of flip-flop power) and a
share of the tree behind them, for about 1 mW of gate power, which reaches the target of 33.2 mW (15% below
39.07 mW) with margin.

Synthesized cells take 539,009 um2 with the gates, against 568,006 um2 without them, so the starting utilization on
the outline that RTL freeze fixed (section 9.1) falls from 56.0% to 53.1%. The outline, and with it the die, stays.

