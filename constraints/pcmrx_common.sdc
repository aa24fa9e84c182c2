# =============================================================================
# pcmrx_common.sdc
# Clocks, ports and crossings of every mode
# =============================================================================
#
# Each mode file sets sdc_mode to func, shift or mbist and sources this file.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# Core clock, 120 MHz, or 25 MHz for scan shift on the same pad
if {$sdc_mode eq "shift"} {
    set clk_period 40.0
} else {
    set clk_period 8.333
}
create_clock -name clk -period $clk_period [get_ports clk]

# TDM bit clock and ring clock
# In test mode the clock muxes feed both domains from clk, so these two
# clocks exist only in the functional and MBIST modes.
if {$sdc_mode ne "shift"} {
    set tdm_period  488.281
    set ring_period 100.0
    create_clock -name tdm_bclk -period $tdm_period  [get_ports tdm_bclk]
    create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Mode pins
# -----------------------------------------------------------------------------
# test_mode is static: 0 in the functional and MBIST modes, 1 for scan,
# where it switches every domain to clk and bypasses the reset
# synchronizers.
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports test_mode]
}

# Synthesis times test_mode and rst_n as inputs of clk. Every register's
# reset passes the test-mode bypass of a reset synchronizer, and a reset that
# depends on an untimed input or on an exception keeps synthesis from turning
# the register's enable into a clock gate.
set synthesis [expr {[info exists sdc_synthesis] && $sdc_synthesis}]
if {$synthesis} {
    set_input_delay 0.0 -clock clk [get_ports {test_mode rst_n}]
}

# scan_en is held low outside scan. In shift mode it is left free, so that
# shift and capture paths are both timed.
if {$sdc_mode ne "shift"} {
    set_case_analysis 0 [get_ports scan_en]
}

if {$sdc_mode eq "mbist"} {
    # While the test runs, every macro takes its BIST ports (A_BIST_EN = 1)
    set_case_analysis 1 [get_pins -hierarchical */A_BIST_EN]
}

# -----------------------------------------------------------------------------
# Board
# -----------------------------------------------------------------------------
# Every port is driven by a buffer and loaded with 10 pF on the board.
# The hand-off timing models are written with the clock pins undriven
# (sdc_timing_model set), because the model writer would otherwise count the
# clock driver into every arc of the model.
if {[info exists sdc_timing_model] && $sdc_timing_model} {
    set driven_inputs [all_inputs -no_clocks]
} else {
    set driven_inputs [all_inputs]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $driven_inputs
set_load 10.0 [all_outputs]

# The specification's port budgets count from the clock edge at the pin, so
# each delay is given against the clock at its source port, not against the
# registers' arrival behind the tree.
set core_clock [list -clock clk]

# -----------------------------------------------------------------------------
# TDM highways
# -----------------------------------------------------------------------------
set tdm_inputs  [get_ports {tdm_fsync tdm_rx* tdm_echo*}]
set tdm_outputs [get_ports tdm_tx*]

if {$sdc_mode ne "shift"} {
    # The far end drives the highways on the rising edge of tdm_bclk and the
    # chip samples them on the falling edge, so the input delay counts from
    # the rising edge and leaves half a bit period.
    set tdm_clock [list -clock tdm_bclk]
    set_input_delay  {*}$tdm_clock -max 200.0 $tdm_inputs
    set_input_delay  {*}$tdm_clock -min 0.0   $tdm_inputs
    # tdm_tx changes on the rising edge and the far end samples it on the
    # falling edge in the middle of the bit, so its output delay counts back
    # from that falling edge: 244.14 - 220 ns is left from the rising edge
    # at the pin to tdm_tx at its pin.
    set_output_delay {*}$tdm_clock -clock_fall -max 220.0 $tdm_outputs
    set_output_delay {*}$tdm_clock -clock_fall -min 0.0   $tdm_outputs
} else {
    # In test mode the highway pins have no budget of their own. The tester
    # holds them around the clk edges, and one shift period bounds them.
    set_max_delay $clk_period -ignore_clock_latency -from $tdm_inputs
    # Held pins have no hold relation to clk
    set_false_path -hold -from $tdm_inputs
    # tdm_tx is strobed by the tester within one shift period
    set_max_delay $clk_period -ignore_clock_latency -to $tdm_outputs
    # The tester strobe has no hold relation to clk
    set_false_path -hold -to $tdm_outputs
}

# -----------------------------------------------------------------------------
# Register ring
# -----------------------------------------------------------------------------
set ring_inputs  [get_ports {ring_sdi ring_load}]
set ring_outputs [get_ports ring_sdo]

if {$sdc_mode ne "shift"} {
    # Budgets are to ring_clk at the next chip in the ring
    set ring_clock [list -clock ring_clk]
    set_input_delay  {*}$ring_clock -max 45.0 $ring_inputs
    set_input_delay  {*}$ring_clock -min 0.0  $ring_inputs
    set_output_delay {*}$ring_clock -max 50.0 $ring_outputs
    set_output_delay {*}$ring_clock -min 0.0  $ring_outputs
} else {
    # In test mode the ring pins are held by the tester like the highways
    set_max_delay $clk_period -ignore_clock_latency -from $ring_inputs
    # Held pins have no hold relation to clk
    set_false_path -hold -from $ring_inputs
    # ring_sdo is strobed by the tester within one shift period
    set_max_delay $clk_period -ignore_clock_latency -to $ring_outputs
    # The tester strobe has no hold relation to clk
    set_false_path -hold -to $ring_outputs
}

# -----------------------------------------------------------------------------
# Reset and alarm
# -----------------------------------------------------------------------------
# rst_n is asserted asynchronously and released through a synchronizer in
# each domain (directly in test mode). Its assertion passes through the
# synchronizers' reset arcs into some 6,000 reset pins, so two core periods
# bound it; the release is timed from the synchronizers' clocks.
if {!$synthesis} {
    set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports rst_n]
    # A reset release has no hold relation to any clock edge
    set_false_path -hold -from [get_ports rst_n]
}

