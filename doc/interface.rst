..
   ============================================================================
   interface.rst
   PCMRX ports, ring commands, registers and per-call words
   ============================================================================

=======================
PCMRX Interface
=======================

1 Ports
=======

The chip has 37 signal pads and 27 supply pads. Every signal port sees a 10 pF board load. The table lists the signal
ports.

=================  =====  ===========  ================================================================================
Port               Dir    Clock        Function
=================  =====  ===========  ================================================================================
``clk``            in     (clock)      120 MHz core clock
``rst_n``          in     async        chip reset, low active, asserted asynchronously, released through synchronizers
``tdm_bclk``       in     (clock)      2.048 MHz highway bit clock
``tdm_fsync``      in     tdm_bclk     frame pulse, high during bit 0 of timeslot 0, sampled on the falling edge
``tdm_rx[3:0]``    in     tdm_bclk     received mu-law octets, highway h carries calls ``4t + h``
``tdm_echo[3:0]``  in     tdm_bclk     downstream mu-law octets of the same calls, for the echo model
``tdm_tx[3:0]``    out    tdm_bclk     decoded bytes, changed on the rising edge
``ring_clk``       in     (clock)      10 MHz ring clock
``ring_sdi``       in     ring_clk     ring serial data in, sampled on the rising edge
``ring_load``      in     ring_clk     command load, sampled on the rising edge
``ring_sdo``       out    ring_clk     ring serial data out, changed on the rising edge
``alarm``          out    clk          high while any unmasked alarm cause is set
``test_mode``      in     static       1 in scan test: every domain runs on ``clk``, reset synchronizers bypassed
``scan_en``        in     clk          scan shift enable, changed 10 to 18 ns after a rising ``clk`` edge
``scan_in[6:0]``   in     clk          scan chain inputs
``scan_out[6:0]``  out    clk          scan chain outputs
=================  =====  ===========  ================================================================================

2 Highways
==========

A frame has 256 bit periods of ``tdm_bclk``. Each bit period starts at a rising edge, and every input is sampled at the
falling edge in its middle. Bit period ``8t + k`` carries bit ``7 - k`` (most significant first) of timeslot ``t``.
``tdm_fsync`` is high at the falling edge of bit period 0. Call ``c`` is highway ``c mod 4``, timeslot ``c div 4``.

The TDM side counts bit periods from the last sampled frame pulse and runs free between pulses. After ``rst_n`` or
``tdm_srst`` it writes nothing into the ingress FIFO until it has sampled a frame pulse, and drives ``tdm_tx`` high until
the end of the timeslot in which it sampled that pulse (timeslot 0 of frame 0 is therefore all ones). At the rising
edge that ends the bit period after the eighth bit of a timeslot, it writes the four received and four echo octets, the
timeslot number and a frame-start flag (timeslot 0) into the ingress FIFO. If the FIFO is full the word is dropped and
the ingress-overflow cause is set.

At the start of each timeslot ``s`` the TDM side looks at the head word of the egress FIFO. A word tagged ``s`` is taken and
its four bytes go out in timeslot ``s``. A word tagged one to seven timeslots ahead of ``s`` stays in the FIFO for its own
timeslot, which is normal after every start. A word with any other tag is stale and is dropped, one a bit period.
Unless a word tagged ``s`` was taken, the timeslot carries ``IDLE_BYTE`` on every highway. If the FIFO is empty or its
head is stale at the start of a timeslot, the egress-underrun cause is set once armed. Overflow and underrun are armed
by the first word that passes their FIFO after a reset that clears it (``rst_n``, ``core_srst`` or ``tdm_srst``).

After a frame pulse that moves the timeslot count, words that look one to seven timeslots ahead wait for their tags and
the FIFO can fill, so for up to 12 timeslots a timeslot can carry ``IDLE_BYTE`` or an earlier byte of its call, without
an underrun. The stream then follows the new count.

The output byte of a call in frame ``f + 1`` is chosen from the state that the call's symbol of frame ``f`` left, as
section 3.6 of the specification gives. After the bench's start sequence (calls enabled with the highways stopped,
then the first frame pulse in frame 0), frame 0 carries ``IDLE_BYTE`` (timeslot 0 all ones), frame 1 carries each call's own idle byte, and
frame ``f`` >= 2 carries the result of the call's symbol ``f - 2`` (its samples of frame ``f - 1``), because the first frame
after the enable is spent clearing the call's words.

3 Ring
======

3.1 Framing
-----------

