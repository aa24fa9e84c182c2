# ============================================================================
# scan_chains.tcl
# Stitches seven balanced scan chains by location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan pads
# ----------------------------------------------------------------------------
# Chain k runs from scan_in[k] to scan_out[k]. The pad's core-side net is
# made where synthesis left the pin open.
proc pad_core_net {block port pin} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set pad [$iterm getInst]
        if {[[$pad getMaster] isPad]} {
            set core_pin [$pad findITerm $pin]
            if {[$core_pin getNet] eq "NULL"} {
                $core_pin connect [odb::dbNet_create $block "[$pad getName]_$pin"]
            }
            return $core_pin
        }
    }
    error "scan: port $port reaches no pad cell"
}

set chain_inputs  {}
set chain_outputs {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend chain_inputs  [pad_core_net $block "scan_in\[$chain\]"  p2c]
    lappend chain_outputs [pad_core_net $block "scan_out\[$chain\]" c2p]
}

# ----------------------------------------------------------------------------
# Scan flops and their kinds
# ----------------------------------------------------------------------------
# A flop's domain is the clock mux or pad that its clock comes from, traced
# back through buffers, inverters and clock gates.
proc clock_root {net} {
    global clock_roots
    set name [$net getName]
    if {[dict exists $clock_roots $name]} {
        return [dict get $clock_roots $name]
    }
    set root $name
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match *clock_mux* [$inst getName]] || [[$inst getMaster] isPad]} {
            set root [$inst getName]
            continue
        }
        foreach input [$inst getITerms] {
            if {[[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} {
                set root [clock_root [$input getNet]]
            }
        }
    }
    dict set clock_roots $name $root
    return $root
}

# Flops clocked through an inverter sample on the falling edge. Every chain
# starts and ends on a rising-edge flop, so scan_in and scan_out keep a whole
# shift period against their 18 ns budgets, and a falling-edge flop inside a
# chain takes a half-cycle path from the rising-edge flop before it. A
# synchronizer's first stage may not end a chain: sync_2ff names it stage1_q,
# and in a reset_sync it is the flop that feeds another flop of the same
# instance.
set flops         {}
set falling       [dict create]
set first_stage   [dict create]
set domain        [dict create]
set domain_size   [dict create]
set clock_drivers [dict create]
set clock_roots   [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    lappend flops $inst
    set name [$inst getName]

    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $clock_drivers $clock_net]} {
        dict set clock_drivers $clock_net ""
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set clock_drivers $clock_net [[[$iterm getInst] getMaster] getName]
            }
        }
    }
    if {[string match sg13g2_inv_* [dict get $clock_drivers $clock_net]]} {
        dict set falling $name 1
    }
    dict set domain $name [clock_root $clock_net]
    dict incr domain_size [dict get $domain $name]

    if {[regexp {stage1_q} $name]} {
        dict set first_stage $name 1
    } elseif {[regexp {^(.*reset_sync)[./]} $name -> prefix]} {
        set q_net [[$inst findITerm Q] getNet]
        foreach iterm [$q_net getITerms] {
            set load [$iterm getInst]
            if {$load ne $inst && [[$iterm getMTerm] getName] eq "D"
                    && [string first $prefix [$load getName]] == 0} {
                dict set first_stage $name 1
            }
        }
    }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
    error "scan: $flop_count scan flops, fewer than $scan_chain_count chains"
}

