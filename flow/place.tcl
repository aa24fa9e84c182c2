# ============================================================================
# place.tcl
# Timing-driven global placement with scan chains
# ============================================================================

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------
# The pads, and so every port, are fixed: -skip_io would turn off the timing
# and routability aims.
global_placement -timing_driven -density $place_density

source flow/scan_chains.tcl

# ----------------------------------------------------------------------------
# Placement with the chains
# ----------------------------------------------------------------------------
global_placement -timing_driven -incremental -density $place_density

# ----------------------------------------------------------------------------
# Buffer trees and legal places
# ----------------------------------------------------------------------------
# The scan enable and reset nets reach every flop and get their trees here.
# The clock tree gives the SRAMs an early branch, about 0.9 ns ahead of the
# register leaves at the slow corner, because the macro's read access takes
# 6.5 ns of the 8.3 ns period. Placement and its repair assume that latency.
set_clock_latency -0.9 [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == A_CLK"]

estimate_parasitics -placement
repair_design {*}$repair_design_options
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

set enable_loads 0
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
        set enable_loads [expr {[llength [[[[$iterm getInst] findITerm p2c] getNet] getITerms]] - 1}]
    }
}
if {$enable_loads > $scan_enable_fanout} {
    error "place: the scan_en pad drives $enable_loads pins directly, with no buffer tree"
}
puts "place: the scan_en pad drives a buffer tree of $enable_loads branches"

global_connect
source flow/supply_check.tcl

# ----------------------------------------------------------------------------
# Unconstrained endpoints, scan paths included
# ----------------------------------------------------------------------------
set unconstrained_report $::env(STAGE_OUTPUT).unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $unconstrained_report
set report_file [open $unconstrained_report]
set unconstrained [string trim [read $report_file]]
close $report_file
if {$unconstrained ne ""} {
    foreach line [split $unconstrained "\n"] {
        puts "place: [string trim $line]"
    }
    error "place: unconstrained endpoints in the design"
}

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# The clock nets are left out until their trees are built.
global_route -allow_congestion -verbose -skip_large_fanout_nets 1000 \
    -congestion_report_file $::env(STAGE_OUTPUT).congestion.rpt

# ----------------------------------------------------------------------------
# Netlist for the equivalence check
# ----------------------------------------------------------------------------
write_verilog $::env(STAGE_OUTPUT).v