The ring is a daisy chain of chips on a common ``ring_clk``. Each chip holds a 64-bit shift register between ``ring_sdi``
and ``ring_sdo``. At a rising edge with ``ring_load`` low the register shifts by one bit toward its most significant end,
taking ``ring_sdi`` into bit 0, and ``ring_sdo`` shows bit 63. At a rising edge with ``ring_load`` high the register does not
shift: the chip takes its content as a command and loads the response of the previous command in its place. A host shifts
each command most significant bit first. The port accepts shifting from the third rising ``ring_clk`` edge after ``rst_n``
is released, because the ring domain leaves reset at the second.

The command and response words have these fields.

===========  ======================  ======================
Bits         Command                 Response
===========  ======================  ======================
63:56        marker ``0xA5``         marker ``0x5A``
55:52        operation               status
51:40        address                 address of the command
39:8         write data              read data
7:1          zero                    zero
0            parity                  parity
===========  ======================  ======================

Parity makes the XOR of all 64 bits zero. A command whose marker or parity is wrong is refused with status ``REFUSED`` and
does nothing.

3.2 Operations and status
-------------------------

The operations are listed below.

====  =============  ===================================================================================================
Op    Name           Action
====  =============  ===================================================================================================
0     ``NOP``        none; its response carries status ``OK``
1     ``REG_WRITE``  writes the data into the register at the address
2     ``REG_READ``   returns the register at the address
3     ``MEM_WRITE``  writes ``MEM_DATA_HI:MEM_DATA_LO`` into a per-call memory word (section 5)
4     ``MEM_READ``   reads a per-call memory word into ``MEM_DATA_HI:MEM_DATA_LO`` and returns its low half
====  =============  ===================================================================================================

Every response carries one of these status codes.

======  ===============  ============================================================================================
Code    Name             Meaning
======  ===============  ============================================================================================
0       ``OK``           done
1       ``REFUSED``      wrong marker or parity
2       ``BUSY``         the previous command was still pending; this one was dropped
3       ``IN_RESET``     a memory command or MBIST start while ``core_srst`` is set
4       ``TIMEOUT``      a memory command not granted a memory cycle within 1,024 ``clk`` cycles; nothing was written
5       ``BAD``          unknown operation or address, a write to a read-only register, an enable write while
                         ``core_srst`` is set or MBIST runs, or MBIST start while a call is enabled
6       ``IN_TEST``      a memory command while MBIST runs
7       ``PENDING``      the command has not finished
======  ===============  ============================================================================================

3.3 Order of events
-------------------

A command reaches the ``clk`` domain through a four-phase handshake. The response loaded at a ``ring_load`` edge belongs to
the command taken at the previous ``ring_load`` edge, and reads ``PENDING`` if that command has not finished. If a command
arrives while the previous one is still pending, the new one is dropped and answered ``BUSY``, the pending one still
completes, and its own response is lost. Commands that do not use a memory finish within about 10 ``clk`` cycles after the
request is synchronized. A memory command waits for the host cycle of a running slot (cycle 116), or any cycle while the
scheduler is idle, and ends with ``TIMEOUT`` after 1,024 cycles without one. A running slot reaches its host cycle within
117 cycles and an idle scheduler grants at once, so ``TIMEOUT`` cannot occur while the scheduler works as specified. The
limit guards the ring against a scheduler fault. A host write and a unit's access never meet
on one word in one cycle, because the host owns its cycles alone; the order between a host write to a call's
configuration and that call's next symbol is free. The BMU and the packer read the word in their own slots, and each
sees either the old or the new word. The command reaches the ``clk`` domain from the first rising ``ring_clk`` edge
after its load, so ``ring_clk`` must keep running for it to act. The first load after ``rst_n`` returns
0x5A00000000000000 (status ``OK``, address and data 0).

4 Registers
===========

All registers are 32 bits, in the ``clk`` domain, and reset only by ``rst_n``. Unused bits read 0. The table lists them.

=========  ==================  ======  ============  =================================================================
Address    Name                Access  Reset         Fields
=========  ==================  ======  ============  =================================================================
0x000      ``ID``              R       0x50434D52    chip identifier
0x001      ``CONTROL``         RW      0             0 ``core_srst``, 1 ``tdm_srst``
0x002      ``ALARM_CAUSE``     R/W1C   0             0 ingress overflow, 1 egress underrun, 2 slot overrun, 3 MBIST fail
0x003      ``ALARM_MASK``      RW      0             bits as ``ALARM_CAUSE``, 1 masks the cause
0x004      ``IDLE_BYTE``       RW      0xFF          7:0 byte for disabled calls and empty timeslots
0x005      ``STATUS``          R       0             0 a slot is in progress (0 between timeslots while the next
                                                     word is awaited, and while the highways are stopped), 1 MBIST
                                                     running, 2 ``core_srst`` set
