# PCMRX

PCMRX is the upstream receiver of a 128-call V.92 line card. Four TDM highways bring each call's received mu-law sample
and four more a copy of the downstream codes. For every call the chip cancels echo and the loop's residual response
with an adaptive estimator, undoes the client's modulo precoder, decodes a 16-state trellis and returns the decoded
data as packed bytes in the call's own timeslot. It is built in IHP SG13G2 with the kit's standard cells, fourteen
512x64 SRAMs and 64 pads, and its flat core runs at 120 MHz. The specification is `doc/spec.rst` and the ports,
ring commands and registers are in `doc/interface.rst`.

![Routed layout](doc/images/routed.png)

The picture shows the routed layout of release 2.4 (commit bf10c9a, whole sign-off run S15) on the frozen outline of
3367 x 2054 um: the pad ring, the five macro rows of row plan 1.1 with their 75 um routing gaps, H1 facing band M and
row 3's open centre between M1 and M0, and the standard cells in the channels and strips. Release 2.4 is release 2.3
with the core ring's two loops 5.0 um apart instead of 4.0 um, so that their TopMetal2 sides keep the kit's
recommended rule TM2.bR (`doc/release_2.4.rst`), laid out again. Release 2.3 is release 2.2 with the output delay of `tdm_tx` counted back from the falling edge of `tdm_bclk`, where the far end samples it
(specification section 8, `runs/ports_2_3.rst`), laid out again. Release 2.2 copied register clock gates for far
register groups and ordered the scan chains by the built clock tree (specification sections 6.4 and 7.1,
`runs/clock_2_2.rst`). `doc/images/clock_tree.png` shows the clock nets of release 2.4 over the floorplan, drawn by
`scripts/clock_tree_image.tcl`. Release 2.3's pictures are in `doc/images/release_2.3/`, 2.2's, 2.1's, 2.0's, 1.2's and
1.1's in their own folders.

## Which layout `make signoff` builds

`make signoff` builds and signs off release 2.4: synthesis with clock gates, the layout through the filled,
seal-ringed GDS, the sign-off command with `signoff/pcmrx.toml` and `--record`, and the own checks of the final
netlist and layout. Release 2.3 builds from commit bb42f09, release 2.2 from a13c9fd, release 2.1 from d74d9fc, release 2.0 from f67f188,
release 1.2 from 865b90e, release 1.1 from deab49a and release 1.0 from 1f46faf. Release 1.2 is a metal-only ECO on
release 1.1's layout; its diffs, patch, scripts and sign-off configuration stay in `eco/`, outside the build and CI,
and run at commit 865b90e (`eco/README.rst`). Releases 2.3 and 2.4 needed no ECO.

## Targets and results

