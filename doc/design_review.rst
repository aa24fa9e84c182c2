..
   ============================================================================
   design_review.rst
   Findings of the plan reviews and their fixes
   ============================================================================

=======================
PCMRX Design Review
=======================

1 Plan review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, working concrete cases
through it. Every finding below was checked against the plan and the kit's files, and the plan was changed as stated. The
last column names the testbench run (``test=NAME``) or flow step that covers it.

1.1 Serious findings
--------------------

The serious findings are listed below.

====  =========================================================  ==========================================================  ==================================
No.   Failing case                                               Fix                                                         Covered by
====  =========================================================  ==========================================================  ==================================
R1    ``core_srst`` set through the ring could not be released,  Register bank, ring handshake and call-enable register are  ``test=rst_core``
      because every command was refused while the core was held  reset only by ``rst_n``; register commands execute during
                                                                 ``core_srst``
R2    With ``tdm_bclk`` stopped or ``tdm_srst`` set no slot      Host memory commands take any cycle while the scheduler is  ``test=host_idle``
      runs, so a host memory write waited forever and locked     idle; a command not granted within 1,024 cycles ends with
      the ring                                                   ``TIMEOUT``
R3    A reset of one FIFO side replayed stale words or lost      Either soft reset clears both sides of both FIFOs; each     ``test=rst_tdm``, ``test=rst_core``
      words                                                      side waits until both have left reset
R4    Uninitialized memory (power-up or MBIST background)        Call-enable register; disabled calls send ``IDLE_BYTE``;    ``test=mbist``, ``test=rst_n``
      reached the pads                                           enabling a call clears its words first; MBIST only with
                                                                 every call disabled
R5    A ring shift from the first edge after ``rst_n`` lost two  Shifting is accepted from the third edge; marker and        ``test=rst_n``
      bits and executed a misaligned command                     parity refuse a misframed command
R6    ``sg13g2_IOPadOut16mA`` has a max_capacitance of 2.1 pF    The outside pins of the output pads are listed as macro     sign-off electrical check
      at the slow corner, below the 10 pF board load             pins held to their tables' range (1 to 15 pF)
R7    Three macros in a 2.45 mm core left 97 um for the west     Core width derived from the rows (about 2.6 mm), die about  placement and global route
      strip, halos and all north-south routing                   3.3 x 1.92 mm, fallback of seven rows of two
R8    A central MBIST comparator needed more wires than the      Comparator, sticky fail bit and data generator in each      ``test=mbist``, global route
      routing gaps offer                                         wrapper, about 20 wires to each
R9    Points at the row 3/4 seam and at the core edge were more  Spare strips along the north edge, the seam and the south   spare-cell reach script
      than 200 um from any spare group                           edge, groups on a grid of about 300 um
====  =========================================================  ==========================================================  ==================================

1.2 Minor findings
------------------

The minor findings are listed below.

====  =========================================================  ==========================================================  ==================================
No.   Failing case                                               Fix                                                         Covered by
====  =========================================================  ==========================================================  ==================================
m1    At three lanes four banks cannot give each lane 16 taps,   Whole-word lane map (word ``w`` to lane ``w mod LANES``)    trial synthesis and slot monitor
      and at one lane the far banks are 1.57 mm away             and a fixed bank schedule for every lane count
m2    With fewer than 8 bits a symbol the idle byte cannot be    Packer cleared at enable, bit count in the per-call status  ``test=bits6``
      told from data
m3    After a TDM reset the first word was labelled timeslot 0   Nothing enters the ingress FIFO before the first frame      ``test=rst_tdm``
      before any frame pulse                                     pulse
m4    Every reset release raised a false egress underrun         Underrun armed by the first egress word since reset         ``test=alarms``
m5    MBIST on all fourteen macros drew several times the        Two macros at a time, about 72,000 cycles in all            ``test=mbist`` (cycle count)
      workload's power
m6    SRAM input hold was understated (1.38 ns on A_ADDR slow)   Early macro clock with hold buffers on the address pins     hold at slow and fast in sign-off
m7    Row count and short-edge minimum were inconsistent         Text corrected, 2 x 140 + 2 x 180 + 16 x 80 = 1,920 um      none needed
m8    H1 faces channel E while the BMU that writes it sits in    Register stage beside H1 (``h1_write_stage``), its cycle    placed timing of the H1 write path
      band M                                                     counted in the BMU's budget
