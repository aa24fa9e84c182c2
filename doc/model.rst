..
   ============================================================================
   model.rst
   Reference model and test vectors
   ============================================================================

=================================
PCMRX Reference Model and Vectors
=================================

1 Model
=======

The reference model (``model/pcmrx_model.py``, Python 3 standard library only) computes one call's symbol as the
specification's sections 2, 3 and 5.2 define it, bit for bit: the estimator with its delayed LMS update, the precoder
inverse and branch metrics, add-compare-select, the 24-step traceback and the byte packer. The estimator holds the
residual taps while the hold bit that the BMU copied into H1 word 3 is set (``hold_residual``, change C4). Each call's state is held as
the memory words of section 5.1 of the specification (T0 to T3, H0, H1, S0 to S5, M0 and M1), packed exactly as the
macros hold them, so a word read from the chip can be compared with ``CallMemory.image()``. Words that a clear does not
write start with a fixed pattern in place of the unknown power-up contents, so a missed clear changes the results.

The chip function ``run_chip`` takes the highway octets of every frame and call, the four configuration words and the
``IDLE_BYTE`` register, and returns the ``tdm_tx`` octet of every frame and call. It follows the start sequence of
section 2 of the PCMRX Interface: every enabled call is cleared by its token of frame 0, symbol ``n`` of a call is its
samples of frame ``n + 1``, and the byte sent in frame ``f`` is chosen as section 3.6 of the specification gives from the
state that frame ``f - 1`` left. The start values of ``sym32`` and ``sym24`` are parameters, and the outputs do not depend
on them. Host writes of M1 words 0 to 2 can be given by frame, and a write of frame ``f`` is first seen by the call's
symbol of frame ``f``. A trace gives, for each call and symbol, the estimate, ``z``, the prediction, ``v``, the four distances, branch
metrics and codes, the tentative decision, the error and error power, the best state, the released decision and the
packer state. Codes in the trace are in index form.

2 Running
=========

The commands below run from the repository root. None of them needs more than the Python 3 standard library.

=====================================================================  ======================================================
Command                                                                Action
=====================================================================  ======================================================
``python3 model/make_vectors.py``                                      writes every case into ``tests/cases`` (about 7 s)
``python3 model/make_vectors.py --case workload --output DIR``         writes one case into another folder
``python3 model/make_vectors.py --converge 6000 --calls 16``           model-only run on the workload line, error rates
                                                                       per 500 symbols (about 40 s)
``python3 model/pcmrx_model.py tests/cases/workload --call 5``         reruns a case, compares its expected octets and
                                                                       prints the symbol trace of call 5
``python3 -m unittest discover -s model``                              unit tests of the model and the generator (about 25 s)
=====================================================================  ======================================================

The unit tests check the mu-law table against the G.711 decoder, the trellis tables, the rounding and slot use of the
estimator, the residual hold and the one-symbol delay of its copy, the tie rules of the BMU, the packer on a worked
example, a channel without echo or noise that decodes every
sent level, convergence with echo, the frame mapping, independence from the counter start values, and that the
generator reproduces the committed cases byte for byte. They also check that each fault of the hold listed in section
1.6 of the PCMRX Verification changes a word that the ``bits6`` run reads.

3 Vector cases
==============

3.1 Format
----------

Each case is a folder ``tests/cases/CASE`` of plain hexadecimal text files that ``$readmemh`` reads. The table lists them.

===============  ==========================================================================================================
File             Contents
===============  ==========================================================================================================
``config.hex``   four 64-bit words, one a line: M1 words 0, 1 and 2, then a word with the call idle byte in bits 63:56.
                 The host broadcasts them to every call before enabling it.
``frames.hex``   three 32-bit words for each frame ``f`` and timeslot ``t``, at index ``3 * (32 * f + t) + k``: the
                 received octets (``k`` = 0), the echo octets (1) and the expected ``tdm_tx`` octets (2), highway 0 in
                 bits 7:0 and highway 3 in bits 31:24
``info.txt``     the frame count on the first line, then the command that made the case, its seed, settings and the
                 model's results within its frames
``writes.hex``   ``bits6`` alone: the host's M1 word 2 writes, one a line (frame, call, word and value)
``status.hex``   ``bits6`` alone: H1 word 3 of calls 32 to 35 after each frame, four words a frame
===============  ==========================================================================================================

