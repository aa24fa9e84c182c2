# ----------------------------------------------------------------------------
# pcmrx.toml
# Sign-off configuration of the pcmrx level
# ----------------------------------------------------------------------------

include  = "signoff/pcmrx.limits.toml"
design   = "design.json"

# A 3.3 x 2.1 mm die with 14 macros: every tool's time-out doubled
patience = 2

# A run on a copy of the build names the copy with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/pcmrx.v"
odb   = "$build/pnr/final_views.odb"
gds   = "$build/final/pcmrx.gds"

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
files    = ["tb/pcmrx_tb_pkg.sv", "tb/macro_probe.sv", "tb/read_gate_probe.sv", "tb/ring_host.sv",
            "tb/tdm_highway.sv", "tb/pcmrx_tb.sv", "tb/probe_binds.sv"]
plusargs = ["+test=mbist_fault +probes", "+test=rst_n +probes"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
mode     = "func"

# Release 2.0 holds the workload's power at least 15% below release 1.2's
# 39.07 mW
[[goal]]
figure = "power_mw"
max    = 33.2

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# The tester changes scan_en 10 to 18 ns after a rising clk edge in scan test
# (interface, section 1); it also opens the register clock gates
[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [10.0, 18.0]
driver   = "sg13g2_buf_4"
load_ff  = 10000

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
# The main rules run with the kit's recommended rules, TM2.bR (TopMetal2
# space beside wide lines) among them, but its check there is shielded and
# misses pairs of two wide lines. The project's own deck
# (decks/topmetal2.drc), whose items are own/topmetal2/TM2.bR, looks
# through other shapes.
[decks]
extra_rules = false
own         = ["decks/topmetal2.drc"]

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

# ----------------------------------------------------------------------------
# Faults of change C4 that the main bench must catch
# ----------------------------------------------------------------------------
# One in each part of the residual hold (doc/spec.rst, section 9.2, C4): the
# hold bit's load from M1 word 2, the lane's residual decode, and bit 53 of
# H1 word 3, which carries the bit from the branch metric unit to the
# estimator
[[fault]]
patch = "tests/faults/c4_bit_load.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/c4_residual_decode.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/c4_h1_bit53.patch"
fails = "bench"
