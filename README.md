# PCMRX

PCMRX is the upstream receiver of a 128-call V.92 line card. Four TDM highways bring each call's received mu-law sample
and four more a copy of the downstream codes. For every call the chip cancels echo and the loop's residual response
with an adaptive estimator, undoes the client's modulo precoder, decodes a 16-state trellis and returns the decoded
data as packed bytes in the call's own timeslot. It is built in IHP SG13G2 with the kit's standard cells, fourteen
512x64 SRAMs and 64 pads, and its flat core runs at 120 MHz. The specification is `doc/spec.rst` and the ports,
ring commands and registers are in `doc/interface.rst`.

![Routed layout](doc/images/routed.png)

The picture shows the routed layout of release 1.2 (commit 865b90e, whole sign-off run S8) on the frozen outline of
3367 x 2054 um: the pad ring, the five macro rows of row plan 1.1 with their 75 um routing gaps, H1 facing band M and
row 3's open centre between M1 and M0, and the standard cells in the channels and strips. Release 1.2 is release
1.1's layout with change C4 wired from its spare groups in Metal1 to Metal5; release 1.1's picture is
`doc/images/release_1.1/routed.png`, and the patch's region is `doc/images/eco_1_2_region.png`.

## Which layout `make signoff` builds

`make signoff` builds and signs off release 1.2: it rebuilds release 1.1's final layout from `rtl/` and the flow,
checks its DEF against the SHA-256 of the one that run S6 signed off, applies the gate-level patch
`eco/c4_gates.patch`, and runs the sign-off command with `signoff/pcmrx_eco.toml` on the patched layout. That
configuration judges the RTL, bench and model of a copy of the project with `eco/c4_rtl.diff` and `eco/c4_test.diff`
applied (`build/eco/src`), and its `[frozen]` table compares the layout with release 1.1's. `make signoff-base` signs
off release 1.1 with `signoff/pcmrx.toml`. `rtl/`, `tb/`, `model/` and `tests/` hold release 1.1; the change lives in
`eco/` alone.

## Targets and results

Release 1.2 is signed off. Whole sign-off run S8, `make signoff` on a clean checkout of commit 865b90e
(`doc/release_1.2.rst`, `runs/eco_1_2.rst`), ended with `SIGNOFF PASS` with 30 checks passed, `frozen`, `equiv`,
`rtl` and the goals of a metal-only change among them, and the own checks of the final netlist and layout (scan shift
through every chain, the four-state reset outputs, utilization, decaps, spares and cells without a load) passed. The
figures below come from that run and commit unless the table names another run. Release 1.1 (`doc/release_1.1.rst`,
commit deab49a, run S6) and release 1.0 (`doc/release_1.0.rst`, commit 1f46faf) stay buildable from their commits.
The table gives each target of the specification with its measured figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slot cycles of the busiest unit (workload) | at most 117 | 80 (BMU) | S8, bench `test=workload` |
| Calls decoded against the model (workload) | 128 | 128 | S8, bench `test=workload` |
| Logic cells at first synthesis (`LANES` = 2) | about 30,000 | 31,469 (28,142 at 1 lane, 35,609 at 3) | `runs/synth_first.rst` |
| Logic cells | at most 60,000 | 32,032 (release 1.1: 32,001) | S8 |
| Setup, every mode, slow corner | 0 | +0.519 ns | S8 |
| Hold, every mode, fast corner | 0 | +0.154 ns | S8 |
| Paths through the patch | met | setup +2.167 ns, hold +0.159 ns | S8's layout, `eco/gate_paths.tcl` |
| Recovery and removal | 0 | met | S8 |
| Slew, capacitance, fanout | no violation | none (28 of 28 items) | S8 |
| Port budgets against the pin | TDM 200/220 ns, ring 45/50 ns, scan 18 ns | met (sdc 31 of 31) | S8 |
| Static IR drop at the workload's power | 1.6% | 0.22% (2.65 mV) at 39.07 mW | S8 |
| Starting utilization | 56% | 56.07% of 1,015,154 um2 of rows (352 rows) | S8, `make check-physical` |
| Die | at most 6,915,818 um2 (3367 x 2054 um) | 3367 x 2054 um | S8 |
| Metal-only change against release 1.1 | no cell added, removed, resized or moved; top metals, pins and outline kept | 0, 0, 0, 0; frozen 8 of 8; 90 nets rerouted | S8 |
| Decap cells | at least 5% of the row area | 5.5% | S8, `make check-physical` |
| Spare-cell groups | about 2% of instances, within 200 um | 60 groups, 2.03%; 19 of 720 cells used by release 1.2, farthest point 182 um from an unused cell | S8, `make check-physical` |
| Cells without a load | none | none | S8, `make check-physical` |
| DRC on the filled, seal-ringed GDS | no violation | none (main and density rules) | S8 |
| LVS | no violation | none | S8 |
| Antennas | no violation | none | S8 |
| Signal wire on TopMetal1 and TopMetal2 | 0 um | 0 um | S8 |
| Global route | no overflow before detailed routing | 1,922 tracks over the adjusted capacity on release 1.1's layout, missed (release 1.0: 33,353, or 7,746 at release 1.1's adjustments) | layout run P9a (`runs/floorplan_1_1.rst`), the layout of S6 and the start of S8 |
| Detailed routing against global routes | within about 0.1 ns of the global route's setup | +0.540 ns against +0.537 ns (release 1.0: -0.674 against -0.109 ns) | P9a, the layout of S6 |
| Scan chains | 7, within 5% | 7 chains of 918 to 919, rising-edge heads and tails, shifted end to end on the final netlist; the 2 registers of release 1.2 are spare flip-flops outside the chains | S8, `make check-scan` |
| Outputs after reset | no unknown control output | none on the final netlist | S8, `make check-reset-netlist` |
| MBIST | all 14 macros, simulated on the final netlist | 71,373 cycles, no fail, 5,120 BIST writes and reads in each macro, with the slow-corner SDF of the sign-off extraction; a planted read-data fault in macro S5 reported for that macro alone | run N6 (`make eco-checks-final`) on S8's final netlist |
| Coverage | 90% of lines and branches | 99.6% and 99.4% (99.5% and 99.2% by the main bench alone, as in release 1.1) | S8; run C1 (`runs/eco_1_2.rst`) |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (main bench and its extra bench); 22 of 30 by the main bench alone | S8 |

