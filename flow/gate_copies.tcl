# ============================================================================
# gate_copies.tcl
# Register clock gates beside their register groups
# ============================================================================

# Placement puts a register clock gate near the logic of its enable, which
# one net shares with several gates. A gate whose registers lie far from it
# gets a long tree below it, which routing makes later than the tree builder
# planned (runs/clock_2_1.rst, part 1). Moving all 562 gates (attempt A7)
# lengthened their enable nets and raised the global route's overflow from
# 2,451 to 3,985 tracks, so only gates that reach a register over 0.8
# gate_reach are touched.
#
# Such a gate's registers are split into groups, each within 0.8 gate_reach
# of its median place: a group that reaches further is cut in two by
# 2-means from its two farthest registers, until every group fits. The gate
# stays with its largest group and moves to its median, and every other
# group gets a copy of the gate at its median, on the same clock, enable and
# test enable. The fifth of the reach left over is for legalization and the
# later repairs: with gates touched only beyond gate_reach, layout attempt G2
# left clockgate$_53, placed 299.9 um from a register, at 301 um after
# legalization.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach_limit [expr {$gate_reach * $dbu}]
set group_limit [expr {0.8 * $reach_limit}]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
proc median_place {sinks} {
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set middle [expr {[llength $sinks] / 2}]
    return [list [lindex $xs $middle] [lindex $ys $middle]]
}

proc group_reach {sinks place} {
    lassign $place px py
    set reach 0
    foreach sink $sinks {
        lassign $sink pin x y
        set reach [expr {max($reach, abs($x - $px) + abs($y - $py))}]
    }
    return $reach
}

proc farthest {sinks px py} {
    set best [lindex $sinks 0]
    set distance -1
    foreach sink $sinks {
        lassign $sink pin x y
        set here [expr {abs($x - $px) + abs($y - $py)}]
        if {$here > $distance} {
            set distance $here
            set best $sink
        }
    }
    return $best
}

# Sinks are {iterm x y}; returns a list of groups
proc split_groups {sinks limit} {
    set place [median_place $sinks]
    if {[llength $sinks] < 2 || [group_reach $sinks $place] <= $limit} {
        return [list $sinks]
    }
    set first [farthest $sinks {*}$place]
    set second [farthest $sinks [lindex $first 1] [lindex $first 2]]
    set centres [list [lrange $first 1 2] [lrange $second 1 2]]
    for {set round 0} {$round < 10} {incr round} {
        set parts [list {} {}]
        foreach sink $sinks {
            lassign $sink pin x y
            set distances [lmap centre $centres {
                expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}
            }]
            set side [expr {[lindex $distances 1] < [lindex $distances 0] ? 1 : 0}]
            lset parts $side [concat [lindex $parts $side] [list $sink]]
        }
        if {[llength [lindex $parts 0]] == 0 || [llength [lindex $parts 1]] == 0} {
            break
        }
        set centres [lmap part $parts {median_place $part}]
    }
    if {[llength [lindex $parts 0]] == 0 || [llength [lindex $parts 1]] == 0} {
        return [list $sinks]
    }
    return [concat [split_groups [lindex $parts 0] $limit] [split_groups [lindex $parts 1] $limit]]
}

# ----------------------------------------------------------------------------
# Moves and copies
# ----------------------------------------------------------------------------
set moved_gates  0
set copied_gates 0
set copies       0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_slgcp* [$master getName]] || [string match $macro_clock_gate [$inst getName]]} {
        continue
    }
    set gclk_net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gclk_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {[llength $sinks] == 0 || [group_reach $sinks [$inst getLocation]] <= $group_limit} {
        continue
    }

    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} \
        [split_groups $sinks $group_limit]]
    $inst setLocation {*}[median_place [lindex $groups 0]]
    $inst setPlacementStatus PLACED
    if {[llength $groups] == 1} {
        incr moved_gates
        continue
    }

    incr copied_gates
    set number 0
    foreach group [lrange $groups 1 end] {
        incr number
        set name "[$inst getName]_copy$number"
        set copy [odb::dbInst_create $block $master $name]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "${name}_gclk"]
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation {*}[median_place $group]
        $copy setPlacementStatus PLACED
        incr copies
    }
}
detailed_placement
check_placement
puts [format "cts: %d register clock gates reaching over %.0f um moved beside their registers" $moved_gates [expr {$group_limit / $dbu}]]
puts [format "cts: %d gates whose registers stand in groups over %.0f um from one median get %d copies" $copied_gates [expr {$group_limit / $dbu}] $copies]

# ----------------------------------------------------------------------------
# Reach after the moves
# ----------------------------------------------------------------------------
set far_gates 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]] || [string match $macro_clock_gate [$inst getName]]} {
        continue
    }
    set sinks {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set reach [group_reach $sinks [$inst getLocation]]
    if {$reach > $reach_limit} {
        incr far_gates
        puts [format "cts: gate %s reaches %.0f um over %d registers" [$inst getName] [expr {$reach / double($dbu)}] [llength $sinks]]
    }
}
puts "cts: $far_gates register clock gates reach a register over $gate_reach um away"
