# PCMRX

PCMRX is the upstream receiver of a 128-call V.92 line card. Four TDM highways bring each call's received mu-law sample
and four more a copy of the downstream codes. For every call the chip cancels echo and the loop's residual response
with an adaptive estimator, undoes the client's modulo precoder, decodes a 16-state trellis and returns the decoded
data as packed bytes in the call's own timeslot. It is built in IHP SG13G2 with the kit's standard cells, fourteen
512x64 SRAMs and 64 pads, and its flat core runs at 120 MHz. The specification is `doc/spec.rst` and the ports,
ring commands and registers are in `doc/interface.rst`.

![Routed layout](doc/images/routed.png)

The picture shows the routed layout of release 1.1 (commit deab49a, whole sign-off run S6) on the frozen outline of
3367 x 2054 um: the pad ring, the five macro rows of row plan 1.1 with their 75 um routing gaps, H1 facing band M and
row 3's open centre between M1 and M0, and the standard cells in the channels and strips.

## Targets and results

The design is signed off. Whole sign-off run S6, `make signoff` on a clean checkout of commit deab49a
(`runs/signoff_third.rst`), ended with `SIGNOFF PASS` with 29 checks passed, and the own checks of the final
netlist and layout (scan shift through every chain, the four-state reset outputs, utilization, decaps, spares and cells
without a load) passed. The figures below come from that run and commit unless the table names another run. Release
1.1 (`doc/release_1.1.rst`) is commit deab49a with the hand-off views of run H3; release 1.0
(`doc/release_1.0.rst`, commit 1f46faf) stays buildable from its commit. Row plan 1.1 (specification, section 9.3)
replaced release 1.0's plan: the records of its layout runs are in `runs/floorplan_1_1.rst`.
The table gives each target of the specification with its measured figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slot cycles of the busiest unit (workload) | at most 117 | 80 (BMU) | S6, bench `test=workload` |
| Calls decoded against the model (workload) | 128 | 128 | S6, bench `test=workload` |
| Logic cells at first synthesis (`LANES` = 2) | about 30,000 | 31,469 (28,142 at 1 lane, 35,609 at 3) | `runs/synth_first.rst` |
| Logic cells | at most 60,000 | 32,001 | S6 |
| Setup, every mode, slow corner | 0 | +0.519 ns | S6 |
| Hold, every mode, fast corner | 0 | +0.154 ns | S6 |
| Recovery and removal | 0 | met | S6 |
| Slew, capacitance, fanout | no violation | none (28 of 28 items) | S6 |
| Port budgets against the pin | TDM 200/220 ns, ring 45/50 ns, scan 18 ns | met (sdc 31 of 31) | S6 |
| Static IR drop at the workload's power | 1.6% | 0.22% (2.65 mV) at 39.0 mW | S6 |
| Starting utilization | 56% | 56.07% of 1,015,154 um2 of rows (352 rows) | S6, `make check-physical` |
| Die | at most 6,915,818 um2 (3367 x 2054 um) | 3367 x 2054 um | S6 |
| Decap cells | at least 5% of the row area | 5.5% | S6, `make check-physical` |
| Spare-cell groups | about 2% of instances, within 200 um | 60 groups, 2.03%, farthest point 177 um | S6, `make check-physical` |
| Cells without a load | none | none | S6, `make check-physical` |
| DRC on the filled, seal-ringed GDS | no violation | none (main and density rules) | S6 |
| LVS | no violation | none | S6 |
| Antennas | no violation | none | S6 |
| Signal wire on TopMetal1 and TopMetal2 | 0 um | 0 um | S6 |
| Global route | no overflow before detailed routing | 1,922 tracks over the adjusted capacity, missed (release 1.0: 33,353, or 7,746 at release 1.1's adjustments) | layout run P9a (`runs/floorplan_1_1.rst`), the layout of S6 |
| Detailed routing against global routes | within about 0.1 ns of the global route's setup | +0.540 ns against +0.537 ns (release 1.0: -0.674 against -0.109 ns) | P9a, the layout of S6 |
| Scan chains | 7, within 5% | 7 chains of 918 to 919, rising-edge heads and tails, shifted end to end on the final netlist | S6, `make check-scan` |
| Outputs after reset | no unknown control output | none on the final netlist | S6, `make check-reset-netlist` |
| MBIST | all 14 macros, simulated on the final netlist | 71,373 cycles, no fail, 5,120 BIST writes and reads in each macro, with the slow-corner SDF of the sign-off extraction; a planted read-data fault in macro S5 reported for that macro alone | run N4 (`runs/final_netlist_tests.rst`) on the final netlist of S5, the same as S6's |
| Coverage | 90% of lines and branches | 99.6% and 99.4% | S6 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (main bench and its extra bench); 22 of 30 by the main bench alone | S6; run M5 (`runs/mutants_tests.rst`) |

## State

RTL freeze is declared in `doc/spec.rst` section 9.1. Three changes followed it, each with its reason in section 9.2:
the Gray map of the trellis subsets (C1, from the review of the changes since the plan), the registered response of
the register bank (C2) and a reset stage for each datapath unit (C3), both from sign-off timing reports. Release 1.1
changes the floorplan and the flow alone, not the RTL.

Closed: the specification, reference model and vectors, the RTL, the testbench (eleven runs of the main bench, and an
extra bench that adds `mbist_fault` and checks at the SRAM pins), constraints of the three modes, synthesis, the
layout through the filled, seal-ringed GDS, and sign-off (S6). The flow's timing agrees with sign-off's within 8 ps in
every mode and corner (`runs/timing_correlation.rst`). Row plan 1.1 was reviewed before its first full layout
(`doc/design_review.rst`, section 6).

Open:

- The global route still overflows its adjusted capacity before detailed routing, by 1,922 tracks in channel V's east
  column, in row 4's first gap and in band M's west column (`runs/floorplan_1_1.rst`, section 5). Twelve layout runs
  tried whole spare strips kept free of logic, blocked gap mouths and other channel heights, and none removed it.
  Detailed routing ends clean and loses no slack against the global route.
- At a release the mutant check counts only the main bench, which catches 22 of 30 (run M5), below the bar of 26.
  None of its survivors over all modules changes a port of the chip (one is unreachable); the extra bench, with probes
  in the SRAM and clock gate cells, brings the count to 27 of 30. The release run was not repeated for release 1.1.
- The main bench's eleven runs took 38.0 s in S6 and 50.0 s in S5, against the 40 s that sign-off asks for; the
  figure follows the load of the machine. Commit 15e9ee8, after the release commit, cuts the bench's simulated time
  by 6% with every check kept and the coverage and mutant counts unchanged (run B1, `runs/bench_time.rst`); six runs
  must sit through 24 idle frames after a clear, so staying under 40 s at any load would mean moving checks between
  runs, which was not done.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the model's unit tests, sign-off on the sources (`lock`, `design`, `bench`, `coverage`, `mutants`), synthesis, the layout
through global placement, the floorplan and scan target check, the scan shift and reset-output simulations,
equivalence of the placed netlist with the RTL, and early sign-off of the placed design, and closes with a count of
passed and failed steps. On a clean clone of commit ba49f99 (release 1.1 with the shortened bench) it passed all nine
steps in 26 minutes on 15 cores, 24 of them in sign-off on the sources, with a gate-level sign-off run beside it.

Other targets: `make synth`, `make place`, `make layout` (to the filled, seal-ringed GDS), `make handoff` (GDS, LEF,
Liberty and SPEF at three corners, netlists, SDC of each mode, scan chains and checksums in `build/handoff/`,
see `doc/integration.rst`), `make doc-pads`, `make bench`, `make bench-run TEST=workload`, `make checks`,
`make model-test`, `make equiv`, `make checks-final` (timed MBIST runs, scan shift and reset outputs on the final
netlist), `make signoff` (the whole sign-off: synthesis, layout and GDS as their inputs require, the sign-off command
with `--record`, and the own checks of the final netlist and layout; 59 minutes in run S6). `build/` may be a link to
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
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and run records |
| `doc/` | specification, interface, integration notes and their pad table generator, design review, verification plan, model note, pictures |