Release 2.4 is signed off. Whole sign-off run S15, `make signoff` on a clean checkout of commit bf10c9a
(`doc/release_2.4.rst`), ended with `SIGNOFF PASS` with 30 checks passed, the project's TopMetal2 deck among its DRC
decks, and its own checks passed. The figures below come from that run and commit unless the table names another run
or script; the runs on S15's build (H10, N12, P4, R4, K4) used the committed scripts of commit bf10c9a. The commits
after bf10c9a change documents and pictures only. The table gives each target of the specification with its measured
figure and the run that gave it, and, below the line, the targets of releases 2.1 and 2.2.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Power at the workload (typical corner, 120 MHz) | at most 33.2 mW (release 2.0 goal), and 24.5 mW from release 2.1 | 26.04 mW: goal met, 24.5 mW missed (release 2.3: 24.89 mW, 2.2: 26.21 mW, 2.1: 23.99 mW) | S15 |
| Slot cycles of the busiest unit (workload) | at most 117 | 80 (BMU) | S15, bench `test=workload` |
| Calls decoded against the model (workload) | 128 | 128 | S15, bench `test=workload` |
| Logic cells at first synthesis (`LANES` = 2) | about 30,000 | 31,469 (28,142 at 1 lane, 35,609 at 3) | `runs/synth_first.rst` |
| Logic cells | at most 60,000 | 27,428 | S15 |
| Clock gates | enables of 4 bits or more | 548 gates over 2,951 of 6,432 flip-flops, test enable on `scan_en` | synthesis of S15 |
| Setup, every mode, slow corner | 0 | +0.606 ns (func, mbist) | S15 |
| Hold, every mode, fast corner | 0 | +0.151 ns | S15 |
| Recovery, removal, clock gating | 0 | met | S15 |
| Slew, capacitance, fanout | no violation | none (28 of 28 items) | S15 |
| Port budgets against the pin | TDM inputs 200 ns from the rising edge of `tdm_bclk`, `tdm_tx` 220 ns before its falling edge (where the far end samples); ring 45/50 ns, scan 18 ns, `scan_en` 10 to 18 ns | met: sdc 31 of 31; `tdm_tx` setup +16.663 ns at the slow corner against the falling edge | S15; `make port-paths` (P4) |
| Static IR drop at the workload's power | 1.6% | 0.16% (1.88 mV) on `VDD` at 26.04 mW | S15 |
| Starting utilization | 56% at RTL freeze, which sized the outline | 53.10% on that outline | S15, `make check-physical` |
| Die | at most 6,915,818 um2 (3367 x 2054 um) | 3367 x 2054 um | S15 |
| Decap cells | at least 5% of the row area | 5.50% | S15, `make check-physical` |
| Spare-cell groups | about 2% of instances, within 200 um | 60 groups, 960 cells, 2.33%; farthest point 179 um from a group | S15, `make check-physical` |
| Cells without a load | none | none | S15, `make check-physical` |
| DRC on the filled, seal-ringed GDS | no violation | none (main and density rules, and rule TM2.bR in `decks/topmetal2.drc`; release 2.3 had 2 TM2.bR markers) | S15 |
| LVS | no violation | none | S15 |
| Antennas | no violation | none | S15 |
| Signal wire on TopMetal1 and TopMetal2 | 0 um | 0 um | S15 |
| Scan chains | 7, within 5% | 7 chains of 918 to 919, rising-edge heads and tails, ordered by the clock tree, shifted end to end on the final netlist | S15, `make check-scan` |
| Outputs after reset | no unknown control output | none on the final netlist | S15, `make check-reset-netlist` |
| MBIST | all 14 macros, simulated on the final netlist | about 72,000 cycles, no fail, 5,120 BIST writes and reads in each macro, with the slow-corner SDF of the sign-off extraction; a planted read-data fault reported for its macro alone | N12 on S15's build |
| Coverage | 90% of lines and branches | 99.6% and 99.4% (99.5% and 99.2% by the main bench alone) | S15 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (main bench and its extra bench); 22 of 30 by the main bench alone | S15 |
| Faults of change C4 | each caught by the main bench | 3 of 3 caught | S15 |
| **Clock tree of releases 2.1 and 2.2** | | | |
| Setup, func and mbist, slow corner, after the ECO | at least +0.40 ns | +0.607 ns (flow's timer) | S15's layout |
| Spread of `clk` at its registers, func, slow corner | at most 1.0 ns | 0.860 ns (release 2.3: 0.827 ns, 2.2: 0.663 ns, 2.1: 0.960 ns) | `make clock-report` (R4) on S15's build |
| Spread over every domain, shift, slow corner | at most 1.0 ns (design review finding R4) | 0.860 ns (release 2.3: 0.827 ns, 2.2: 0.663 ns, 2.1: 1.001 ns) | `make clock-report` (R4) on S15's build |
| Gates reaching a register over 300 um | none, or each named with its cause | 1, `u_core.u_mem_s5.u_read_clock_gate.u_cell_copy3` at 306 um, cause not analysed: missed (release 2.3: none, largest 248 um; 2.1: 37, up to 1,993 um) | `make clock-breakdown` (R4) on S15's build |
| Hold cells in the final layout | at most 980 | 1,166, 41 of them on scan links: missed (release 2.3: 1,382 and 26; 2.2: 543 and 26; 2.1: 1,965 and 1,204) | `make hold-report` (K4) on S15's build |
| Hold, every mode, fast corner | at least +0.10 ns | +0.151 ns | S15 |
| Global-route overflow | recorded against release 2.1's 2,667 tracks | 2,594 tracks (release 2.3: 2,774, 2.2: 2,788) | S15's layout |
| Detailed route against global route, before the ECO | within 0.15 ns on the worst endpoints | worst setup +0.505 to +0.607 ns; 1 of the 20 worst setup endpoints moved by over 0.15 ns (0.223 ns), missed | `make route-loss` (R4) on S15's build |
| CI | within 20 minutes | 591 s (CI-7, met; 1,167 s in CI-6 and 1,210 s in CI-5 on the earlier machine) | CI runs CI-7, CI-6 and CI-5 |

## State

RTL freeze is declared in `doc/spec.rst` section 9.1. Five changes followed it, each with its reason in section 9.2:
the Gray map of the trellis subsets (C1), the registered response of the register bank (C2), a reset stage for each
datapath unit (C3), the hold of the residual taps (C4, release 1.2 as a metal-only ECO, in the sources from release
2.0 on) and register clock gates made by synthesis (C5, release 2.0). Releases 2.1 and 2.2 change the layout alone:
the RTL, the synthesized netlist, the outline, the pads and row plan 1.1 are release 2.0's. Release 2.2's record,
`runs/clock_2_2.rst`, holds the breakdown of release 2.1's hold cells, the plan, five layout attempts and the figures
before and after. The plan was reviewed before the release layout (`doc/design_review.rst`, section 10), and the
review's five findings were fixed or stand below. Release 2.3 changes the constraints alone (the edge of `tdm_tx`'s
output delay), and the layout built from them. Release 2.4 changes the core ring's spacing alone, and the layout
built from it.

