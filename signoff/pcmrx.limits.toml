# ----------------------------------------------------------------------------
# pcmrx.limits.toml
# Sign-off limits of the specification
# ----------------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# size ceiling, twice the 30,000-cell estimate
cells = 60000

# setup at slow, hold at slow and fast
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

# The specification allows 2% at 1.25 times the workload power, which is 1.6% at the workload's own power.
[limits]
ir_drop_pct = 1.6

# The bond pads, and so the chip's ports, stand on TopMetal2 by the kit's pad
# construction, so signal routing is held to Metal1 to Metal5 by its wire
# length on the two top metals rather than by routing.top_layer.
[routing]
top_supply_layer = "TopMetal2"

# filled and seal-ringed GDS
[decks]
density = true

# core clock
[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

# scan shift on the core clock pad
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# TDM bit clock
[[timing.clock]]
name           = "tdm_bclk"
modes          = ["func", "mbist"]
period_ns      = 488.281
uncertainty_ns = [0.05, 0.25]

# ring clock
[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "mbist"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.25]

# TDM highways, to the bit clock
[[timing.port]]
name      = ["tdm_rx*", "tdm_echo*", "tdm_fsync", "tdm_tx*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 200.0]
output_ns = [0.0, 220.0]
against   = "pin"
driver    = "sg13g2_buf_4"
load_ff   = 10000

# register ring, to the next chip in the ring
[[timing.port]]
name      = ["ring_sdi", "ring_load", "ring_sdo"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 45.0]
output_ns = [0.0, 50.0]
against   = "pin"
driver    = "sg13g2_buf_4"
load_ff   = 10000

# scan data in shift mode
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]
against   = "pin"
driver    = "sg13g2_buf_4"
load_ff   = 10000

# board driver and 10 pF load on every port
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10000

# throughput of the workload run
[[goal]]
figure = "bench_slot_cycles"
max    = 117

[[goal]]
figure = "bench_decoded_calls"
min    = 128

# signal routing on Metal1 to Metal5
[[goal]]
figure = "wire_length_TopMetal1_um"
max    = 0

[[goal]]
figure = "wire_length_TopMetal2_um"
max    = 0

# outline at RTL freeze, 3367 x 2054 um from 56% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 6915818