====  =========================================================  ==========================================================  ==================================

2 Second review
===============

A second reading of the plan and the requirements found four more cases. Each held for the plan and was settled in the
specification before the RTL was written.

====  =========================================================  ==========================================================  ==================================
No.   Failing case                                               Fix                                                         Covered by
====  =========================================================  ==========================================================  ==================================
S1    The plan said both that the call-enable register survives  Setting ``core_srst`` clears the call-enable register and   ``test=rst_core``
      ``core_srst`` and that every call starts disabled after    enable writes are refused while it is set, so each call
      it; a call could resume with half-updated words            restarts through a real 0-to-1 write and its clear
S2    A call enabled mid-frame sent the pending byte of M1       ``active[c]`` is set only when the packer has cleared the   ``test=enable_midframe``
      (power-up or an earlier call) before its words were        call; until then the egress reader sends ``IDLE_BYTE``
      cleared
S3    The capture cycle of a scan test crosses between the       The shift-mode SDC keeps ``test_mode`` = 1, puts no case    setup and hold in shift mode in
      domains' trees, and no mode timed its hold                 analysis on ``scan_en`` and applies no crossing exception,  sign-off
                                                                 so shift and capture are both timed
S4    The first 23 releases of a new call come from cleared      The packer discards the first 23 releases after the call    ``test=workload``, ``test=bits6``
      survivor words and shifted every byte boundary             is enabled (start count in M1 word 3)
====  =========================================================  ==========================================================  ==================================

3 Changes during design
=======================

Work on the reference model and the layouts found three faults of the plan. D1 and D2 were worked through the same
concrete cases as the plan review (section 4). D3 follows from the wire counts of a layout run and is covered by the
runs named in its row.

====  =========================================================  ==========================================================  ==================================
No.   Failing case                                               Fix                                                         Covered by
====  =========================================================  ==========================================================  ==================================
D1    With four branches into each of 16 states and four         A 16-state rate-1/2 code (generators 23 and 35 octal) with  ``test=workload`` against the
      subsets, every state has a branch of every subset, so any  two branches into each state. The survivor word keeps its   model; model-only run of 6,000
      subset sequence is a path: the metrics of a call stay      64 bits, with one select bit a state in bits 15:0. In the   symbols (no released decision wrong
      equal, the best state is always 0 and the decoder only     workload case the released decisions err 8.9e-3 against     after symbol 500)
      delays the tentative decision by 23 symbols                2.9e-2 tentative
D2    The first layout overflowed its global route at the        Gaps of 60 um, halos of 30 um at the macro sides, with the  ``runs/layout_first.rst``; global
      mouths of the 40 um routing gaps, where the wires between  row plan and the 56% starting utilization kept: the core    route of every layout
      channel E and band M turn along the macro pin edges;       grows by 60 um in width, and global-route slack went from
      global-route slack was -4.2 ns (TNS -56 ns)                -4.2 to -0.39 ns. The global route still overflowed (3.3%
                                                                 of the die over capacity in run F), see E5
D3    At 60 um each gap carried about 246 vertical wires         The east column stands at the core's east edge and the two  ``runs/layout_closure.rst``, runs
      between channel E and band M at row 2, against 125 tracks  gaps are 75.2 um, the outline and row area unchanged.       A2 and E; check-floorplan gap
      a layer on Metal2 and Metal4; setup fell from +0.23 ns on  After detailed routing setup read -0.445 ns against         widths
      global routes to -1.13 ns after detailed routing (run A2)  -1.130 ns; the total overflow did not fall
====  =========================================================  ==========================================================  ==================================

4 Review of the changes during design
=====================================

Changes D1 and D2 were reviewed against the requirements, the specification and this table alone, by working concrete
cases through them. The findings are listed below with the change that followed and the test or run that covers it.

