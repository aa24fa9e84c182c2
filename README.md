# PCMRX

PCMRX is the upstream receiver of a 128-call V.92 line card. Four TDM highways bring each call's received mu-law sample
and four more a copy of the downstream codes. For every call the chip cancels echo and the loop's residual response
with an adaptive estimator, undoes the client's modulo precoder, decodes a 16-state trellis and returns the decoded
data as packed bytes in the call's own timeslot. It is built in IHP SG13G2 with the kit's standard cells, fourteen
512x64 SRAMs and 64 pads, and its flat core runs at 120 MHz. The specification is `doc/spec.rst` and the ports,
ring commands and registers are in `doc/interface.rst`.

![Routed layout](doc/images/routed.png)

The picture shows routed layout run F of `runs/layout_first.rst` (flow of commit 0fac95f): the pad ring, the five macro
rows with their 60 um routing gaps, and the standard cells in the channels and strips.

## Targets and results

The design is not signed off: run S1 ended with `SIGNOFF FAIL` (23 checks passed). The table gives each target of the specification with its measured figure and the run
that gave it. Run S1 is the first whole sign-off run (`runs/signoff_first.rst`), on layout run C.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slot cycles of the busiest unit (workload) | at most 117 | 80 (BMU) | S1, bench `test=workload` |
| Calls decoded against the model (workload) | 128 | 128 | S1, bench `test=workload` |
| Logic cells at first synthesis (`LANES` = 2) | about 30,000 | 31,469 (28,142 at 1 lane, 35,609 at 3) | `runs/synth_first.rst` |
| Logic cells at RTL freeze | at most 60,000 | 31,731 | synthesis of the frozen RTL (commit 3fc6ce6) |
| Setup at placement, slow corner | at least -0.42 ns | +0.711 ns, TNS 0 | `runs/place_first.rst`, run P5 |
| Setup, every mode, slow corner | 0 | -0.369 ns (func, mbist), -0.083 ns (shift) | S1 |
| Hold, every mode, fast corner | 0 | -0.041 ns (S1); +0.007 ns on layout F | S1; layout F |
| Slew, capacitance, fanout | no violation | 2 to 3 pins over 300 fF (S1); none on layout F | S1; layout F |
| Port budgets against the pin | TDM 200/220 ns, ring 45/50 ns, scan 18 ns | given against the register arrival in S1; fixed in the constraints since | S1 |
| Static IR drop at the workload's power | 1.6% | 0.18% on VDD, 0.13% on VSS, at 36.5 mW | S1 |
| Starting utilization | 56% | 55.5% of 1,015,154 um2 of rows | `make check-physical`, layout F |
| Core and die | short edge at least 1.92 mm | core 2643.84 x 1330.56 um, die 3367 x 2054 um | `flow/floorplan.tcl`, layout F |
| Decap cells | at least 5% of the row area | 5.5% | `make check-physical`, layout F |
| Spare-cell groups | about 2% of instances, within 200 um | 60 groups, 2.1%, farthest point 178 um | `make check-physical`, layout F |
| DRC on the filled, seal-ringed GDS | no violation | none (main and density rules) | S1 |
| LVS | no violation | none | S1 |
| Antennas | no violation | none | S1 |
| Signal routing layers | Metal1 to Metal5 | core signals on Metal1 to Metal5; 37 port nets on TopMetal2 at their bond pads | S1 |
| Scan chains | 7, within 5% | 7 chains of 904 to 905, rising-edge heads and tails, shifted end to end | `make check-scan` |
| MBIST | all 14 macros, simulated on the final netlist | 71,373 cycles, no fail, on the final netlist with the slow-corner SDF of the sign-off extraction, 5,120 BIST writes and reads in each macro; a planted read-data fault reported for its macro alone | N1 (`runs/final_netlist_tests.rst`), `make checks-final`; S1 gatesim |
| Coverage | 90% of lines and branches | 99.6% and 99.4% (main bench alone 99.5% and 99.2%) | sign-off coverage of commit 937e9f7, run M4 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; main bench alone 24 of 30, 19 of 20 | sign-off mutants of commit 937e9f7, run M4 (`runs/mutants_tests.rst`) |

## State

RTL freeze is declared in `doc/spec.rst` section 9.1, at a standard-cell area of 563,407 um2 and the outline above.

Closed: the specification, reference model and vectors, the RTL at `LANES` = 2, the testbench (eleven runs passing on
the RTL and on the synthesized and final netlists in run S1; since run M4 an extra bench adds `mbist_fault` and checks
at the SRAM pins, passing on the RTL), the mutant check outside a release, constraints of the three modes, synthesis,
and the layout through the filled, seal-ringed GDS, with clean DRC, LVS, antenna, grid, IR drop and equivalence in run
S1.

Open, each in `signoff/pending` with its figure: setup slack in band M (-0.37 to -0.40 ns), the shift-mode setup of
the falling-edge flip-flops at the head of chain 6, the port budgets (fixed in the constraints, not yet judged on a
layout), the crossing entries (added since, passing alone on the same layout) and the port nets on the top metal. At a
release the mutant check counts only the main bench, which catches 24 of 30 (run M4), below the bar of 26.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the model's unit tests, sign-off on the sources (`lock`, `design`, `bench`, `coverage`, `mutants`), synthesis, the layout
through global placement, the floorplan and scan target check, the scan shift and reset-output simulations,
equivalence of the placed netlist with the RTL, and early sign-off of the placed design, and closes with a count of
passed and failed steps. It took about 25 minutes on 15 cores.

Other targets: `make synth`, `make place`, `make layout` (to the filled, seal-ringed GDS), `make handoff` (GDS, LEF,
Liberty and SPEF at three corners, netlists, SDC of each mode, scan chains and checksums in `build/handoff/`,
see `doc/integration.rst`), `make doc-pads`, `make bench`, `make bench-run TEST=workload`, `make checks`,
`make model-test`, `make equiv`, `make checks-final` (timed MBIST runs, scan shift and reset outputs on the final
netlist), `make signoff` (the whole sign-off). `build/` may be a link to a cache folder.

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