# alarm is a level of the core domain that the host reads on its own clock.
# One core period bounds it from its register to the pin.
set_max_delay $clk_period -ignore_clock_latency -to [get_ports alarm]
# The host samples the level with its own clock, so it has no hold check
set_false_path -hold -to [get_ports alarm]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
if {$sdc_mode eq "shift"} {
    # The tester drives and strobes the chains on clk
    set_input_delay  {*}$core_clock -max 18.0 [get_ports scan_in*]
    set_input_delay  {*}$core_clock -min 0.0  [get_ports scan_in*]
    set_output_delay {*}$core_clock -max 18.0 [get_ports scan_out*]
    set_output_delay {*}$core_clock -min 0.0  [get_ports scan_out*]

    # The tester switches scan_en between shift and capture from 10 to 18 ns
    # after a clk edge. It also opens the register clock gates, whose latch
    # closes at the clock's rising edge, so it is timed for hold as well.
    set_input_delay  {*}$core_clock -max 18.0 [get_ports scan_en]
    set_input_delay  {*}$core_clock -min 10.0 [get_ports scan_en]
} else {
    # Outside scan the board ties the chain inputs low, and scan_en holds
    # every scan flop on its data input, so nothing captures them.
    set_case_analysis 0 [get_ports scan_in*]

    # Outside scan the chain outputs carry flip-flop values of any domain that
    # nobody reads. The shift period bounds them so that they stay timed; the
    # output pad alone takes about 5.4 ns into the 10 pF board load.
    set_max_delay 40.0 -ignore_clock_latency -to [get_ports scan_out*]
    # Nothing samples the chain outputs, so they have no hold check
    set_false_path -hold -to [get_ports scan_out*]
}

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
# Each crossing passes through a two-flop synchronizer, a Gray-coded FIFO
# pointer, a held FIFO word or a held ring command. Its path is bounded by one
# period of the faster clock, without the clock trees.
if {$sdc_mode ne "shift"} {
    # Ingress FIFO words and write pointer into the core domain
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tdm_bclk] -to [get_clocks clk]
    # tdm_bclk and clk are asynchronous, so the ingress crossing has no hold relation
    set_false_path -hold -from [get_clocks tdm_bclk] -to [get_clocks clk]

    # Egress FIFO words, read pointer and static configuration into the TDM domain
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tdm_bclk]
    # clk and tdm_bclk are asynchronous, so the egress crossing has no hold relation
    set_false_path -hold -from [get_clocks clk] -to [get_clocks tdm_bclk]

    # Ring request and held command into the core domain
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    # ring_clk and clk are asynchronous, so the ring request has no hold relation
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

    # Ring acknowledge and held response into the ring domain
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    # clk and ring_clk are asynchronous, so the ring acknowledge has no hold relation
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

    # Only the scan chains join the ring and TDM domains, where a chain passes
    # from the ring domain into the TDM domain. Outside scan the chains do not
    # shift, so that link is bounded by one ring period like a crossing.
    set_max_delay $ring_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks tdm_bclk]
    # ring_clk and tdm_bclk are asynchronous, so the chain link has no hold relation
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks tdm_bclk]
}