====  =========================================================  ==========================================================  ==================================
No.   Failing case                                               Fix                                                         Covered by
====  =========================================================  ==========================================================  ==================================
E1    Both generators of D1 have bits 0 and 4 set, so the two    The code bits are Gray-mapped onto the subsets,             model test ``test_free_distance``
      branches out of a state carry subsets ``k`` and ``k xor    ``k = 2 y1 + (y1 xor y0)`` (specification 3.3, change C1    (5 on the direct map, 11 on the
      3``, which are neighbours on the level line. The free      in 9.2): the branches of a state carry subsets two apart,   Gray map); ``test=workload`` and
      squared distance was 5 level spacings, against 11 for the  and the free squared distance is 11                         ``test=bits6`` against the
      best 16-state code                                                                                                     regenerated model vectors
E2    With ``mask[0]`` = 1 the codes 0x00 and 0x80 both          ``mask[0]`` must be 0 (specification 3.2, interface         model test
      stand for level 0, in subsets 0 and 3, so a pair of        section on per-call words). The limits case keeps random    ``test_level_zero_is_not_permitted``
      branches into one state can cost nothing and the           configuration words, so the RTL stays bit-exact with the    on every line case
      decision between them is arbitrary                         model there too
E3    The die in specification 9.1 did not follow from its       The derivation names the core corner at 362.88 um, the      floorplan step of every layout
      derivation: core plus 720 um is 3363.84 x 2050.56 um,      next multiple of the 30.24 um grid of sites, rows and       (``flow/floorplan.tcl`` prints
      not 3367 x 2054 um                                         tracks, and the rounding up to whole microns                the outline)
E4    Starting utilization is 55.5%, not 56%: the core rounds    None. The outline was fixed at RTL freeze and is a limit    ``make check-physical`` (within one
      up to 352 rows, where 351 rows would give 56.05%           of the specification since, so the core keeps 352 rows.     point of 56%)
                                                                 The half point is the rounding up to whole rows
E5    D2 left the global route over capacity and its setup       Open. The D2 row says so; the overflow, its places and      ``runs/layout_closure.rst``
      negative, which the table did not say                      causes, and three attempts against it are recorded
====  =========================================================  ==========================================================  ==================================

5 Findings of verification
==========================

The mutant check of sign-off left two changes of the RTL that no input can make visible. Both are minor, and neither was
changed, because the RTL is frozen and the logic does no harm.

====  =========================================================  ==========================================================  ==================================
No.   Failing case                                               Reason for no fix                                           Covered by
====  =========================================================  ==========================================================  ==================================
V1    The far candidate of an odd index in the BMU never         The flag is one flip-flop and its gates. The error of       model test
      becomes the tentative decision (specification, section     every tentative decision is checked, also for the far       ``test_decision_on_the_other_side_of_v``,
      3.2), so its error sign flag never reaches ``err'``; a     candidate of index 0, which wins for ``v < 0``              ``test=limits``
      fault in that flag cannot be seen at any port
V2    A host memory command always gets a memory cycle within    The limit stays as a guard of the ring against a fault of   none: no input reaches it
      117 cycles, so the ``TIMEOUT`` of R2 can never be          the scheduler
      reached and its compare is unused (interface
      description, section 3.3)
====  =========================================================  ==========================================================  ==================================

6 Review of row plan 1.1
========================

Row plan 1.1 (specification, section 9.3) was reviewed before its first full layout against the requirements, the
specification and this table alone, by working concrete cases through it: wire counts through each gap and channel,
pin-edge density, the longest buses, spare reach and the grid's IR margin. The findings are listed below with the
change that followed and the run that covers it.

====  =========================================================  ==========================================================  ==================================
No.   Failing case                                               Fix                                                         Covered by
====  =========================================================  ==========================================================  ==================================
P1    Moving H1 alone takes at most about 160 nets off row 2:    Counted on a plan-1.1 layout before adoption: 436 nets      ``runs/floorplan_1_1.rst``, run P4
      from run S4's 711, about 550 to 615 would still cross,     crossed row 2 in run P4, against 709 in run S4 (both
      88 to 99% of the 624 Metal2 and Metal4 tracks of the two   before the ECO); the row-2 gaps did not overflow
      gaps