Frame 0 is the frame of the first ``tdm_fsync``, sent after every call was enabled with the highways stopped. The
``IDLE_BYTE`` register keeps its reset value 0xFF.

3.2 Cases
---------

The cases are listed below. All but ``limits`` use the line of section 4 with the same configuration, except that
``bits6`` holds the residual taps of every call and gives calls 32 to 35 a faster step and hold bits that change in
traffic.

============  ======  =======  ===============================================================================
Case          Frames  Bits     Purpose
============  ======  =======  ===============================================================================
``workload``  39      8        all 128 calls in data mode with adaptation on, 14 data bytes a call
``bits6``     36      6        partial bytes and idle fill between data bytes, 8 data bytes a call; residual
                               taps held, and set and cleared in traffic in calls 32 to 35 (``mu`` = 3)
``short``     8       8        the first 8 frames of ``workload``, for reset and register tests; every byte is
                               an idle byte
``limits``    36      7        random octets, step field 0, coefficients 32767 and -32768, modulus 0: taps,
                               ``z``, the prediction and the error saturate and the metrics wrap
============  ======  =======  ===============================================================================

4 Channel model
===============

Each call has its own channel, drawn from the case seed. The client follows a random trellis path, sends a random
permitted level of each branch's subset from symbol 0 on, and precodes it with the receiver's coefficients and modulus,
so that the receiver's precoder inverse restores the level. The downstream signal is a random mu-law code each frame,
which passes an echo path of 32 taps. A residual response of 16 taps on the sent levels, gaussian noise and the echo are
added to the precoded sample, and the sum is sent as its nearest mu-law code. All channel arithmetic is on integers from
``random.Random``, so the vectors are the same on every platform. The settings are given in the table below.

=============================  ==========================================================================
Setting                        Value
=============================  ==========================================================================
level mask                     15 indices with magnitudes near 256, 768, ... 7424, so 30 levels about
                               512 apart
precoder                       ``c1`` = -6554 (-0.4), ``c2`` = 3277 (0.2), modulus 2^14
step                           ``mu`` = 7 (LMS shift 15), adaptation on
residual hold                  off, except in ``bits6``
echo path                      32 gaussian taps, peak 0.01 to 0.02, decaying by 0.85 a tap
residual response              16 gaussian taps on the sent levels, peak 0.004 to 0.012
noise                          gaussian, sigma 4 to 12
call idle byte                 0x7E
=============================  ==========================================================================

The top level (7519) stays 673 below the modulus edge. A level at 8031 would lie only 322 from its
mirror across the wrap, little more than one segment-7 quantization step, and such levels gave most errors in a trial.

5 Results
=========

A converged canceller decides well: in the model-only run ``--converge 6000 --calls 16`` (seed 9301) the tentative
decision error rate falls from 1.5e-2 in the first 500 symbols to about 1e-3 after 1,000 symbols, and the mean error
power from 7,357 to about 4,600. The trellis decoder corrects what remains: from symbol 500 on, no released decision of
the 16 calls was wrong. The cases are too short for the canceller to converge. Their rates are given
in the table below.

============  ============================  ==============================================
Case          Tentative decision errors     Released decision errors
============  ============================  ==============================================
``workload``  142 of 4,864 (2.9e-2)         17 of 1,920 (8.9e-3), symbols 0 to 14
``bits6``     166 of 4,480 (3.7e-2)         13 of 1,536 (8.5e-3), symbols 0 to 11
``short``     23 of 896 (2.6e-2)            none released
============  ============================  ==============================================

6 Limits
========

The model covers the signal processing and the output byte choice only. It leaves out the slot schedule, the pipeline
timing and the memory access cycles, the FIFOs, the ring and the registers, resets in mid-traffic, MBIST, and enabling or
disabling a call while traffic runs. ``run_chip`` takes a fixed set of enabled calls at the start sequence, and a
configuration write between two symbols of a call, never within one.

The trellis of the specification (a 16-state rate-1/2 code) has two branches into every state, each with its own
subset, so the metrics of a call differ once the first symbols have passed, and the released decisions differ from the
tentative ones where the code corrects them. Moduli 2 and 3 and an empty subset (a mask with a single bit) appear in no
case.
