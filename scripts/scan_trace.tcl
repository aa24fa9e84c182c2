# ============================================================================
# scan_trace.tcl
# Layout loading and scan chain tracing for the checks
# ============================================================================

proc load_layout {def} {
    global tech_lef cell_lefs
    if {![file readable $def]} {
        error "check: cannot read $def"
    }
    set db [odb::dbDatabase_create]
    odb::read_lef $db $tech_lef
    foreach lef $cell_lefs {
        odb::read_lef $db $lef
    }
    set chip [odb::read_def [$db getTech] $def]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        error "check: cannot read $def"
    }
    return [$chip getBlock]
}

proc pad_core_net {block port pin} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [[[$iterm getInst] findITerm $pin] getNet]
        }
    }
    return "NULL"
}

# ----------------------------------------------------------------------------
# Clock edge of a flop
# ----------------------------------------------------------------------------
# The clock is traced back to the clk pad through buffers, delay cells,
# inverters, clock gates and the clock muxes, whose A1 input carries clk in
# test mode. An odd number of inverters makes a falling-edge flop. Anything
# else on the way stops the check, since the edge would be a guess.
set clock_parities [dict create]

proc clock_parity {net} {
    global clock_parities
    if {$net eq "NULL"} {
        error "check: a clock pin on no net"
    }
    set name [$net getName]
    if {[dict exists $clock_parities $name]} {
        return [dict get $clock_parities $name]
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "check: clock net $name has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[[$driver getMaster] isPad]} {
        set port [[$driver findITerm pad] getNet]
        if {$port eq "NULL" || [$port getName] ne "clk"} {
            error "check: clock net $name comes from the pad [$driver getName], not from clk"
        }
        set parity 0
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set parity [clock_parity [[$driver findITerm A] getNet]]
    } elseif {[string match sg13g2_inv_* $master]} {
        set parity [expr {1 - [clock_parity [[$driver findITerm A] getNet]]}]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
        set parity [clock_parity [[$driver findITerm CLK] getNet]]
    } elseif {[string match sg13g2_mux2_* $master]} {
        set parity [clock_parity [[$driver findITerm A1] getNet]]
    } else {
        error "check: clock net $name is driven by $master ([$driver getName])"
    }
    dict set clock_parities $name $parity
    return $parity
}

proc is_falling {inst} {
    return [clock_parity [[$inst findITerm CLK] getNet]]
}

# A synchronizer's first stage: sync_2ff names it stage1_q, and in a
# reset_sync it is the flop that feeds another flop of the same instance.
proc is_first_stage {inst} {
    set name [$inst getName]
    if {[regexp {stage1_q} $name]} {
        return 1
    }
    if {[regexp {^(.*reset_sync)[./]} $name -> prefix]} {
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            set load [$iterm getInst]
            if {$load ne $inst && [[$iterm getMTerm] getName] eq "D" && [string first $prefix [$load getName]] == 0} {
                return 1
            }
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# A link is traced through buffers, delay cells and inverter pairs to the next
# SCD pin or to the scan_out pad.
proc scan_loads {net} {
    set found {}
    set nets [list [list $net 0]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        lassign $current current inverted
        foreach iterm [$current getITerms] {
            set inst   [$iterm getInst]
            set pin    [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD" && !$inverted} {
                lappend found $iterm
            } elseif {$pin eq "c2p" && !$inverted && [[$inst getMaster] isPad]
                      && [string match scan_out* [[[$inst findITerm pad] getNet] getName]]} {
                lappend found $iterm
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && $pin eq "A"} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} {
                    lappend nets [list $out $inverted]
                }
            } elseif {[string match sg13g2_inv_* $master] && $pin eq "A"} {
                # Timing repair may split a net with an inverter pair
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend nets [list $out [expr {!$inverted}]]
                }
            }
        }
    }
    return $found
}

# Returns the flops of chain k from scan_in[k] on, and the fault that ended
# the trace before scan_out[k], if any. Flops already seen are a fault.
proc trace_chain {block chain seen_name} {
    upvar $seen_name seen
    set net   [pad_core_net $block "scan_in\[$chain\]" p2c]
    set flops {}
    while {1} {
        if {$net eq "NULL"} {
            return [list $flops "an open net"]
        }
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            return [list $flops "[llength $loads] scan loads on [$net getName]"]
        }
        set iterm [lindex $loads 0]
        set inst  [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "c2p"} {
            set port [[[$inst findITerm pad] getNet] getName]
            if {$port ne "scan_out\[$chain\]"} {
                return [list $flops "it ends on $port"]
            }
            return [list $flops ""]
        }
        if {[dict exists $seen [$inst getName]]} {
            return [list $flops "[$inst getName] is in two chains or a loop"]
        }
        dict set seen [$inst getName] $chain
        lappend flops $inst
        set net [[$inst findITerm Q] getNet]
    }
}

# Each group of falling-edge flops behind a rising-edge flop takes its bit in
# the same shift cycle as that flop, so it shortens the shift by one cycle.
proc falling_groups {flops} {
    set groups 0
    set rising 0
    foreach inst $flops {
        if {[is_falling $inst]} {
            if {$rising} {
                incr groups
            }
            set rising 0
        } else {
            set rising 1
        }
    }
    return $groups
}
