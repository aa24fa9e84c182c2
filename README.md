# PCMRX

PCMRX is the upstream receiver of a 128-call V.92 line card. Four TDM highways bring each call's received mu-law sample
and four more a copy of the downstream codes. For every call the chip cancels echo and the loop's residual response
with an adaptive estimator, undoes the client's modulo precoder, decodes a 16-state trellis and returns the decoded
data as packed bytes in the call's own timeslot. It is built in IHP SG13G2 with the kit's standard cells, fourteen
512x64 SRAMs and 64 pads, and its flat core runs at 120 MHz. The specification is `doc/spec.rst` and the ports,
ring commands and registers are in `doc/interface.rst`.

![Routed layout](doc/images/routed.png)

The picture shows the routed layout of commit d03e90e, on the frozen outline of 3367 x 2054 um (the layout of whole
run S3): the pad ring, the five macro rows with their 75 um routing gaps and the east column at the core edge, and the
standard cells in the channels and strips. Its flow timing was +0.041 ns setup and +0.102 ns hold in the worst scene.

## Targets and results

The design is not signed off. The last whole sign-off run, S3 on a clean checkout of commit d03e90e with the outline of
RTL freeze (`runs/signoff_second.rst`), ended with `SIGNOFF FAIL` with 28 checks passed: setup, hold and recovery passed in every mode and corner
(60 of 60), with every crossing, constraint, LVS, antenna, IR, power, equivalence, gate-level, mutant and coverage
check, and the electrical check failed on one net (a repair buffer driving 325 fF into a data input of M0, whose slew
reached 0.676 ns against 0.595 ns). The run before it, S2 on commit 273a855, passed 28 checks and failed only the die
area, one row over the outline of RTL freeze, which the floorplan has kept again since commit 0709def. Release 1.0
(`doc/release_1.0.rst`) is the layout of commit d03e90e and is not signed off.
The table gives each target of the specification with its measured figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slot cycles of the busiest unit (workload) | at most 117 | 80 (BMU) | S2, bench `test=workload` |
| Calls decoded against the model (workload) | 128 | 128 | S2, bench `test=workload` |
| Logic cells at first synthesis (`LANES` = 2) | about 30,000 | 31,469 (28,142 at 1 lane, 35,609 at 3) | `runs/synth_first.rst` |
| Logic cells | at most 60,000 | 32,001 | S2 (commit 273a855) |
| Setup, every mode, slow corner | 0 | +0.042 ns in S3 (+0.208 ns in S2) | S3, S2 |
| Hold, every mode, fast corner | 0 | +0.102 ns in S3 (+0.101 ns in S2) | S3, S2 |
| Recovery and removal | 0 | met | S2 |
| Slew, capacitance, fanout | no violation | one net over 300 fF and its load pin's slew limit in S3 (open); none in S2 | S3, S2 |
| Port budgets against the pin | TDM 200/220 ns, ring 45/50 ns, scan 18 ns | met (sdc 31 of 31) | S2 |
| Static IR drop at the workload's power | 1.6% | 0.23% at 38.1 mW | S3 |
| Starting utilization | 56% | 56.07% of 1,015,154 um2 of rows (352 rows) | S3, `make check-physical` |
| Die | at most 6,915,818 um2 (3367 x 2054 um) | 3367 x 2054 um (3367 x 2058 um in S2, failed) | S3, S2 |
| Decap cells | at least 5% of the row area | 5.5% | S2, `make check-physical` |
| Spare-cell groups | about 2% of instances, within 200 um | 60 groups, about 2%, farthest point 177 um | S2, `make check-physical` |
| DRC on the filled, seal-ringed GDS | no violation | none (main and density rules) | S2 |
| LVS | no violation | none | S2 |
| Antennas | no violation | none | S2 |
| Signal wire on TopMetal1 and TopMetal2 | 0 um | 0 um | S2 |
| Global route | no overflow before detailed routing | 31,812 tracks over the adjusted capacity (3.0% of the die), open | layout run L6 (`runs/layout_closure.rst`) |
| Scan chains | 7, within 5% | 7 chains of 918 to 919, rising-edge heads and tails, shifted end to end on the final netlist | `make check-scan` on the netlist of S2 |
| Outputs after reset | no unknown control output | none on the final netlist | `make check-reset-netlist` on the netlist of S2 |
| MBIST | all 14 macros, simulated on the final netlist | 71,373 cycles, no fail, 5,120 BIST writes and reads in each macro, on the final netlist of layout run L6 (the layout of S2) with the slow-corner SDF of the sign-off extraction; a planted read-data fault in S5 reported for S5 alone | `make gates-mbist` on the netlist of S2 (`doc/verification.rst` section 6); S2 gatesim |
| Coverage | 90% of lines and branches | 99.6% and 99.4% | S2 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (main bench and its extra bench) | S2 |

## State

RTL freeze is declared in `doc/spec.rst` section 9.1. Three changes followed it, each with its reason in section 9.2:
the Gray map of the trellis subsets (C1, from the review of the changes since the plan), the registered response of
the register bank (C2) and a reset stage for each datapath unit (C3), both from sign-off timing reports.

Closed: the specification, reference model and vectors, the RTL, the testbench (eleven runs of the main bench, and an
extra bench that adds `mbist_fault` and checks at the SRAM pins), constraints of the three modes, synthesis, and the
layout through the filled, seal-ringed GDS. In run S2 every check but the die area passed. The flow's timing agrees
with sign-off's within 8 ps in every mode and corner (`runs/timing_correlation.rst`).

Open:

- The electrical check of run S3: one net over its capacitance and slew limits after the third ECO round's reroute,
  which the ECO chose by timing alone (`signoff/pending`). The fix is to weigh the limits in that choice.
- The global route overflows its adjusted capacity before detailed routing (31,812 tracks in run L6), mostly in the
  centre of channel E, where H0 and H1 face each other, and in the routing gaps. Four attempts are described in
  `runs/layout_closure.rst`; removing it needs a change of the row plan.
- At a release the mutant check counts only the main bench, which cannot see inside the SRAMs and catches fewer
  mutants (24 of 30 in run M4 of `runs/mutants_tests.rst`, below the bar of 26).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the model's unit tests, sign-off on the sources (`lock`, `design`, `bench`, `coverage`, `mutants`), synthesis, the layout
through global placement, the floorplan and scan target check, the scan shift and reset-output simulations,
equivalence of the placed netlist with the RTL, and early sign-off of the placed design, and closes with a count of
passed and failed steps. On a clean clone of commit 273a855 it passed all nine steps in 31 minutes on 15 cores,
with a whole sign-off run beside it (21 minutes alone, on commit bbb8424, where the bench step failed).

Other targets: `make synth`, `make place`, `make layout` (to the filled, seal-ringed GDS), `make handoff` (GDS, LEF,
Liberty and SPEF at three corners, netlists, SDC of each mode, scan chains and checksums in `build/handoff/`,
see `doc/integration.rst`), `make doc-pads`, `make bench`, `make bench-run TEST=workload`, `make checks`,
`make model-test`, `make equiv`, `make checks-final` (timed MBIST runs, scan shift and reset outputs on the final
netlist), `make signoff` (the whole sign-off: synthesis, layout and GDS as their inputs require, the sign-off command
with `--record`, and the own checks of the final netlist and layout; 72 minutes in run S2). `build/` may be a link to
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
