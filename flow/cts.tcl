# ============================================================================
# cts.tcl
# Clock trees, early SRAM branch, setup and hold repair
# ============================================================================

set block [ord::get_db_block]
source flow/loads.tcl
source flow/macro_clock.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Gates beside their registers
# ----------------------------------------------------------------------------
source flow/gate_copies.tcl

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds for clock nets too, so leaves drive at
# most 8 sinks. The root buffers are left to the tree builder: a buffer
# distance of 200 um made the clk tree 33 levels deep (3.5 to 4.1 ns of
# latency), against 18 levels (2.5 to 2.9 ns) without one.
# With cts_macro_lead the SRAM clocks' lead is asked of the tree builder, as
# a latency of the macros' clock pins that it builds as skew and removes.
# A_BIST_CLK shares the wrapper gate's net with A_CLK and gets the same
# latency: asked of A_CLK alone, the builder put a leaf buffer in front of
# A_BIST_CLK and timed the MBIST reads from two edges.
set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == A_CLK || name == A_BIST_CLK"]
if {$cts_macro_lead} {
    set_clock_latency -$macro_clock_ask $macro_clock_pins
}
# The tool hook adds the skew limit, the slew aim and how the latency of the
# macros' pins is built (cts_options).
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -apply_ndr $cts_ndr \
    {*}[expr {[llength $cts_buffers] > 0 ? [list -buf_list $cts_buffers] : ""}] \
    {*}$cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Early SRAM branch
# ----------------------------------------------------------------------------
# The macro clocks lead the registers by about 0.9 ns at the slow corner.
# Where the tree builder was asked for the lead (cts_macro_lead), an SRAM's
# clock gate moves to a tap higher up the tree only if its lead is off by
# more than the tolerance; otherwise every gate moves to the tap nearest the
# lead, as in release 2.0.
hang_macro_clocks $block $macro_clock_gate $macro_clock_advance \
    [expr {$cts_macro_lead ? $macro_clock_tolerance : 0.0}] $cts_cluster_size tree

estimate_parasitics -placement
report_macro_clocks branch

# ----------------------------------------------------------------------------
# Scan chains by the tree
# ----------------------------------------------------------------------------
source flow/scan_reorder.tcl

# ----------------------------------------------------------------------------
# Synchronizer inputs
# ----------------------------------------------------------------------------
# In scan shift every domain runs on clk, so a synchronizer's first stage
# then has a hold check against the flop of the other domain, which the
# functional constraints leave out as a crossing. Each gets a delay cell.
set sync_cells 0
foreach inst [$block getInsts] {
    if {![regexp {_sync[^.]*\.stage1_q} [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set data_net [[$inst findITerm D] getNet]
    set from_flop 0
    foreach iterm [$data_net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            set from_flop 1
        }
    }
    if {$from_flop} {
        set cell [insert_buffer -buffer_cell $sync_hold_cell -load_pins [get_pins "[$inst getName]/D"] \
            -buffer_name sync_hold -net_name sync_hold]
        set_dont_touch $cell
        incr sync_cells
    }
}
puts "cts: $sync_cells synchronizer inputs get a $sync_hold_cell"

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the mode constraints are read again, every mode at every corner.
time_modes
foreach hook $::env(STAGE_HOOKS) {
    source $hook
}

# ----------------------------------------------------------------------------
# Setup and hold repair, every scene
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
remove_unloaded_cells $block
detailed_placement
check_placement

global_connect
source flow/supply_check.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_macro_clocks repair
report_clock_skew -digits 3
report_clock_latency -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
report_scenes
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_design_area
report_unloaded_cells $block
