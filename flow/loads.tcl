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