## State

RTL freeze is declared in `doc/spec.rst` section 9.1. Four changes followed it, each with its reason in section 9.2:
the Gray map of the trellis subsets (C1, from the review of the changes since the plan), the registered response of
the register bank (C2), a reset stage for each datapath unit (C3), both from sign-off timing reports, and the hold of
the residual taps (C4, release 1.2). Release 1.1 changed the floorplan and the flow alone, not the RTL. Release 1.2
makes C4 as a metal-only ECO on release 1.1's layout, reviewed before the layout work (`doc/design_review.rst`,
section 7).

Closed: the specification, reference model and vectors, the RTL, the testbench (eleven runs of the main bench, and an
extra bench that adds `mbist_fault` and checks at the SRAM pins), constraints of the three modes, synthesis, the
layout through the filled, seal-ringed GDS, sign-off of release 1.1 (S6) and of release 1.2 (S8) with its hand-off
views (H5). The flow's timing agrees with sign-off's within 8 ps in every mode and corner
(`runs/timing_correlation.rst`), and the flow's final report on release 1.2 within 1 ps (`runs/eco_1_2.rst`).

Open:

- The global route of release 1.1's layout, which release 1.2 keeps, overflows its adjusted capacity before detailed
  routing by 1,922 tracks in channel V's east column, in row 4's first gap and in band M's west column
  (`runs/floorplan_1_1.rst`, section 5). Twelve layout runs tried whole spare strips kept free of logic, blocked gap
  mouths and other channel heights, and none removed it. Detailed routing ends clean and loses no slack against the
  global route.
- At a release the mutant check counts only the main bench, which catches 22 of 30 in releases 1.1 and 1.2, below
  the bar of 26, so `signoff run --release` was not made. None of its survivors over all modules changes a port of the
  chip (one is unreachable); the extra bench, with probes in the SRAM and clock gate cells, brings the count to 27 of
  30.
- Sign-off's mutant draw put no mutant into the logic of change C4. The residual-hold checks were seen to fail on
  twelve bad copies of the RTL and the case (`doc/verification.rst`, section 2.1), made once and not kept in the
  repository.
- The two registers of release 1.2 are spare flip-flops without a scan input, so scan patterns neither load nor
  observe them (`doc/integration.rst`, section 6).
- The main bench's eleven runs took 38.0 s in S6 and 50.0 s in S5, against the 40 s that sign-off asks for; the
  figure follows the load of the machine. In S7 and S8 the bench check gave no note of its time, and sign-off's
  figure of the RTL simulation time was 17.3 s in S7 and 17.4 s in S8, on a machine without other load. Six runs must sit through 24 idle frames after a
  clear, so staying under 40 s at any load would mean moving checks between runs, which was not done.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the model's unit tests, sign-off on the sources (`lock`, `design`, `bench`, `coverage`, `mutants`), synthesis, the layout
through global placement, the floorplan and scan target check, the scan shift and reset-output simulations,
equivalence of the placed netlist with the RTL and early sign-off of the placed design, then, on the copy with the
change of `eco/`, the model's unit tests, synthesis, placement and sign-off on the sources, and closes with a count of
passed and failed steps. On a clean clone of commit 434bdbb it passed all thirteen steps in 31 minutes on 15 cores,
30 of them in the two sign-off runs on the sources, with a whole sign-off run beside it.

Other targets: `make synth`, `make place`, `make layout` (to the filled, seal-ringed GDS), `make handoff` (GDS, LEF,
Liberty and SPEF at three corners, netlists, SDC of each mode, scan chains and checksums in `build/handoff/`,
see `doc/integration.rst`), `make doc-pads`, `make bench`, `make bench-run TEST=workload`, `make checks`,
`make model-test`, `make equiv`, `make checks-final` (timed MBIST runs, scan shift and reset outputs on the final
netlist), `make signoff` (release 1.2's whole sign-off: synthesis, the layouts and GDS as their inputs require, the
sign-off command with `--record`, and the own checks of the final netlist and layout; 30 minutes in run S8),
`make signoff-base` (the same for release 1.1). Release 1.2 has `make eco-synth`, `make eco-place` (the changed RTL
through placement, ready for an all-layer layout), `make eco-layout`, `make eco-equiv`, `make eco-checks-final`,
`make eco-handoff` (views in `build/eco/handoff/`), `make eco-model-test` and `make doc-images-eco`. `build/` may be a link to
a cache folder.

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
| `constraints/` | SDC of the modes func, shift and mbist |
| `flow/` | layout stages (OpenROAD Tcl) and the GDS scripts |
| `tools/` | make includes and scripts of the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and the CI script |
| `eco/` | release 1.2: the RTL and test diffs of change C4, the gate-level patch, its stage and path and picture scripts |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and run records |
| `doc/` | specification, interface, integration notes and their pad table generator, design review, verification plan, model note, pictures |
