# PCMRX

PCMRX is the upstream receiver of a 128-call V.92 line card. Four TDM highways bring each call's received mu-law sample
and four more a copy of the downstream codes. For every call the chip cancels echo and the loop's residual response
with an adaptive estimator, undoes the client's modulo precoder, decodes a 16-state trellis and returns the decoded
data as packed bytes in the call's own timeslot. It is built in IHP SG13G2 with the kit's standard cells, fourteen
512x64 SRAMs and 64 pads, and its flat core runs at 120 MHz. The specification is `doc/spec.rst` and the ports,
ring commands and registers are in `doc/interface.rst`.

![Routed layout](doc/images/routed.png)

The picture shows the routed layout of release 2.0 (commit f67f188, whole sign-off run S11) on the frozen outline of
3367 x 2054 um: the pad ring, the five macro rows of row plan 1.1 with their 75 um routing gaps, H1 facing band M and
row 3's open centre between M1 and M0, and the standard cells in the channels and strips. Release 2.0 is an all-layer
layout of the RTL with changes C4 (the residual hold, which release 1.2 made as a metal-only ECO) and C5 (register
clock gates, specification section 10). Release 1.2's picture is `doc/images/release_1.2/routed.png` and release
1.1's `doc/images/release_1.1/routed.png`.

## Which layout `make signoff` builds

`make signoff` builds and signs off release 2.0: synthesis with clock gates, the layout through the filled,
seal-ringed GDS, the sign-off command with `signoff/pcmrx.toml` and `--record`, and the own checks of the final
netlist and layout. Release 1.2 (the metal-only ECO, its `eco/` folder and `signoff/pcmrx_eco.toml`) builds from
commit 865b90e, release 1.1 from deab49a and release 1.0 from 1f46faf.

## Targets and results

Release 2.0 is signed off. Whole sign-off run S11, `make signoff` on a clean checkout of commit f67f188
(`doc/release_2.0.rst`, `runs/power_2_0.rst`), ended with `SIGNOFF PASS` with 30 checks passed, the goal of 33.2 mW
and the three faults of change C4 among them, and the figures below come from that run and commit unless the table
names another run.
The table gives each target of the specification with its measured figure and the run that gave it. Release 2.0's
layout was built three times, by runs S9, S10 and S11, with the same final DEF (SHA-256 `d49874bd...`); S11 differs
from S9 only in the GDS's Metal2 fill.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Power at the workload (typical corner, 120 MHz) | at most 33.2 mW (release 1.2: 39.07 mW) | 23.80 mW, 39% below release 1.2 | S11 |
| Slot cycles of the busiest unit (workload) | at most 117 | 80 (BMU) | S11, bench `test=workload` |
| Calls decoded against the model (workload) | 128 | 128 | S11, bench `test=workload` |
| Logic cells at first synthesis (`LANES` = 2) | about 30,000 | 31,469 (28,142 at 1 lane, 35,609 at 3) | `runs/synth_first.rst` |
| Logic cells | at most 60,000 | 27,428 (release 1.2: 32,032) | S11 |
| Clock gates | enables of 4 bits or more | 548 gates over 2,951 of 6,432 flip-flops, test enable on `scan_en` | synthesis of S11 |
| Setup, every mode, slow corner | 0 | +0.027 ns (release 1.2: +0.519 ns) | S11 |
| Hold, every mode, fast corner | 0 | +0.149 ns | S11 |
| Recovery, removal, clock gating | 0 | met | S11 |
| Slew, capacitance, fanout | no violation | none (28 of 28 items) | S11 |
| Port budgets against the pin | TDM 200/220 ns, ring 45/50 ns, scan 18 ns, `scan_en` 10 to 18 ns | met (sdc 31 of 31) | S11 |
| Static IR drop at the workload's power | 1.6% | 0.14% (1.71 mV) on `VDD`, 0.10% on `VSS`, at 23.80 mW | S11 |
| Starting utilization | 56% at RTL freeze, which sized the outline | 53.10% on that outline (release 1.2: 56.07%); the clock gates replace enable multiplexers | S11, `make check-physical` |
| Die | at most 6,915,818 um2 (3367 x 2054 um) | 3367 x 2054 um | S11 |
| Decap cells | at least 5% of the row area | 5.50% | S11, `make check-physical` |
| Spare-cell groups | about 2% of instances, within 200 um | 60 groups, 960 cells, 2.14%; farthest point 178 um from a group | S11, `make check-physical` |
| Cells without a load | none | none | S11, `make check-physical` |
| DRC on the filled, seal-ringed GDS | no violation | none (main and density rules) | S11 (S9: one Metal2 density window at 24.75%) |
| LVS | no violation | none | S11 |
| Antennas | no violation | none | S11 |
| Signal wire on TopMetal1 and TopMetal2 | 0 um | 0 um | S11 |
| Global route | no overflow before detailed routing | 3,062 tracks over the adjusted capacity, missed (release 1.1: 1,922) | S10's and S11's layout (`runs/power_2_0.rst`, section 3) |
| Detailed routing against global routes | within about 0.1 ns of the global route's setup | -0.309 ns against +0.481 ns before the ECO's repair, missed; +0.027 ns on the flow's timer after it | S10's layout |
| Scan chains | 7, within 5% | 7 chains of 918 to 919, rising-edge heads and tails, shifted end to end on the final netlist; C4's two registers in the chains | S11, `make check-scan` |
| Outputs after reset | no unknown control output | none on the final netlist | S11, `make check-reset-netlist` |
| MBIST | all 14 macros, simulated on the final netlist | 71,373 cycles, no fail, 5,120 BIST writes and reads in each macro, with the slow-corner SDF of the sign-off extraction; a planted read-data fault reported for its macro alone | N7 (`make checks-final` on S9's build, whose final DEF S11 shares) |
| Coverage | 90% of lines and branches | 99.6% and 99.4% (99.5% and 99.2% by the main bench alone) | S11 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (main bench and its extra bench); 22 of 30 by the main bench alone | S11 |
| Faults of change C4 | each caught by the main bench | 3 of 3 caught (`bits6` and `limits` runs fail) | S11 |

## State

RTL freeze is declared in `doc/spec.rst` section 9.1. Five changes followed it, each with its reason in section 9.2:
the Gray map of the trellis subsets (C1), the registered response of the register bank (C2), a reset stage for each
datapath unit (C3), the hold of the residual taps (C4, release 1.2 as a metal-only ECO, in the sources from release
2.0 on) and register clock gates made by synthesis (C5, release 2.0). Release 2.0 is an all-layer layout on release
1.1's outline, pads and row plan. Its power work is recorded in `runs/power_2_0.rst`: release 1.2's 39.07 mW broken
down by unit, the plan, the one attempt it took and the figures before and after. Change C5 was reviewed after its
first layout and before the release layout (`doc/design_review.rst`, section 8), and the review's three findings
were fixed.

Closed: the specification, reference model and vectors, the RTL, the testbench (eleven runs of the main bench, and an
extra bench that adds `mbist_fault` and checks at the SRAM pins), constraints of the three modes, synthesis with
clock gates, the layout through the filled, seal-ringed GDS, sign-off of release 2.0 (S11) with its hand-off views (H6) and
the timed runs on its final netlist (N7). Releases 1.0 to 1.2 stay buildable from their commits.

Open:

- The global route of release 2.0's layout overflows its adjusted capacity by 3,062 tracks before detailed routing,
  more than release 1.1's 1,922, and detailed routing lost 0.79 ns of setup against the global route, which the
  flow's ECO rounds recovered (+0.027 ns on the flow's timer). Neither was diagnosed for this release
  (`runs/power_2_0.rst`, section 3).
