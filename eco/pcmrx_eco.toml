# ----------------------------------------------------------------------------
# pcmrx_eco.toml
# Sign-off configuration of release 1.2, a metal-only ECO
# ----------------------------------------------------------------------------

include  = "signoff/pcmrx.limits.toml"
design   = "$build/eco/design.json"

# A 3.3 x 2.1 mm die with 14 macros: every tool's time-out doubled
patience = 2

# A run on a copy of the build names the copy with -D build=FOLDER
[vars]
build = "build"

# The copy of the project with the diffs of eco/ applied, its synthesis, and
# the patched layout (make eco-layout)
[files]
synth = "$build/eco/build/synth/pcmrx.v"
odb   = "$build/eco/pnr/final_views.odb"
gds   = "$build/eco/final/pcmrx.gds"

# The start is release 1.1's final database with every view, rebuilt from
# this checkout, whose DEF the build shows by its checksum to be the one that
# run S6 signed off. The cells, their places and the pins stay, and so do the
# wires, vias and fill of the layers listed, the top metals; the signal
# metals Metal1 to Metal5 and their vias may change.
[frozen]
start  = "$build/pnr/final_views.odb"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.2 makes change C4 from the spare groups of release 1.1's layout in Metal1 to Metal5 alone"

# A metal-only change adds, removes, resizes and moves no cell; the nets it
# reroutes are recorded with the run's figures
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "eco_nets_rerouted"
value  = "nets_rerouted"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pcmrx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pcmrx_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/pcmrx_mbist.sdc"]

# ----------------------------------------------------------------------------
# Corners: the pad cells' Liberty beside the kit's standard cells
# ----------------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan, added by the layout
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps the flip-flops for scan flip-flops and stitches seven chains"

# ----------------------------------------------------------------------------
# Testbench with the SRAM pin probes
# ----------------------------------------------------------------------------
# The same bench with probes bound into the kit's SRAM and clock gate cells,
# which the main bench may not have because they look past the chip's ports.
# mbist_fault plants its fault through them, and rst_n cuts the cycle of an
# H1 write that they report.
[[extra_bench]]
top      = "pcmrx_tb"
files    = ["$build/eco/src/tb/pcmrx_tb_pkg.sv", "$build/eco/src/tb/macro_probe.sv",
            "$build/eco/src/tb/read_gate_probe.sv", "$build/eco/src/tb/ring_host.sv",
            "$build/eco/src/tb/tdm_highway.sv", "$build/eco/src/tb/pcmrx_tb.sv", "$build/eco/src/tb/probe_binds.sv"]
plusargs = ["+test=mbist_fault +probes", "+test=rst_n +probes"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
mode     = "func"

# ----------------------------------------------------------------------------
# Pins held to their tables
# ----------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["*u_pad_tdm_tx/pad", "u_pad_ring_sdo/pad", "u_pad_alarm/pad", "*u_pad_scan_out/pad"]
reason = "the 10 pF board load of the specification lies above the output pad's Liberty limits (2.1 pF and 1.2 ns at the slow corner), but within its delay tables, which run from 1 to 15 pF (about 4.2 ns at 10 pF)"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules are left out, as a release run of over 10,000 cells
# does; the main rules and the density rules of the locked limits stay.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Scan test: every domain runs on clk, and the tester holds the highway and
# ring inputs and rst_n while scan_in and scan_en move
[[crossing]]
scheme = "static"
modes  = ["shift"]
from   = ["tdm_rx", "tdm_echo", "tdm_fsync", "ring_sdi", "ring_load"]
reason = "in scan test the tester holds the highway and ring inputs at fixed levels"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n"]
reason = "in test mode rst_n bypasses the reset synchronizers and reaches every reset pin directly; the tester holds it high through shift and capture"

# Two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ingress_fifo.write_gray", "u_core.u_ingress_fifo.read_gray",
          "u_core.u_egress_fifo.write_gray", "u_core.u_egress_fifo.read_gray",
          "u_core.u_ring.request", "u_core.u_ring.acknowledge",
          "u_core.overflow_toggle_counted", "u_core.underrun_toggle_counted",
          "u_core.u_regs.idle_byte"]
reason = "Gray-coded FIFO pointers, the ring handshake's request and acknowledge, the TDM alarm toggles and the idle byte, each through a sync_2ff"

# Resets
[[crossing]]
scheme = "reset"
modes  = ["func", "mbist"]
from   = ["rst_n", "u_core.u_regs.core_srst", "u_core.u_regs.tdm_srst",
          "u_core.u_ingress_fifo.write_alive", "u_core.u_ingress_fifo.read_alive",
          "u_core.u_egress_fifo.write_alive", "u_core.u_egress_fifo.read_alive"]
reason = "asserted asynchronously and released through a reset synchronizer in each domain; each FIFO side's alive flag holds the other side until both have left reset"

# Words held across a handshake or in a FIFO
[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ingress_fifo.storage"]
to     = ["u_core.u_sched.held_word"]
reason = "ingress FIFO words, read only while the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_egress_fifo.storage"]
to     = ["u_core.u_egress_fifo.read_binary", "u_core.u_egress_fifo.read_gray",
          "u_core.u_tdm.egress_underrun_toggle", "u_core.u_tdm.tx_shift"]
reason = "egress FIFO words and their tags, read only while the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring.held_op", "u_core.u_ring.held_address", "u_core.u_ring.held_data"]
to     = ["u_core.u_ring.command_op", "u_core.u_ring.command_address", "u_core.u_ring.command_data"]
reason = "ring command held while the request is raised, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring.result_status", "u_core.u_ring.result_data", "u_core.u_ring.result_parity"]
to     = ["u_core.u_ring.shift"]
reason = "ring response held while the acknowledge is raised, taken on the synchronized acknowledge"