P2    H1's read data and the estimator's request to it (about    Accepted: the read is registered in H1's wrapper and        sign-off slack, every mode and
      75 nets) now cross row 2, about 1 mm from H1's pin edge    taken two cycles after the request. The paths are timed     corner
      to the history logic under H0, a bus that shared one       in every mode and corner
      channel in plan 1.0
P3    Keeping only the spare groups' sites free leaves the       Tried and not taken: whole strips kept free of logic in     ``runs/floorplan_1_1.rst``, runs
      rest of each strip to logic, which caused the crossings    runs P2, P3, P6 and P7 raised the global route's overflow   P2 to P7
      of rows 1, 4 and 5                                         (to 8,939 and 10,375 tracks in P6 and P7, against 2,108)
                                                                 or its slack (-1.686 ns in P7), so plan 1.1 keeps the
                                                                 groups' sites alone. The logic left in the strips is the
                                                                 largest source of the slack lost in detailed routing
P4    The new layer adjustments hardly change the gaps'          The route stage already sets Metal2 and Metal3 in the       specification 9.3
      capacity, and a lower overflow figure would not show       gaps to 0.15 in both plans, which 9.3 now states; the
      fewer wires; the Metal2 reserve, justified by pin access,  plans are compared by crossing counts, wire length and the
      also applies in the gaps, which hold no pins               slack lost in detailed routing as well
P5    The IR statement of 9.3 named run S4's drop for a grid     Reworded: S4's drop is plan 1.0's; plan 1.1's is measured   sign-off ``ir`` on plan 1.1's
      with half the Metal5 stripes over the macros               by sign-off's IR check on its own layout                    layout
P6    Row 4's largest pair, BMU logic in the seam strip, cannot  The counting script names the unit of unnamed cells by the  specification 9.3
      cross row 4 from band M                                    nearest named cell, which 9.3 now says, so pairs are
                                                                 estimates; the row-4 entry no longer names a unit
P7    The stated shares 0.38, 0.28, 0.34 do not give 24, 18 and  9.3 gives the shares of E and M, whose rounded rows are 24  ``flow/floorplan.tcl`` prints the
      21 of 63 rows                                              and 18, with the rest (21) to V                             channel rows
====  =========================================================  ==========================================================  ==================================

7 Review of change C4
=====================

Change C4 (specification, section 9.2) and its gate-level patch (``eco/c4_gates.patch``) were reviewed before the
layout work against the requirements, the specification, the interface and this table, by working concrete cases
through them: the bit's path from M1 word 2 to each lane's update select, a change in mid-call against ``adapt``, tap
word 10 and lane 1's words, the step decode against the lane pipeline, ``rst_n`` and ``core_srst``, the clear token,
MBIST and scan, the host's reads, and the new registers' clock, reset, fanout and hold. The review found the RTL and the
patch to compute the specified update in every step and phase state, unreachable ones included. Its findings are listed
below with the change that followed and the run that covers each.

====  =========================================================  ==========================================================  ==================================
No.   Failing case                                               Fix                                                         Covered by
====  =========================================================  ==========================================================  ==================================
Q1    A call with ``adapt`` 1 and bit 10 set holds taps 32 to    The model, the vectors and the bench follow C4 (the test    ``test=bits6`` of the copy's bench
      47 from its second symbol in the RTL, while the model      diff ``eco/c4_test.diff``): the ``bits6`` run sets the bit  (``signoff/pcmrx_eco.toml``),
      adapts them and the bench rejects bit 53 of H1 word 3;     from a call's start and in mid-call and checks H1 word 3    ``make model-test`` of the copy
      no case set the bit, so a mutant that ignores it would     against the model
      survive
Q2    The equivalence check pairs registers by name, and the     The equivalence prover showed the patched netlist equal to  sign-off ``equiv`` and ``rtl``
      two new registers are spare flip-flops with the groups'    the resynthesized RTL with its registers free; sign-off's
      names                                                      ``equiv`` and ``rtl`` compare them in every release run
Q3    Specification 7.1 says the chains hold every flip-flop,    7.1 names the two spare flip-flops outside the chains       ``make check-scan`` counts the
      while the two new registers are non-scan spare cells                                                                   spare flip-flops in use (2)
