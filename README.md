# PCMRX

PCMRX is the upstream receiver of a 128-call V.92 line card. Four TDM highways bring each call's received mu-law sample
and four more a copy of the downstream codes. For every call the chip cancels echo and the loop's residual response
with an adaptive estimator, undoes the client's modulo precoder, decodes a 16-state trellis and returns the decoded
data as packed bytes in the call's own timeslot. It is built in IHP SG13G2 with the kit's standard cells, fourteen
512x64 SRAMs and 64 pads, and its flat core runs at 120 MHz. The specification is `doc/spec.rst` and the ports,
ring commands and registers are in `doc/interface.rst`.

![Routed layout](doc/images/routed.png)

The picture shows the routed layout of release 2.2 (commit a13c9fd, whole sign-off run S13) on the frozen outline of
3367 x 2054 um: the pad ring, the five macro rows of row plan 1.1 with their 75 um routing gaps, H1 facing band M and
row 3's open centre between M1 and M0, and the standard cells in the channels and strips. Release 2.2 is release 2.1
with register clock gates copied for far register groups and the scan chains ordered by the built clock tree
(specification sections 6.4 and 7.1, `runs/clock_2_2.rst`). `doc/images/clock_tree.png` shows the clock nets of
release 2.2 over the floorplan, drawn by `scripts/clock_tree_image.tcl`. Release 2.1's pictures are in
`doc/images/release_2.1/`, 2.0's, 1.2's and 1.1's in their own folders.

## Which layout `make signoff` builds

`make signoff` builds and signs off release 2.2: synthesis with clock gates, the layout through the filled,
seal-ringed GDS, the sign-off command with `signoff/pcmrx.toml` and `--record`, and the own checks of the final
netlist and layout. Release 2.1 builds from commit d74d9fc, release 2.0 from f67f188, release 1.2 (the metal-only ECO, its `eco/` folder and
`signoff/pcmrx_eco.toml`) from 865b90e, release 1.1 from deab49a and release 1.0 from 1f46faf.

## Targets and results

