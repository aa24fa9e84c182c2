# ============================================================================
# eco.tcl
# Timing and antenna closure on the routed layout
# ============================================================================

set block [ord::get_db_block]
source flow/loads.tcl
source flow/macro_clock.tcl
source flow/limits.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}


# ----------------------------------------------------------------------------
# Placement before the round
# ----------------------------------------------------------------------------
# Each cell's master and place, and the nets of its signal pins, tell after
# the repair which nets lost or gained a pin or saw one move.
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets
}

proc placement_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isCore]} {
            dict set state [$inst getName] [cell_state $inst]
        }
    }
    return $state
}

# Wires of the nets whose pins changed are removed, so that the incremental
# route routes them afresh.
proc reroute_changed {block before} {
    set after   [placement_state $block]
    set touched [dict create]
    dict for {name state} $before {
        if {![dict exists $after $name] || [dict get $after $name] ne $state} {
            foreach net [lindex $state 3] {
                dict set touched $net 1
            }
        }
    }
    dict for {name state} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            foreach net [lindex $state 3] {
                dict set touched $net 1
            }
        }
    }
    set count 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Timing repair on extracted parasitics
# ----------------------------------------------------------------------------
# Parasitics come from the extraction of the routed DEF, a SPEF file for
# each corner.
time_modes $::env(STAGE_SPEF)
foreach hook $::env(STAGE_HOOKS) {
    source $hook
}
puts "eco: before the repair"
report_scenes
report_limits

# Cells that the repair leaves alone are locked while the new and resized
# ones are legalized, so that only their nets are routed again.
proc legalize_changed {block before} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
                && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

set before [placement_state $block]
global_route -start_incremental

# A timing round retaps the SRAM clocks on the extracted tree and repairs
# limits, setup and hold. A limits round (ECO_SCOPE=limits) repairs slew,
# capacitance and fanout alone, for the nets that an earlier round's
# rerouting lengthened, and leaves every other cell where it is.
set eco_scope [expr {[info exists ::env(ECO_SCOPE)] ? $::env(ECO_SCOPE) : "timing"}]
if {$eco_scope ni {timing limits}} {
    error "eco: unknown ECO_SCOPE $eco_scope"
}
puts "eco: $eco_scope round"
if {$eco_scope eq "timing"} {
    # The SRAM clock taps, chosen on estimated wires, are chosen again on
    # the extracted tree.
    set taps {}
    foreach inst [$block getInsts] {
        if {[string match $macro_clock_gate [$inst getName]]} {
            lappend taps [$inst findITerm CLK] [[$inst findITerm CLK] getNet]
        }
    }
    set setup_before [worst_slack -max]
    set hold_before  [worst_slack -min]
    hang_macro_clocks $block $macro_clock_gate $macro_clock_advance $macro_clock_tolerance $cts_cluster_size routed
    report_macro_clocks retapped
    if {$retap_if_better && ([worst_slack -max] < $setup_before || [worst_slack -min] < $hold_before)} {
        foreach {pin net} $taps {
            if {[$pin getNet] ne $net} {
                $pin disconnect
                $pin connect $net
            }
        }
        puts [format "eco: SRAM clock taps taken back (setup %.3f ns, hold %.3f ns before the move)" $setup_before $hold_before]
        report_macro_clocks restored
    }
}

repair_design -cap_margin $eco_limit_margin -slew_margin $eco_limit_margin {*}$repair_design_options
if {$eco_scope eq "limits"} {
    puts "eco: [buffer_slew_loads $limit_buffer_cell] slew loads buffered at the pin"
}
if {$eco_scope eq "timing"} {
    if {[worst_slack -max] < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    repair_timing -hold -hold_margin $eco_hold_margin
}
remove_unloaded_cells $block
legalize_changed $block $before
global_connect
puts "eco: [reroute_changed $block $before] nets routed again after the repair"
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUTPUT).drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Residual antennas
# ----------------------------------------------------------------------------
source flow/antenna.tcl

source flow/supply_check.tcl
report_design_area
report_unloaded_cells $block