Q4    The RTL of the frozen design was edited in place, while    ``rtl/`` is release 1.1's again; the RTL and test changes   ``make eco-start`` checks the
      an ECO keeps the frozen RTL and scripts, so that the       are diffs in ``eco/`` that the build applies to a copy,     rebuilt database by checksum; CI
      database can be rebuilt, and carries its change as a       and the ECO has its own sign-off configuration              builds the copy through placement
      patch applied to a copy
Q5    Estimated from the release 1.1 parasitics, hold at the     Measured after routing: +0.180 ns at the fast corner        ``eco/gate_paths.tcl`` report,
      estimator's new flip-flop is +0.032 ns, and three new      (``runs/eco_1_2.rst``); the router's antenna check finds    sign-off ``slack`` and ``antenna``
      nets of 530 to 790 um can be repaired for antennas only    no violation on the new nets
      by a change of layer
====  =========================================================  ==========================================================  ==================================

8 Review of change C5
=====================

Change C5 (specification, sections 9.2 and 10.2) was reviewed against the requirements, the specification, the
interface and this table, with the synthesized, placed and final netlists of layout run A1 (``runs/power_2_0.rst``), by
working concrete cases through them: enables at slot and symbol boundaries, a call enabled or disabled in mid-frame,
``rst_n`` and ``core_srst`` on gated flip-flops, scan shift and capture through the gates, MBIST at 120 MHz, the host's
reads of registers behind a gate, and the gates' own timing. The review ran no simulation. It found every gate's test
enable on ``scan_en`` (the 28 wrapper gates on ``test_mode``), every enable from flip-flops of ``clk``, the gated
flip-flops' resets as before, and no read of the host that depends on a gated clock. Its findings are listed below with
the change that followed and the run that covers each.

