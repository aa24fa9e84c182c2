..
   ============================================================================
   handoff_first.rst
   Hand-off runs H1 and H2
   ============================================================================

===========================
First Hand-off Run (H1)
===========================

1 Run
=====

Run H1 is ``make handoff`` with the hand-off scripts of commit ``5c5d0f6`` and 4 threads, on a copy of a routed
build: the synthesized netlist, the final database, DEF (SHA-256 ``4ba3a43e``) and netlist, the database with every
view, and the filled, seal-ringed GDS (SHA-256 ``b30cb34d``). The layout targets were passed to make as old files, so
nothing of the layout was rebuilt. The run took 5 minutes, 246 s of them in sign-off's extraction. Two earlier runs
of the target, before the read-back step was added, gave the same timing and chain figures.

The table gives every file that it wrote into ``build/handoff/``.

=================================  ============  =================================================
File                               Bytes         Contents
=================================  ============  =================================================
``pcmrx.gds``                      112,956,546   copy of the final GDS
``pcmrx.lef``                      12,649        abstract, 37 signal and 4 supply pins
``pcmrx.v``                        6,022,655     netlist without physical-only cells
``pcmrx_physical.v``               9,363,678     netlist with them and with supply connections
``pcmrx_scan.chains``              474,004       7 chains, 6,334 flip-flops, 60 outside
``pcmrx_slow_1p08V_125C.lib``      70,466        timing model
``pcmrx_typ_1p20V_25C.lib``        68,427        timing model
``pcmrx_fast_1p32V_m40C.lib``      68,897        timing model
``pcmrx_slow_1p08V_125C.spef``     59,755,226    sign-off's parasitics
``pcmrx_typ_1p20V_25C.spef``       59,755,223    sign-off's parasitics
``pcmrx_fast_1p32V_m40C.spef``     59,755,226    sign-off's parasitics
``pcmrx_*.sdc``                    10,227 + 890  common file and the three modes
``pcmrx.sha256``                   1,272         checksums, which ``sha256sum -c`` passes
=================================  ============  =================================================

Some lines of the run:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 246 s
   handoff: slow_1p08V_125C worst slack max -0.887 worst slack min 0.015
   handoff: typ_1p20V_25C worst slack max 2.733 worst slack min -0.030
   handoff: fast_1p32V_m40C worst slack max 4.727 worst slack min -0.089
   handoff: 6334 scan flops in 7 chains of 904 to 905, 60 flops outside
   handoff: pcmrx.v links with 45522 instances, 37 signal and 0 supply ports
   handoff: pcmrx_physical.v links with 79518 instances, 37 signal and 4 supply ports

2 Findings
==========

Sign-off extracts the layout once. Its three SPEF files differ only in the ``*C_UNIT`` line of the header (1.12 pF
at the slow corner, 1 pF at the typical and 0.88 pF at the fast one), so resistances are the same at every corner.
The body of the typical file equals that of ``build/pnr/final.spef``, which the flow's final report and its ECO
stage read at the slow corner as well. On the same database, constraints and timer settings the slow corner then
reads 0.42 ns more setup slack than on sign-off's slow file.

============================================  ==========  ==========
Parasitics read at the slow corner            Setup (ns)  Hold (ns)
============================================  ==========  ==========
``final.spef`` of the flow (``C_UNIT`` 1)     -0.468      +0.081
sign-off's ``slow_1p08V_125C.spef`` (1.12)    -0.887      +0.014
============================================  ==========  ==========

The timing models are written with the board driver left off the clock pins. On this layout the slow session gave
the same worst slacks with the driver as without it (-0.887 ns setup, +0.014 and +0.015 ns hold), and on the placed
database the fast models with and without it were equal but for the library name.

The scan shift check (``make check-scan``) shifted every chain of ``pcmrx.v`` end to end, and so it did on the flow's
``final.v``, but both times it failed its count of 6,394 flip-flops against 6,334 stages. The difference is the 60
flip-flops of the spare-cell groups, which are in no chain.

The 37 port nets between the pad cells and their bond pads carry no parasitics in sign-off's files, as each model
session warns.

3 Faults seen to stop the target
================================

The table gives the faults that were put in and what the target did.

===========================================  ===========================================================
Fault                                        Result
===========================================  ===========================================================
a database that does not exist               the slow session fails on reading it, and the target stops
                                             with no checksum list
two corners with equal parasitics            the duplicate test of the SPEF step, run alone on two equal
                                             files, fails
a scan input disconnected in a placed copy   the chain trace stops: chain 0 breaks after 2 flops
a bond pad whose port is moved by 1 um       ``doc/pad_tables.py`` stops: no port at its centre
a supply pad cell of the wrong rail          ``doc/pad_tables.py`` stops: the pad is on the other rail
a Liberty pin renamed in one timing model    the read-back fails: the model and the abstract differ in
                                             two ports
an unknown cell in the netlist               the read-back fails when it links the netlist
===========================================  ===========================================================

4 Not checked
=============

Sign-off was not run on this layout beyond its extraction. The timing models, the abstract and the netlists were
compared with one another by their ports alone, not with the layout or with sign-off's timing. The abstract's pins
lie under its TopMetal2 blockage, as ``write_abstract_lef -bloat_occupied_layers`` writes it.

5 Run H2 on the signed-off layout
=================================

Run H2 is ``make handoff`` on the build of whole sign-off run S4, in its clean checkout of commit 1f46faf, after the
sign-off run. It took 238 s and wrote every view. The timing models read the same worst slack as sign-off at each
corner, and ``sha256sum -c pcmrx.sha256`` passed on every file.

.. code-block:: text

   handoff: slow_1p08V_125C worst slack max 0.053 worst slack min 0.297
   handoff: typ_1p20V_25C worst slack max 3.077 worst slack min 0.180
   handoff: fast_1p32V_m40C worst slack max 4.782 worst slack min 0.102
   handoff: 6430 scan flops in 7 chains of 918 to 919, 60 flops outside
   handoff: pcmrx.v links with 47684 instances, 37 signal and 0 supply ports
   handoff: pcmrx_physical.v links with 79106 instances, 37 signal and 4 supply ports

The GDS of the hand-off is the filled, seal-ringed GDS that S4 signed off (SHA-256 ``76ac3cc1``). The manifest is in
``doc/release_1.0.rst``.

6 Run H3 on release 1.1
=======================

Run H3 is ``make handoff`` on the build of whole sign-off run S6, in its clean checkout of commit deab49a, after the
sign-off run. It took 230 s and wrote every view. The timing models read the same worst slack as sign-off at each
corner, and ``sha256sum -c pcmrx.sha256`` passed on all 15 files.

.. code-block:: text

   handoff: slow_1p08V_125C worst slack max 0.518 worst slack min 0.415
   handoff: typ_1p20V_25C worst slack max 3.595 worst slack min 0.261
   handoff: fast_1p32V_m40C worst slack max 5.218 worst slack min 0.154
   handoff: 6430 scan flops in 7 chains of 918 to 919, 60 flops outside
   handoff: pcmrx.v links with 47284 instances, 37 signal and 0 supply ports
   handoff: pcmrx_physical.v links with 80762 instances, 37 signal and 4 supply ports

The GDS of the hand-off is the filled, seal-ringed GDS that S6 signed off (SHA-256 ``9ad5d2c3``). The abstract is
byte for byte that of release 1.0, since the outline and the pins did not change. The manifest is in
``doc/release_1.1.rst``.
