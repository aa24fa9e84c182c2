# ============================================================================
# loads.tcl
# Standard cells whose outputs drive no load
# ============================================================================

# An input pin or a port on the net
proc net_loaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

# Spare cells stand open by design. A cell with several outputs counts only
# when none of them has a load, so an unused flip-flop complement is no fault.
proc unloaded_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore] || [string match u_spare_* [$inst getName]]} {
            continue
        }
        set outputs 0
        set loaded  0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                incr outputs
                set net [$iterm getNet]
                if {$net ne "NULL" && [net_loaded $net]} {
                    set loaded 1
                }
            }
        }
        if {$outputs > 0 && !$loaded} {
            lappend cells $inst
        }
    }
    return $cells
}

proc report_unloaded_cells {block} {
    set cells [unloaded_cells $block]
    puts "check: [llength $cells] cells without a load"
    foreach inst [lrange $cells 0 9] {
        puts "check: no load on [$inst getName] ([[$inst getMaster] getName])"
    }
    return [llength $cells]
}

# ----------------------------------------------------------------------------
# Cells left without a load
# ----------------------------------------------------------------------------
# A tree leaf whose only sink was an SRAM clock gate drives nothing once the
# gate has moved to its tap, and a repair can leave a buffer, or the tie
# cell before it, without loads too. Such combinational cells go with their
# output nets, up the chain until none is left. Registers are left to the
# count.
proc remove_unloaded_cells {block} {
    set removed 0
    set found   1
    while {$found > 0} {
        set found 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isCore] || [string match u_spare_* [$inst getName]]
                    || [regexp {^sg13g2_(s?dfr|dll|s?lgcp)} [$master getName]]} {
                continue
            }
            set outputs {}
            set loaded  0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set net [$iterm getNet]
                    if {$net ne "NULL"} {
                        lappend outputs $net
                        if {[net_loaded $net]} {
                            set loaded 1
                        }
                    }
                }
            }
            if {$loaded || [llength $outputs] == 0} {
                continue
            }
            foreach iterm [$inst getITerms] {
                $iterm disconnect
            }
            odb::dbInst_destroy $inst
            foreach net $outputs {
                odb::dbNet_destroy $net
            }
            incr found
        }
        incr removed $found
    }
    puts "check: $removed cells without a load removed"
}