Release 2.2 is signed off. Whole sign-off run S13, `make signoff` on a clean checkout of commit a13c9fd
(`doc/release_2.2.rst`, `runs/clock_2_2.rst`), ended with `SIGNOFF PASS` with 30 checks passed, and its own checks
passed. The figures below come from that run and commit unless the table names another run or script. Commit 73810f8
after it changes only the bench's read gate probe (run N10). The table gives each target of the specification with its
measured figure and the run that gave it, and, below the line, the targets of releases 2.1 and 2.2.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Power at the workload (typical corner, 120 MHz) | at most 33.2 mW (release 2.0 goal), and 24.5 mW from release 2.1 | 26.21 mW: goal met, 24.5 mW missed (release 2.1: 23.99 mW) | S13 |
| Slot cycles of the busiest unit (workload) | at most 117 | 80 (BMU) | S13, bench `test=workload` |
| Calls decoded against the model (workload) | 128 | 128 | S13, bench `test=workload` |
| Logic cells at first synthesis (`LANES` = 2) | about 30,000 | 31,469 (28,142 at 1 lane, 35,609 at 3) | `runs/synth_first.rst` |
| Logic cells | at most 60,000 | 27,428 | S13 |
| Clock gates | enables of 4 bits or more | 548 gates over 2,951 of 6,432 flip-flops, test enable on `scan_en`; 82 copies in the layout | synthesis of S13; `make clock-breakdown` |
| Setup, every mode, slow corner | 0 | +0.502 ns (func, mbist) | S13 |
| Hold, every mode, fast corner | 0 | +0.155 ns | S13 |
| Recovery, removal, clock gating | 0 | met | S13 |
| Slew, capacitance, fanout | no violation | none (28 of 28 items) | S13 |
| Port budgets against the pin | TDM 200/220 ns, ring 45/50 ns, scan 18 ns, `scan_en` 10 to 18 ns | met (sdc 31 of 31) | S13 |
| Static IR drop at the workload's power | 1.6% | 0.15% (1.79 mV) on `VDD` at 26.21 mW | S13 |
| Starting utilization | 56% at RTL freeze, which sized the outline | 53.10% on that outline | S13, `make check-physical` |
| Die | at most 6,915,818 um2 (3367 x 2054 um) | 3367 x 2054 um | S13 |
| Decap cells | at least 5% of the row area | 5.50% | S13, `make check-physical` |
| Spare-cell groups | about 2% of instances, within 200 um | 60 groups, 960 cells, 2.32%; farthest point 179 um from a group | S13, `make check-physical` |
| Cells without a load | none | none | S13, `make check-physical` |
| DRC on the filled, seal-ringed GDS | no violation | none (main and density rules) | S13 |
| LVS | no violation | none | S13 |
| Antennas | no violation | none | S13 |
| Signal wire on TopMetal1 and TopMetal2 | 0 um | 0 um | S13 |
| Scan chains | 7, within 5% | 7 chains of 918 to 919, rising-edge heads and tails, ordered by the clock tree, shifted end to end on the final netlist | S13, `make check-scan` |
| Outputs after reset | no unknown control output | none on the final netlist | S13, `make check-reset-netlist` |
| MBIST | all 14 macros, simulated on the final netlist | about 72,000 cycles, no fail, 5,120 BIST writes and reads in each macro, with the slow-corner SDF of the sign-off extraction (N9); a planted read-data fault reported for its macro alone (N10) | N9, N10 on S13's build |
| Coverage | 90% of lines and branches | 99.6% and 99.4% (99.5% and 99.2% by the main bench alone) | S13 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (main bench and its extra bench); 22 of 30 by the main bench alone | S13 |
| Faults of change C4 | each caught by the main bench | 3 of 3 caught | S13 |
| **Clock tree of releases 2.1 and 2.2** | | | |
| Setup, func and mbist, slow corner, after the ECO | at least +0.40 ns | +0.503 ns (flow's timer) | S13's layout |
| Spread of `clk` at its registers, func, slow corner | at most 1.0 ns | 0.663 ns (release 2.1: 0.960 ns) | `make clock-report` on G3's build (final DEF as S13) |
| Spread over every domain, shift, slow corner | at most 1.0 ns (design review finding R4) | 0.663 ns (release 2.1: 1.001 ns) | `make clock-report` on G3's build |
| Gates reaching a register over 300 um | none, or each named with its cause | none, largest 255 um (release 2.1: 37, up to 1,993 um) | `make clock-breakdown` on G3's build |
| Hold cells in the final layout | at most 980 | 543, 26 of them on scan links (release 2.1: 1,965 and 1,204) | `make hold-report` (K2) on G3's build |
| Hold, every mode, fast corner | at least +0.10 ns | +0.155 ns | S13 |
| Global-route overflow | recorded against release 2.1's 2,667 tracks | 2,788 tracks | S13's layout |
| Detailed route against global route, before the ECO | within 0.15 ns on the worst endpoints | worst setup +0.334 to +0.503 ns; 2 of the 20 worst setup endpoints moved by over 0.15 ns (largest 0.191 ns), missed | `make route-loss` on G3's build |
| CI | within 20 minutes | 1,167 s (CI-6, met); 1,210 s in CI-5, 10 s over | CI runs CI-6 and CI-5 |

## State

RTL freeze is declared in `doc/spec.rst` section 9.1. Five changes followed it, each with its reason in section 9.2:
the Gray map of the trellis subsets (C1), the registered response of the register bank (C2), a reset stage for each
datapath unit (C3), the hold of the residual taps (C4, release 1.2 as a metal-only ECO, in the sources from release
2.0 on) and register clock gates made by synthesis (C5, release 2.0). Releases 2.1 and 2.2 change the layout alone:
the RTL, the synthesized netlist, the outline, the pads and row plan 1.1 are release 2.0's. Release 2.2's record,
`runs/clock_2_2.rst`, holds the breakdown of release 2.1's hold cells, the plan, five layout attempts and the figures
before and after. The plan was reviewed before the release layout (`doc/design_review.rst`, section 10), and the
review's five findings were fixed or stand below.

Closed: the specification, reference model and vectors, the RTL, the testbench (eleven runs of the main bench, and an
extra bench that adds `mbist_fault` and checks at the SRAM pins), constraints of the three modes, synthesis with
clock gates, the layout through the filled, seal-ringed GDS, sign-off of release 2.2 (S13) with its hand-off views (H8)
and the timed runs on its final netlist (N9, N10). Releases 1.0 to 2.1 stay buildable from their commits.

Open:

- Power at the workload is 26.21 mW, over the 24.5 mW that release 2.1 set (23.99 mW there), though within the goal
  of 33.2 mW. The clock group rose by 2.09 mW: the tree builder now drives the free flip-flops from leaves of sizes 8
  and 16 where release 2.1 had size 2 (`runs/clock_2_2.rst`, part 4). Attempts G1 and G2 measured 26.41 and 26.27 mW.
  Attempt G5, with the tree builder held to buffers, took smaller leaves and measured 25.18 mW, the best figure, still
  over 24.5 mW; it was measured after the release run and is not the release layout.
- CI sits at the edge of its 20 minutes: 1,167 s in CI run CI-6 and 1,210 s in CI-5, at the load of other runs beside
  it. The coverage and mutant run sets it, with four testbench compiles of 12 to 15.5 minutes each on one core.
- Detailed routing still departs from the global route at single endpoints, less than in release 2.1: 2 of the 20
  worst setup endpoints moved by over 0.15 ns, the largest by 0.191 ns, on SRAM read paths whose clocks the estimate
  puts 0.25 to 0.44 ns late.
- The SRAM pins are the largest class of hold cells (238): the macros' input hold at the fast corner exceeds the
  clock lead there plus a register's clock-to-output.
- In attempt G2 a gate moved to its registers ended 1.7 mm from them after the tree stage's own reach check, by a later
  step of that stage whose cause was not found. The release layout has none, and only `make clock-breakdown` on the
  final layout would catch a repeat.
- At a release the mutant check counts only the main bench, which catches 22 of 30, below the bar of 26, so
  `signoff run --release` was not made. The extra bench, with probes in the SRAM and clock gate cells, brings the
  count to 27 of 30.
- The main bench's eleven runs took 46 s in S13, against the 40 s that sign-off asks for; the figure follows the
  load of the machine. The bench is locked and stays as it is.
- The starting utilization is 53.10% on the outline that 56% sized at RTL freeze. The physical and floorplan checks
  report the figure and fail above 57%.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs three lanes side by side: sign-off on the sources in two runs (`lock`, `design` and `bench` on one core,
`coverage` and `mutants` on 13, so that their four testbench compiles start together), and on one CPU the model's unit
tests, synthesis, the layout through global placement, the floorplan and scan target check, the scan shift and
reset-output simulations, equivalence of the placed netlist with the RTL and early sign-off of the placed design. Each
step keeps its log in `build/ci/`, and the script closes with each step's verdict and time and fails if any step
failed. On a clean clone of commit 9b07b28 (release 2.2's records) with an empty `HOME` it passed all ten steps in
1,167 s (CI run CI-6), and on commit 8f3f072 in 1,210 s (CI run CI-5, at a load average of 7 to 18 beside layout
runs), against 2,110 s when the steps ran one after another (CI run CI-4). CI
runs are named CI-n, apart from the specification's changes C1 to C5.

Other targets: `make synth`, `make place`, `make layout` (to the filled, seal-ringed GDS), `make handoff` (GDS, LEF,
Liberty and SPEF at three corners, netlists, SDC of each mode, scan chains and checksums in `build/handoff/`,
see `doc/integration.rst`), `make doc-pads`, `make doc-images`, `make bench`, `make bench-run TEST=workload`,
`make checks`, `make model-test`, `make equiv`, `make checks-final` (timed MBIST runs, scan shift and reset outputs on
the final netlist), `make clock-report` (insertion delay and spread at the registers of `clk`, free and behind clock
gates, in every mode and corner, with the spread held to 1.0 ns at the slow corner in func and shift),
`make clock-breakdown` (arrivals of `clk` by group, region and depth, and the gates' reach), `make hold-report` (each
hold cell's worst path in every mode and corner, by class), `make route-loss` (the
worst endpoints of the routed layout timed again on its global route) and `make signoff` (the whole sign-off of
release 2.2: synthesis, layout and GDS as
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
| `runs/` | run table and run records |
| `doc/` | specification, interface, integration notes and their pad table generator, design review, verification plan, model note, pictures |
