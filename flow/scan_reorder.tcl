# ============================================================================
# scan_reorder.tcl
# Orders each scan chain by the built clock tree
# ============================================================================

# The chains are stitched by place before the tree exists, so a link can
# join flops under leaves that share only the top of the tree. In scan shift
# at the fast corner such a link misses hold by the skew between the two
# leaves, and each took a hold cell (runs/clock_2_2.rst, part 1). Once the
# tree stands, each chain keeps its flops, head, tail and order of clock
# domains, and the first and last flop of each domain's run, so the links
# across a domain boundary stay as placed. Between them the flops are taken
# in depth-first order of the tree: the flops under one leaf follow each
# other, then the leaves under one buffer, and so on up. Among sibling
# branches the latest on the estimate comes first, so that a step between
# branches launches from the later one, and among those within
# scan_order_window of it the nearest to the last flop placed.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
proc chain_pad_net {block port pin} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [[[$iterm getInst] findITerm $pin] getNet]
        }
    }
    error "scan: port $port reaches no pad cell"
}

# SCD pins and the scan_out pad reached from a net through buffers and
# inverter pairs
proc chain_loads {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        lassign $current current inverted
        foreach iterm [$current getITerms] {
            set inst   [$iterm getInst]
            set pin    [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD" && !$inverted} {
                lappend found $iterm
            } elseif {$pin eq "c2p" && [[$inst getMaster] isPad]
                      && [string match scan_out* [[[$inst findITerm pad] getNet] getName]]} {
                lappend found $iterm
            } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend pending [list [[$inst findITerm X] getNet] $inverted]
            } elseif {$pin eq "A" && [string match sg13g2_inv_* $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return $found
}

proc chain_flops {block chain} {
    set net [chain_pad_net $block "scan_in\[$chain\]" p2c]
    set flops {}
    while {1} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            error "scan: chain $chain has [llength $loads] scan loads on [$net getName]"
        }
        set iterm [lindex $loads 0]
        if {[[$iterm getMTerm] getName] eq "c2p"} {
            return $flops
        }
        lappend flops [$iterm getInst]
        if {[llength $flops] > 100000} {
            error "scan: chain $chain loops"
        }
        set net [[[$iterm getInst] findITerm Q] getNet]
    }
}

# ----------------------------------------------------------------------------
# Clock tree above a flop
# ----------------------------------------------------------------------------
# Cells from the flop's leaf up to the clock mux or pad of its domain
set tree_parents [dict create]

proc tree_path {inst} {
    global tree_parents
    set path {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set name [$net getName]
        if {![dict exists $tree_parents $name]} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            set above "NULL"
            if {$driver ne "" && ![[$driver getMaster] isPad]} {
                set master [[$driver getMaster] getName]
                if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                    set above [[$driver findITerm A] getNet]
                } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
                    set above [[$driver findITerm CLK] getNet]
                }
            }
            dict set tree_parents $name [list [expr {$driver eq "" ? "" : [$driver getName]}] $above]
        }
        lassign [dict get $tree_parents $name] driver above
        lappend path $driver
        set net $above
    }
    return $path
}

proc tree_levels {first second} {
    set up [tree_path $first]
    set down [tree_path $second]
    for {set index 0} {$index < [llength $up]} {incr index} {
        set shared [lsearch -exact $down [lindex $up $index]]
        if {$shared >= 0} {
            return [expr {max($index, $shared)}]
        }
    }
    return [llength $up]
}