# ----------------------------------------------------------------------------
# Slices by location
# ----------------------------------------------------------------------------
# The core is cut into as many upright slices of equal flop count as there
# are chains. Each chain climbs the west half of its slice and comes down the
# east half in stripes of serpentine order, so it starts and ends near the
# south pads. Slices go to the chains in the order of their scan_in pads.
# Within a chain the clock domains follow one another, so that a chain changes
# clock tree only a few times, and the falling-edge flops keep their places in
# their domain. The first rising-edge flop is then moved to the head, and the
# last rising-edge flop that is not a synchronizer's first stage to the tail.
set stripe [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set by_x   {}
foreach item [lsort -integer -index 0 [lmap inst $flops {list [lindex [$inst getLocation] 0] $inst}]] {
    lappend by_x [lindex $item 1]
}

set pad_order {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set pad [[lindex $chain_inputs $chain] getInst]
    lappend pad_order [list $chain [lindex [$pad getLocation] 0]]
}
set pad_order [lsort -integer -index 1 $pad_order]

set domain_order [dict keys [lsort -integer -index 1 -stride 2 $domain_size]]
set chains [dict create]
set start  0
for {set slice 0} {$slice < $scan_chain_count} {incr slice} {
    set end     [expr {($slice + 1) * $flop_count / $scan_chain_count}]
    set members [lrange $by_x $start [expr {$end - 1}]]
    set start   $end

    set half    [expr {[llength $members] / 2}]
    set order   {}
    foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] direction {up down} {
        set keyed {}
        foreach inst $part {
            lassign [$inst getLocation] x y
            set band [expr {$y / $stripe}]
            if {$direction eq "down"} {
                set band [expr {-$band}]
            }
            set along [expr {($band % 2) ? -$x : $x}]
            lappend keyed [list $band $along $inst]
        }
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend order [lindex $item 2]
        }
    }

    set ranked {}
    foreach inst $order {
        lappend ranked [list [lsearch $domain_order [dict get $domain [$inst getName]]] $inst]
    }
    set order [lmap item [lsort -integer -index 0 $ranked] {lindex $item 1}]

    set first 0
    while {$first < [llength $order] && [dict exists $falling [[lindex $order $first] getName]]} {
        incr first
    }
    set last [expr {[llength $order] - 1}]
    while {$last > $first && ([dict exists $falling [[lindex $order $last] getName]]
                              || [dict exists $first_stage [[lindex $order $last] getName]])} {
        incr last -1
    }
    if {$last <= $first} {
        error "scan: slice $slice holds fewer than two rising-edge flops to start and end a chain"
    }
    set head  [lindex $order $first]
    set tail  [lindex $order $last]
    set order [concat [list $head] [lreplace [lreplace $order $last $last] $first $first] [list $tail]]

    dict set chains [lindex $pad_order $slice 0] $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set lengths {}
dict for {chain order} [lsort -stride 2 -integer -index 0 $chains] {
    set previous [[lindex $chain_inputs $chain] getNet]
    foreach inst $order {
        set scan_in [$inst findITerm SCD]
        $scan_in disconnect
        $scan_in connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    set scan_out [lindex $chain_outputs $chain]
    set tie_net  [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1} {
        foreach iterm [$tie_net getITerms] {
            if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$tie_net getITerms]] == 0} {
            odb::dbNet_destroy $tie_net
        }
    }

    set head [lindex $order 0]
    set tail [lindex $order end]
    foreach edge_flop [list $head $tail] {
        if {[dict exists $falling [$edge_flop getName]]} {
            error "scan: chain $chain starts or ends on the falling-edge flop [$edge_flop getName]"
        }
    }
    if {[dict exists $first_stage [$tail getName]]} {
        error "scan: chain $chain ends on the synchronizer stage [$tail getName]"
    }
    lappend lengths [llength $order]
    set lagging  0
    set groups   0
    set changes  0
    set previous ""
    set rising   1
    foreach inst $order {
        set name [$inst getName]
        if {[dict exists $falling $name]} {
            incr lagging
            if {$rising} {
                incr groups
            }
            set rising 0
        } else {
            set rising 1
        }
        if {$previous ne "" && [dict get $domain $name] ne $previous} {
            incr changes
        }
        set previous [dict get $domain $name]
    }
    puts [format "scan: chain %d  %5d flops, %d falling-edge in %d groups, %d clock changes" \
        $chain [llength $order] $lagging $groups $changes]
    puts "scan: chain $chain  head [$head getName], tail [$tail getName]"
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest > (1.0 + $scan_balance) * $shortest} {
    error "scan: chains of $shortest to $longest flops differ by more than [expr {100 * $scan_balance}]%"
}
puts "scan: $flop_count flops in $scan_chain_count chains of $shortest to $longest, [dict size $falling] falling-edge, [dict size $first_stage] first synchronizer stages"