0x006      ``SLOT_MAX``        R/W     0             6:0 largest busy count of any unit in a slot; any write clears
                                                     it and the unit maxima
0x007      ``SLOT_UNITS``      R       0             6:0 estimator, 14:8 BMU, 22:16 ACS, 30:24 traceback maxima
0x008      ``SLOT_PACKER``     R       0             6:0 packer maximum
0x009      ``FRAME_COUNT``     R       0             15:0 frames started by the scheduler
0x010-013  ``CALL_ENABLE``     RW      0             call ``32r + b`` at address ``0x010 + r``, bit ``b``
0x014-017  ``CALL_ACTIVE``     R       0             calls whose words have been cleared since they were enabled
0x020      ``MBIST_CONTROL``   W       0             0 start (write 1), ignored while MBIST runs; reads 0
0x021      ``MBIST_STATUS``    R       0             0 done, 1 running, 2 any macro failed
0x022      ``MBIST_FAIL``      R       0             13:0 fail bit of T0 T1 T2 T3 H0 H1 S0 S1 S2 S3 S4 S5 M0 M1
0x030      ``MEM_DATA_LO``     RW      0             bits 31:0 of the memory word
0x031      ``MEM_DATA_HI``     RW      0             bits 63:32 of the memory word
=========  ==================  ======  ============  =================================================================

``SLOT_MAX``, ``SLOT_UNITS``, ``SLOT_PACKER``, ``FRAME_COUNT``, ``CALL_ACTIVE`` and the MBIST results are datapath state and
also return to 0 during ``core_srst``. Writing 1 to an alarm cause clears it. A cause that is set again in the same cycle
stays set. ``IDLE_BYTE`` reaches the TDM side through synchronizers and must be changed only while the highways are stopped
or ``tdm_srst`` is set. A 0-to-1 write of a ``CALL_ENABLE`` bit starts the clearing of that call's words; a 1-to-1 write
does nothing. Setting ``core_srst`` clears ``CALL_ENABLE``.

5 Per-call memory words
=======================

The host reaches two macros through ``MEM_WRITE`` and ``MEM_READ``. The address field selects the word.

=============  ================================================================================================
Address bits   Meaning
=============  ================================================================================================
11:10          0 M1, 1 H1 (read only), 2 M1 broadcast (write only: the word ``address[1:0]`` of all 128 calls;
               bits 8:2 are ignored)
9              zero
8:0            word address, ``4c + w`` for word ``w`` of call ``c``
=============  ================================================================================================

A host write to word 3 of M1 changes only the call's idle byte (bits 63:56), because the rest of that word belongs to
the units. A broadcast writes its 128 words one host cycle at a time, and its time-out applies to each word.

6 Call configuration
====================

Word 2 of M1 holds the call's configuration. Words 0 and 1 hold the level mask (section 3.2 of the specification), with
bit ``i`` of the mask permitting the levels ``+mag(i)`` and ``-mag(i)``. Bit 0 must be written 0, since both codes of
index 0 stand for level 0.

=======  ==================  =============================================================================
Bits     Field               Meaning
=======  ==================  =============================================================================
2:0      ``bits_minus_one``  data bits per symbol less one (1 to 8 bits)
3        ``adapt``           1 lets the estimator adapt its taps
7:4      ``mu``              step field, the LMS shift is ``8 + mu``
9:8      ``modulus``         precoder modulus: 0 none, 1 2^14, 2 2^15, 3 2^16
10       ``hold_residual``   1 holds the residual taps 32 to 47 while ``adapt`` lets the echo taps adapt;
                             0 adapts every tap, as release 1.1 does
15:11    zero
31:16    ``c1``              first precoder coefficient, signed, 14 fractional bits
47:32    ``c2``              second precoder coefficient, signed, 14 fractional bits
63:48    zero
=======  ==================  =============================================================================

Word 3 of H1 gives the call's status: the last error (15:0) and the error power (47:16), which is a running mean of the
squared error with a time constant of 64 symbols, and the copies of ``mu`` (51:48), ``adapt`` (52) and ``hold_residual``
(53) that the estimator takes one symbol later. A change of ``adapt`` or ``hold_residual`` takes effect at the same
symbol. The packer's bit count is bits 41:39 of M1 word 3, so the far end
can tell fill from data.