proc flop_place {inst} {
    return [$inst getLocation]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Clock arrivals on the estimate
# ----------------------------------------------------------------------------
set flop_arrivals [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*"] -filter "lib_pin_name == CLK"] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "scan: no clock arrival at [get_full_name $pin]"
    }
    dict set flop_arrivals [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $arrival
}

# ----------------------------------------------------------------------------
# Depth-first order
# ----------------------------------------------------------------------------
# Each node of the tree is a list of its flops; a flop's key is its path
# from the root down.
proc tree_order {flops start} {
    if {[llength $flops] <= 1} {
        return $flops
    }
    set items [lmap inst $flops {list [lreverse [tree_path $inst]] $inst}]
    return [lindex [order_node $items 0 $start] 0]
}

# items: {path inst} with paths that agree up to depth; returns the order
# and the place of its last flop
proc order_node {items depth start} {
    set children [dict create]
    set ends {}
    foreach item $items {
        lassign $item path inst
        if {$depth >= [llength $path]} {
            lappend ends $inst
        } else {
            dict lappend children [lindex $path $depth] $item
        }
    }
    set order {}
    set place $start

    # Flops on this net, nearest first
    while {[llength $ends] > 0} {
        set best 0
        set best_distance -1
        for {set index 0} {$index < [llength $ends]} {incr index} {
            set here [distance $place [flop_place [lindex $ends $index]]]
            if {$best_distance < 0 || $here < $best_distance} {
                set best $index
                set best_distance $here
            }
        }
        set inst [lindex $ends $best]
        set ends [lreplace $ends $best $best]
        lappend order $inst
        set place [flop_place $inst]
    }

    # Branches below, latest first, then nearest centre
    set centres  [dict create]
    set arrivals [dict create]
    dict for {child members} $children {
        set sx 0
        set sy 0
        set latest 0.0
        foreach item $members {
            set inst [lindex $item 1]
            lassign [flop_place $inst] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            set latest [expr {max($latest, [dict get $::flop_arrivals [$inst getName]])}]
        }
        dict set centres $child [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
        dict set arrivals $child $latest
    }
    while {[dict size $children] > 0} {
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        set best ""
        set best_distance -1
        dict for {child centre} $centres {
            if {[dict get $arrivals $child] < $latest - $::scan_order_window} {
                continue
            }
            set here [distance $place $centre]
            if {$best_distance < 0 || $here < $best_distance} {
                set best $child
                set best_distance $here
            }
        }
        lassign [order_node [dict get $children $best] [expr {$depth + 1}] $place] part place
        lappend order {*}$part
        dict unset children $best
        dict unset centres $best
        dict unset arrivals $best
    }
    return [list $order $place]
}

# ----------------------------------------------------------------------------
# Link figures
# ----------------------------------------------------------------------------
proc is_falling_flop {inst} {
    set inversions 0
    foreach cell [tree_path $inst] {
        if {$cell ne "" && [string match sg13g2_inv_* [[[[ord::get_db_block] findInst $cell] getMaster] getName]]} {
            incr inversions
        }
    }
    return [expr {$inversions % 2}]
}

proc link_figures {flops} {
    set length 0
    set same_leaf 0
    set far 0
    set groups 0
    set rising 0
    foreach inst $flops {
        if {[is_falling_flop $inst]} {
            if {$rising} {
                incr groups
            }
            set rising 0
        } else {
            set rising 1
        }
    }
    for {set index 1} {$index < [llength $flops]} {incr index} {
        set previous [lindex $flops $index-1]
        set current [lindex $flops $index]
        set length [expr {$length + [distance [flop_place $previous] [flop_place $current]]}]
        set levels [tree_levels $previous $current]
        if {$levels == 0} {
            incr same_leaf
        } elseif {$levels > 3} {
            incr far
        }
    }
    return [list $length $same_leaf $far $groups]
}

# ----------------------------------------------------------------------------
# Reorder
# ----------------------------------------------------------------------------
set totals [dict create before_length 0 after_length 0 before_leaf 0 after_leaf 0 before_far 0 after_far 0]
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops [chain_flops $block $chain]
    if {[llength $flops] < 3} {
        error "scan: chain $chain holds [llength $flops] flops"
    }
    set head [lindex $flops 0]
    set tail [lindex $flops end]

    # Runs of one clock domain between the head and the tail
    set runs {}
    set run {}
    set run_root ""
    foreach inst [lrange $flops 1 end-1] {
        set root [lindex [tree_path $inst] end]
        if {$run ne {} && $root ne $run_root} {
            lappend runs $run
            set run {}
        }
        set run_root $root
        lappend run $inst
    }
    lappend runs $run

    set order [list $head]
    foreach run $runs {
        if {[llength $run] < 3} {
            lappend order {*}$run
            continue
        }
        lappend order [lindex $run 0]
        lappend order {*}[tree_order [lrange $run 1 end-1] [flop_place [lindex $run 0]]]
        lappend order [lindex $run end]
    }
    lappend order $tail
    if {[lsort [lmap inst $order {$inst getName}]] ne [lsort [lmap inst $flops {$inst getName}]]} {
        error "scan: chain $chain lost or gained flops in the new order"
    }

    for {set index 1} {$index < [llength $order] - 1} {incr index} {
        set scan_in [[lindex $order $index] findITerm SCD]
        set previous_q [[[lindex $order $index-1] findITerm Q] getNet]
        if {[$scan_in getNet] ne $previous_q} {
            $scan_in disconnect
            $scan_in connect $previous_q
        }
    }
    set scan_in [$tail findITerm SCD]
    set previous_q [[[lindex $order end-1] findITerm Q] getNet]
    if {[$scan_in getNet] ne $previous_q} {
        $scan_in disconnect
        $scan_in connect $previous_q
    }

    set traced [chain_flops $block $chain]
    if {[lmap inst $traced {$inst getName}] ne [lmap inst $order {$inst getName}]} {
        error "scan: chain $chain does not trace in the new order"
    }
    lassign [link_figures $flops] before_length before_leaf before_far before_groups
    lassign [link_figures $order] after_length after_leaf after_far after_groups
    foreach key {length leaf far} {
        dict incr totals before_$key [set before_$key]
        dict incr totals after_$key [set after_$key]
    }
    lappend lengths [llength $order]
    puts [format "scan: chain %d  %5d flops in %d domain runs, links sharing a leaf %d to %d, over 3 levels apart %d to %d, %.0f to %.0f um, falling-edge groups %d to %d" \
        $chain [llength $order] [llength $runs] $before_leaf $after_leaf $before_far $after_far \
        [expr {$before_length / double($dbu)}] [expr {$after_length / double($dbu)}] $before_groups $after_groups]
    for {set index 1} {$index < [llength $order]} {incr index} {
        set previous [lindex $order $index-1]
        set current [lindex $order $index]
        if {[lindex [tree_path $previous] end] ne [lindex [tree_path $current] end]} {
            puts [format "scan: chain %d  domain boundary at %d, %s to %s, %.0f um" $chain $index \
                [$previous getName] [$current getName] [expr {[distance [flop_place $previous] [flop_place $current]] / double($dbu)}]]
        }
    }
}
puts [format "scan: chains reordered by the tree, links sharing a leaf %d to %d, over 3 levels apart %d to %d, link length %.0f to %.0f um" \
    [dict get $totals before_leaf] [dict get $totals after_leaf] [dict get $totals before_far] [dict get $totals after_far] \
    [expr {[dict get $totals before_length] / double($dbu)}] [expr {[dict get $totals after_length] / double($dbu)}]]