====  =========================================================  ==========================================================  ==================================
No.   Failing case                                               Fix                                                         Covered by
====  =========================================================  ==========================================================  ==================================
R1    ``scan_en`` had only a maximum delay in shift mode and no  ``scan_en`` changes from 10 to 18 ns after a rising         sign-off ``slack`` and ``sdc`` in
      hold check, while it now also opens 548 gates whose latch  ``clk`` edge (interface, section 1, and specification,      mode shift, every corner
      closes at the clock's rising edge; with an input delay of  section 8), and the shift constraints give it those input
      0 its hold at the fast corner was -0.51 ns at a gate and   delays, so that hold is timed and repaired
      -0.93 ns at a scan flip-flop
R2    The starting utilization falls to 53.1% on the frozen      The outline stays as RTL freeze fixed it, and the           ``make check-physical`` (reports
      outline, while the physical check held it within one       physical check now reports the figure and fails above 57%   the figure; seen to fail at 61.07%
      point of 56%                                               (specification, section 10.2)                               on a bad summary)
R3    Specification 10.2 said that no tree stands below a gate,  10.2 gives the buffers below the gates and the ingress      this document
      left the ingress FIFO's 4 gated read-pointer bits out of   FIFO's row, and 6.2 limits the sentence to the SRAM
      its table, and 6.2 said that every clock gate's enable     wrappers' gates
      comes from flip-flops that ``core_srst`` clears, which
      holds only for the SRAM wrappers' gates
====  =========================================================  ==========================================================  ==================================

C5 adds no RTL, so sign-off's mutants of release 2.0 are those of release 1.2, and no new logic needs a test of the
extra bench.

9 Review of the clock tree plan of release 2.1
==============================================

The clock tree plan of release 2.1 (specification, section 6.4) was reviewed against the requirements, the
specification, this table and part 1 of the run record ``runs/clock_2_1.rst``, with the constraints of the three modes,
the tree stage's script and settings, and the wrappers of the clock gates, clock multiplexers, synchronizers and SRAMs.
The review worked seven cases through the plan by reading and arithmetic: scan shift at 25 MHz through the gates and
the trunk, hold at the fast corner once the skew falls, a gate's enable when the gate's clock leads its registers,
MBIST at 120 MHz with the SRAM lead, the synchronizers, the spare flip-flops' clocks and the trees under the test
clock multiplexers. It ran no layout, timing or simulation, so its delays of tree levels and its fast-corner figures
are estimates. Its findings are listed below with the change that followed and the run that covers each.

====  =========================================================  ==========================================================  ==================================
No.   Failing case                                               Fix                                                         Covered by
====  =========================================================  ==========================================================  ==================================
R4    The 864 registers behind the test clock multiplexers have  ``make clock-report`` holds the spread in shift at the      ``make clock-report`` (shift,
      no insertion target in shift mode, since the tree is       slow corner, over the registers of every domain, to 1.0 ns  every corner); sign-off ``slack``,
      built on the functional constraints. Release 2.0's shift   as well, and records it at every corner. In the release     hold in mode shift at every corner
      spread of 2.015 ns fits their arriving about 1.2 ns after  layout those registers arrive within ``clk``'s spread
      ``clk``'s mean, so hold paths from ``clk`` into them       (earliest 2.637 ns against 2.678 ns), and the shift spread
      would need 1.2 to 1.7 ns of delay once ``clk``'s own       is 1.001 ns, 1 ps over that limit, which stands open
      spread falls
R5    The shares of the skew budget had no recorded support,     Section 6.4 gives each share with release 2.0's and the     ``make clock-report`` and ``make
      the builder's limit (``cts_max_skew``, 0.15 ns) did not    release layout's figures, and states the builder's limit    clock-breakdown`` on the release
      agree with the table, and the far gates of part 1 kept     as a bound on skew on purpose. The 72 gates that reach      layout
      their long nets                                            over 300 um move beside their registers before the tree;
                                                                 37 whose registers stand in two groups far apart stay open
R6    A gate's enable gets less than the 7.08 ns that 6.4 gives  Section 6.4 gives the enable's budget: the register budget  sign-off ``slack`` (clock-gating
      every path, since the gate's clock leads its registers by  less the gate's lead over its registers                     checks in func and mbist, slow
      the gate's delay and the cells below it (about 0.6 ns by                                                               corner)
      estimate)
R7    The lead was asked of ``A_CLK`` alone, while ``A_CLK``     The latency is asked of both pins, and the tree stage and   every layout stage from the tree
      and ``A_BIST_CLK`` share the wrapper gate's net. Layout    the ECO stop when a macro takes its two clock pins from     on; seen to stop on attempt A4's
      attempt A4 confirmed it: the builder put a leaf buffer in  different nets                                              tree
      front of ``A_BIST_CLK`` of all 14 macros, so MBIST reads
      were timed from two edges
R8    The lead's tolerance of 0.25 ns is taken against the mean  The builder is asked for 1.0 ns on both pins, which it      sign-off ``slack``: hold at the
      of all registers, so the lead a single read or request     built at 0.83 to 1.13 ns on the estimate and 0.70 to 1.13   macro inputs at both corners,
      path sees may range from 0.15 to 1.65 ns                   ns after routing. Section 6.4 states that each such path    setup of the read and survivor
                                                                 sees the lead against its own register, and every one is    address paths
                                                                 timed at both corners
R9    Section 6.4 said nothing of the spare flip-flops, whose    Section 6.4 states that a spare flip-flop has no clock      sign-off ``electrical`` (fanout);
      clock pins are tied low; an ECO that uses one hangs it on  until an ECO uses it, and that the ECO takes its clock      ``make clock-report`` on the ECO's
      a leaf already at the fanout limit of 8                    from a spare buffer of the group driven from the nearest    layout
                                                                 leaf's driver, and runs the clock report again
R10   The documents disagreed on the tree's depth, the levels    The figures of 6.4 and 10.2 come from the release layout,   this document
      below a gate, the insertion saved and the time between     6.4 relates its 7.08 ns to section 8's 7.2 ns, and the
      registers, and the budget cited a message of the layout    specification cites no tool message
      tool
====  =========================================================  ==========================================================  ==================================

The review found the other cases in order. Every gated flip-flop takes each shift edge, since ``scan_en`` holds the
gates' latches open and settles long before they close. The paths that lost hold in release 2.0 did so through late
capture clocks, which a smaller spread helps. The gate's own setup and hold are timed as the Liberty model's
precontrol latch check. The MBIST read path keeps about 1.25 ns even at the smallest lead of R8, and the plan changes
neither the synchronizers nor their test-mode bypass.

10 Review of the gate copies and scan order of release 2.2
==========================================================

The gate copies and the scan order after the tree (specification, sections 6.4 and 7.1) were reviewed against the
requirements, the specification, this table and parts 1 and 2 of the run record ``runs/clock_2_2.rst``, with the tree
stage's scripts, the chain tracers of the shift check and of the hand-off, the constraints of the three modes and the
SRAM wrapper. The review worked eight cases through the plan by reading, and read the logs, the hold table, the clock
report and the shift check of layout G1, the first with the change. It ran no layout, timing, simulation or
equivalence run. Its findings are listed below with the change that followed and the run that covers each.

====  =========================================================  ==========================================================  ==================================
No.   Failing case                                               Fix                                                         Covered by
====  =========================================================  ==========================================================  ==================================
R11   The plan kept the links across a domain boundary as        Each domain's run keeps its first and last flip-flop, and   the stage's ``scan:`` lines of
      placed, but the order changed the flip-flops on both       only those between are ordered, so the boundary links stay  layout G3 and of S13; the chain
      sides of the boundary. In G1 chain 4's boundary link       as placed. The stage names each boundary link with its      class of ``make hold-report``
      became ``u_ring.shift[10]`` to ``u_ring.command_data[0]``  length                                                      (run K2)
      and took a hold cell
R12   The order changed the falling-edge groups (chain 6 went    Section 7.1 states that the nine flip-flops stay close      ``make check-scan`` on the final
      from 4 groups to 1, so 917 shift cycles instead of 914),   together in few groups. The chain file gives each chain's   netlist (S13 and N9); the chain
      while section 7.1 said they kept their places and the      groups and shift cycles and states the N - G rule, and the  file of ``make handoff`` (H8)
      chain file handed to test gave neither the groups nor the  stage prints the groups before and after (chain 6: 4 to 2
      cycles                                                     in G3)
R13   Gates were touched only beyond 300 um, so a gate placed    Gates are moved or copied from 240 um on, in groups         ``make clock-breakdown`` on the
      299.9 um from a register (``clockgate$_53``, layout G2)    within 240 um. The final layout's reach is measured by      release layout (0 gates over 300
      reached 301 um after legalization, and nothing measured    ``make clock-breakdown``, which names every gate over       um, largest 255 um)
      the reach on the final layout                              300 um. Placing each copy on a free site before
                                                                 legalization was not done. In G2 one moved gate
                                                                 (``clockgate$_446``) ended 1.7 mm from its registers
                                                                 after the stage's own check of the reach, by a later
                                                                 step of the stage that was not found; only the final
                                                                 layout's measurement catches such a move