Closed: the specification, reference model and vectors, the RTL, the testbench (eleven runs of the main bench, and an
extra bench that adds `mbist_fault` and checks at the SRAM pins), constraints of the three modes, synthesis with
clock gates, the layout through the filled, seal-ringed GDS, sign-off of release 2.4 (S15) with its hand-off views (H10)
and the timed runs on its final netlist (N12), and the kit's recommended rule TM2.bR on the chip (no marker in S15;
the 2 markers between the core ring's loops of release 2.3 are gone). Releases 1.0 to 2.3 stay buildable from their
commits.

Open:

- Power at the workload is 26.04 mW, over the 24.5 mW that release 2.1 set (23.99 mW there) and over release 2.3's
  24.89 mW, though within the goal of 33.2 mW. The clock group is 12.310 mW (11.245 in release 2.3, 12.427 in 2.2,
  10.338 in 2.1). The ring lies outside the core, but the placer saw the changed grid and the layout departs from
  release 2.3's from the first global placement on; why the clock group grew was not analysed.
- The release 2.4 layout needs 1,166 hold cells, over the 980 that release 2.2 set (543 there; 1,382 in 2.3): 603 on
  functional paths and 455 at SRAM pins, the two largest classes.
- One read clock gate copy, `u_core.u_mem_s5.u_read_clock_gate.u_cell_copy3`, reaches a register 306 um away, over the
  300 um of release 2.2's target; its cause was not analysed.
- Detailed routing still departs from the global route at single endpoints: 1 of the 20 worst setup endpoints moved by
  over 0.15 ns (0.223 ns), on SRAM read paths.
- The kit's extra deck, which a release run over 10,000 cells leaves out (`extra_rules = false`), was not run on the
  chip, and with it the recommended pad rules Pad.aR, Pad.bR, Pad.dR, Pad.d1R, Pad.gR, Pad.jR and Pad.kR.
- The main deck's recommended rule Pad.fR marks 877 places where a bond pad meets its I/O cell (S15's DRC notes);
  sign-off does not count markers inside the I/O cells, and they were not analysed.
- At the SRAM pins the macros' input hold at the fast corner exceeds the clock lead there plus a register's
  clock-to-output (455 hold cells in releases 2.4 and 2.3, 238 in 2.2).
- In attempt G2 a gate moved to its registers ended 1.7 mm from them after the tree stage's own reach check, by a later
  step of that stage whose cause was not found. The release layouts have none, and only `make clock-breakdown` on the
  final layout would catch a repeat.
