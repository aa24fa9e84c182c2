# ============================================================================
# scan_table.tcl
# Chain lengths and falling-edge groups for the shift simulation
# ============================================================================

source flow/settings.tcl
source scripts/scan_trace.tcl

foreach variable {CHECK_DEF CHECK_SCAN_ARGS} {
    if {![info exists ::env($variable)]} {
        error "scan table: $variable is not set"
    }
}
set block [load_layout $::env(CHECK_DEF)]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# The table only describes the chains. Their ends are judged by the shift
# simulation, which sees them from the pins, and by the floorplan check.
set chained   [dict create]
set arguments {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lassign [trace_chain $block $chain chained] flops fault
    if {$fault ne "" || [llength $flops] == 0} {
        error "scan table: chain $chain is broken after [llength $flops] flops: $fault"
    }
    set groups [falling_groups $flops]
    set head   [lindex $flops 0]
    set tail   [lindex $flops end]
    puts [format "scan table: chain %d  %5d flops, %d falling-edge groups, head %s (%s), tail %s (%s)" \
        $chain [llength $flops] $groups \
        [$head getName] [expr {[is_falling $head] ? "falling" : "rising"}] \
        [$tail getName] [expr {[is_falling $tail] ? "falling" : "rising"}]]
    lappend arguments "+chain${chain}_flops=[llength $flops]" "+chain${chain}_groups=$groups"
}

set file [open $::env(CHECK_SCAN_ARGS) w]
puts $file [join $arguments "\n"]
close $file
puts "scan table: [dict size $chained] flops in $scan_chain_count chains"