R14   The depth-first order looked at the tree's shape and at    Among sibling branches the latest on the estimate comes     ``make hold-report`` (K2): 26
      distance only, so a step between sibling branches could    first, and distance decides among those within 20 ps        chain-link hold cells, against
      launch from the earlier one. G1 kept 32 chain-link hold    (``scan_order_window``)                                     32 in G1
      cells, one on a 214 um link with the capture 0.192 ns
      late
R15   The run record's part 1 lacked its tables, sections 5.3,   Filled from run K1 and the release layout; the picture's   this document and the run record
      6.4 and 10.2 described release 2.1's gates, this table     pattern takes the copies
      had no entry for the change, and the clock picture missed
      the copies of the read gates
====  =========================================================  ==========================================================  ==================================

The review found the other cases in order. A copy takes its gate's clock, enable and test enable nets, so its
flip-flops shift and capture as under the gate, with ``scan_en`` for a register gate and ``test_mode`` for a wrapper's
read gate. A copy's enable is timed at the copy as a clock-gating check with the budget of section 6.4, and no copy's
enable was among the worst endpoints of G1. Sign-off's equivalence check passed on G1 with the copies. It compares the
netlists with ``scan_en`` at 0, so the chain order is covered by the shift simulation, which traces the chains on the
final layout, as the chain file handed to test does.