- At a release the mutant check counts only the main bench, which catches 22 of 30, below the bar of 26, so
  `signoff run --release` was not made. The extra bench, with probes in the SRAM and clock gate cells, brings the
  count to 27 of 30.
- The starting utilization is 53.10% on the outline that 56% sized at RTL freeze. The physical and floorplan checks
  report the figure and fail above 57%.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs three lanes side by side: sign-off on the sources in two runs (`lock`, `design` and `bench` on one core,
`coverage` and `mutants` on 13, so that their four testbench compiles start together), and on one CPU the model's unit
tests, the TopMetal2 deck's test on small layouts (`make deck-test`), synthesis, the layout through global placement, the floorplan and scan target check, the scan shift and
reset-output simulations, equivalence of the placed netlist with the RTL and early sign-off of the placed design. Each
step keeps its log in `build/ci/`, and the script closes with each step's verdict and time and fails if any step
failed. On a clean clone of commit 92d8ecc (release 2.3's records) with an empty `HOME` it passed all ten steps of
that commit in 591 s (CI run CI-7, alone on the machine); the deck's test, the eleventh step from commit 6dba0e4,
takes a few seconds and has not yet been timed inside a whole CI run. On the earlier machine it took 1,167 s on commit 9b07b28 (CI-6) and 1,210 s
on commit 8f3f072 (CI-5, beside layout runs), against 2,110 s when the steps ran one after another (CI-4). CI
runs are named CI-n, apart from the specification's changes C1 to C5.

Other targets: `make synth`, `make place`, `make layout` (to the filled, seal-ringed GDS), `make handoff` (GDS, LEF,
Liberty and SPEF at three corners, netlists, SDC of each mode, scan chains and checksums in `build/handoff/`,
see `doc/integration.rst`), `make doc-pads`, `make doc-images`, `make bench`, `make bench-run TEST=workload`,
`make checks`, `make model-test`, `make equiv`, `make checks-final` (timed MBIST runs, scan shift and reset outputs on
the final netlist), `make clock-report` (insertion delay and spread at the registers of `clk`, free and behind clock
gates, in every mode and corner, with the spread held to 1.0 ns at the slow corner in func and shift),
`make clock-breakdown` (arrivals of `clk` by group, region and depth, and the gates' reach), `make hold-report` (each
hold cell's worst path in every mode and corner, by class), `make deck-test` (the TopMetal2 deck on layouts that break rule TM2.bR and on some that keep it), `make port-paths` (arrival, required time and slack of the
`tdm_tx` paths in func and mbist at every corner, failing on a negative slack), `make route-loss` (the
worst endpoints of the routed layout timed again on its global route) and `make signoff` (the whole sign-off of
release 2.4: synthesis, layout and GDS as
their inputs require, the sign-off command with `--record`, and the own checks of the final netlist and layout).
`scripts/power_breakdown.py POWER_DIR NETLIST` sums sign-off's power of each instance by unit. `build/` may be a link to a
cache folder.

## Tools

The flow needs the installed sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named
in `tools/README.rst` (which says which tool runs each step), OpenROAD for the pictures and the physical checks,
KLayout, Yosys, Verilator, ImageMagick for the document pictures, and Python 3. The IHP SG13G2 kit is read from
`$PDK_ROOT` and the platform files from `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `pcmrx_chip` |
| `tb/` | top-level testbench, scan shift and reset-output testbenches |
| `model/` | bit-exact reference model and the vector generator |
| `tests/cases/` | vectors written by the generator |
| `tests/faults/` | faults of change C4 that sign-off plants and the main bench must catch |
| `constraints/` | SDC of the modes func, shift and mbist, and of synthesis |
| `flow/` | layout stages (OpenROAD Tcl) and the GDS scripts |
| `tools/` | make includes and scripts of the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `decks/` | the project's own KLayout deck, rule TM2.bR of TopMetal2, which sign-off runs among its DRC decks |
| `runs/` | run table and run records |
| `doc/` | specification, interface, integration notes and their pad table generator, design review, verification plan, model note, pictures |