- At a release the mutant check counts only the main bench, which catches 22 of 30, below the bar of 26, so
  `signoff run --release` was not made. The extra bench, with probes in the SRAM and clock gate cells, brings the
  count to 27 of 30.
- The main bench's eleven runs took 55 s in S9 at a load of about 20 and 42 s in S11, against the 40 s that sign-off asks for; the
  figure follows the load of the machine (17.4 s of RTL simulation in S8 without other load). Six runs must sit
  through 24 idle frames after a clear, so staying under 40 s at any load would mean moving checks between runs,
  which was not done.
- The starting utilization is 53.10% on the outline that 56% sized at RTL freeze. The physical and floorplan checks
  report the figure and fail above 57%.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the model's unit tests, sign-off on the sources (`lock`, `design`, `bench`, `coverage`, `mutants`),
synthesis, the layout through global placement, the floorplan and scan target check, the scan shift and reset-output
simulations, equivalence of the placed netlist with the RTL and early sign-off of the placed design, and closes with a
count of passed and failed steps. On a clean clone of commit f67f188 with an empty `HOME` it passed all nine steps in 43 minutes (run C3), beside a whole sign-off run.

Other targets: `make synth`, `make place`, `make layout` (to the filled, seal-ringed GDS), `make handoff` (GDS, LEF,
Liberty and SPEF at three corners, netlists, SDC of each mode, scan chains and checksums in `build/handoff/`,
see `doc/integration.rst`), `make doc-pads`, `make doc-images`, `make bench`, `make bench-run TEST=workload`,
`make checks`, `make model-test`, `make equiv`, `make checks-final` (timed MBIST runs, scan shift and reset outputs on
the final netlist), `make clock-report` (insertion delay and spread at the registers of `clk`, free and behind clock
gates, in every mode and corner) and `make signoff` (the whole sign-off of release 2.0: synthesis, layout and GDS as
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
