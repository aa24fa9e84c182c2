# ============================================================================
# check_physical.tcl
# Utilization, decaps, spare reach and unloaded cells of a layout
# ============================================================================

source flow/settings.tcl
source flow/loads.tcl

# ----------------------------------------------------------------------------
# Targets and measuring steps
# ----------------------------------------------------------------------------
set utilization_slack 0.01
set decap_share_min   0.05
set spare_share       0.02
set spare_share_slack 0.005
set spare_reach_max   200.0

# Spare cells closer than this to one another form one group
set spare_group_gap   20.0
set reach_grid_step   10.0

set failures 0

proc verdict {name passed message} {
    if {$passed} {
        puts [format "physical: %-12s PASS  %s" $name $message]
    } else {
        puts [format "physical: %-12s FAIL  %s" $name $message]
        incr ::failures
    }
}

foreach variable {CHECK_DEF CHECK_SUMMARY} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        error "physical: cannot read [expr {[info exists ::env($variable)] ? $::env($variable) : $variable}]"
    }
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
set db [odb::dbDatabase_create]
odb::read_lef $db $tech_lef
foreach lef $cell_lefs {
    odb::read_lef $db $lef
}
set chip [odb::read_def [$db getTech] $::env(CHECK_DEF)]
if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "physical: cannot read $::env(CHECK_DEF)"
}
set block [$chip getBlock]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc root {index} {
    while {[lindex $::parent $index] != $index} {
        set index [lindex $::parent $index]
    }
    return $index
}

set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} {
    error "physical: $::env(CHECK_DEF) has no rows, so no core area"
}

set row_height 0.0
set rows_area  0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_area [expr {$rows_area + [um [$box dx]] * [um [$box dy]]}]
    if {[[$row getSite] getName] eq $core_site} {
        set row_height [um [[$row getSite] getHeight]]
    }
}
if {$row_height <= 0.0} {
    error "physical: no row of site $core_site in $::env(CHECK_DEF)"
}

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------
# Synthesized cell area over the core less each macro's keep-out, which is
# the macro widened by half a routing gap a side and as tall as its band of
# whole rows, as the floorplan sizes the core.
set summary   [open $::env(CHECK_SUMMARY)]
set cell_area ""
set line_number 0
while {[gets $summary line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#.*)?$} $line]} {
        continue
    }
    if {![regexp {^(\S+)\s+(\S+)$} $line -> key value]} {
        close $summary
        error "physical: line $line_number of $::env(CHECK_SUMMARY) not understood: $line"
    }
    if {$key eq "cell_area_um2"} {
        if {![string is double -strict $value]} {
            close $summary
            error "physical: cell_area_um2 in $::env(CHECK_SUMMARY) is not a number: $value"
        }
        set cell_area $value
    }
}
close $summary
if {$cell_area eq ""} {
    error "physical: no cell_area_um2 in $::env(CHECK_SUMMARY)"
}

set macro_halo_x [expr {$routing_gap / 2.0}]
set macros       {}
set keepout_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set box [$inst getBBox]
    lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set band_height [expr {ceil(([um [$box getDY]] + 2.0 * $macro_halo_y) / $row_height) * $row_height}]
    set keepout_area [expr {$keepout_area + ([um [$box getDX]] + 2.0 * $macro_halo_x) * $band_height}]
}
if {[llength $macros] != 14} {
    error "physical: $::env(CHECK_DEF) holds [llength $macros] instances of $sram_master, not 14"
}

# The outline was sized at RTL freeze for the target. Release 2.0's clock
# gates replace enable multiplexers, so the measured figure may lie below it.
set row_area    [expr {[um [$core dx]] * [um [$core dy]] - $keepout_area}]
set utilization [expr {$cell_area / $row_area}]
verdict utilization [expr {$utilization <= $target_utilization + $utilization_slack}] \
    [format "%.2f%%: %.0f um2 of synthesized cells over %.0f um2 of rows, at most %.0f%% + %.0f point" \
        [expr {100.0 * $utilization}] $cell_area $row_area [expr {100.0 * $target_utilization}] \
        [expr {100.0 * $utilization_slack}]]

# ----------------------------------------------------------------------------
# Decap share of the row area
# ----------------------------------------------------------------------------
set decap_area     0.0
set decap_count    0
set instance_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
        continue
    }
    set name [$master getName]
    if {[string match sg13g2_decap_* $name]} {
        incr decap_count
        set decap_area [expr {$decap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    } elseif {![regexp {^sg13g2_(fill|antenna)} $name]} {
        incr instance_count
    }
}
if {$decap_count == 0} {
    verdict decap 0 "none found (sg13g2_decap_*), at least [expr {round(100 * $decap_share_min)}]% of the row area needed"
} else {
    set decap_share [expr {$decap_area / $rows_area}]
    verdict decap [expr {$decap_share >= $decap_share_min}] \
        [format "%.2f%%: %d cells, %.0f um2 of %.0f um2 of rows, at least %.0f%%" \
            [expr {100.0 * $decap_share}] $decap_count $decap_area $rows_area [expr {100.0 * $decap_share_min}]]
}

# ----------------------------------------------------------------------------
# Spare-cell groups
# ----------------------------------------------------------------------------
# A spare cell is used once a patch has connected one of its pins: an input
# off the ties or an output with a net. Unused cells keep every input tied.
proc tied_input {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    if {[$net getSigType] in {POWER GROUND}} {
        return 1
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set spares      {}
set spare_groups {}
set spare_count 0
set unplaced    {}
set untied      {}
set group_cells [dict create]
set group_used  [dict create]
set group_pins  [dict create]
set ties        {}
foreach inst [$block getInsts] {
    if {![string match u_spare_* [$inst getName]]} {
        continue
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$inst getName]
        continue
    }
    incr spare_count
    set box [$inst getBBox]

    regexp {^(u_spare_[a-z]+_[0-9]+)_} [$inst getName] -> group
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        lappend ties $inst
        continue
    }
    dict incr group_cells $group
    set used   0
    set open   {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            dict incr group_pins $group
            if {[$iterm getNet] eq "NULL"} {
                lappend untied "[$inst getName]/[[$iterm getMTerm] getName] open"
            } elseif {![tied_input $iterm]} {
                set used 1
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {$used} {
        dict lappend group_used $group [$inst getName]
    } else {
        # the reach counts the cells left for the next patch
        lappend spares [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        lappend spare_groups $group
    }
    if {$used && [llength $open] == 0} {
        lappend untied "[$inst getName] drives a net with every input tied"
    }
}

# Each group's ties take its spare inputs in order, tie_fanout at a time, so a
# tie with fewer loads than that share gave loads to a patch.
set tie_fanout 8
set ties_taken {}
foreach tie $ties {
    regexp {^(u_spare_[a-z]+_[0-9]+)_tie_([0-9]+)$} [$tie getName] -> group index
    set share [expr {min($tie_fanout, [dict get $group_pins $group] - $tie_fanout * $index)}]
    set loads 0
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        }
    }
    if {$loads < $share} {
        lappend ties_taken [format "%s (%d of %d loads left)" [$tie getName] $loads $share]
    }
}

set used_count 0
dict for {group names} $group_used {
    incr used_count [llength $names]
    puts [format "physical: spare group %s: %d of %d cells used (%s), %d left" [string range $group 8 end] \
        [llength $names] [dict get $group_cells $group] \
        [join [lmap name $names {string range $name [string length $group]+1 end}] { }] \
        [expr {[dict get $group_cells $group] - [llength $names]}]]
}
puts [format "physical: %d spare cells used in %d groups, %d of %d left" $used_count [dict size $group_used] \
    [expr {[tcl::mathop::+ 0 {*}[dict values $group_cells]] - $used_count}] [tcl::mathop::+ 0 {*}[dict values $group_cells]]]
foreach line $ties_taken {
    puts "physical: tie cell whose loads a patch took: $line"
}

if {[llength $spares] == 0 && [llength $unplaced] == 0} {
    verdict spares 0 [format "none found (u_spare_*), about %.0f%% of the instances needed" [expr {100.0 * $spare_share}]]
    verdict spare_reach 0 [format "none found, no point of the core may lie over %.0f um from a group" $spare_reach_max]
} else {
    # groups by single linkage on the gaps between cell boxes
    set count  [llength $spares]
    set parent {}
    for {set i 0} {$i < $count} {incr i} {
        lappend parent $i
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $spares $i] ax0 ay0 ax1 ay1
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $spares $j] bx0 by0 bx1 by1
            set gap_x [expr {max(0.0, max($ax0, $bx0) - min($ax1, $bx1))}]
            set gap_y [expr {max(0.0, max($ay0, $by0) - min($ay1, $by1))}]
            if {hypot($gap_x, $gap_y) <= $spare_group_gap} {
                lset parent [root $j] [root $i]
            }
        }
    }
    set groups [dict create]
    set group_name [dict create]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $spares $i] x0 y0 x1 y1
        set key [root $i]
        dict set group_name $key [lindex $spare_groups $i]
        if {[dict exists $groups $key]} {
            lassign [dict get $groups $key] gx0 gy0 gx1 gy1 members
            dict set groups $key [list [expr {min($gx0, $x0)}] [expr {min($gy0, $y0)}] \
                                       [expr {max($gx1, $x1)}] [expr {max($gy1, $y1)}] [incr members]]
        } else {
            dict set groups $key [list $x0 $y0 $x1 $y1 1]
        }
    }

    set share      [expr {double($spare_count + [llength $unplaced]) / $instance_count}]
    set share_low  [expr {$spare_share - $spare_share_slack}]
    set share_high [expr {$spare_share + $spare_share_slack}]
    set problems   {}
    if {[llength $unplaced] > 0} {
        lappend problems "[llength $unplaced] unplaced, such as [lindex $unplaced 0]"
    }
    if {[llength $untied] > 0} {
        lappend problems "[llength $untied] open spare inputs or used cells with every input tied, such as [lindex $untied 0]"
    }
    if {$share < $share_low || $share > $share_high} {
        lappend problems [format "share outside %.1f%% to %.1f%%" [expr {100.0 * $share_low}] [expr {100.0 * $share_high}]]
    }
    verdict spares [expr {[llength $problems] == 0}] \
        [format "%d cells in %d groups, %.2f%% of %d instances%s" \
            [expr {$spare_count + [llength $unplaced]}] [dict size $group_cells] [expr {100.0 * $share}] $instance_count \
            [expr {[llength $problems] ? ", but [join $problems {, }]" : ", unused inputs tied"}]]

    # farthest grid point of the core outside the macros from its nearest group
    set group_reach [dict create]
    set worst       0.0
    set worst_point {0 0}
    set points      0
    set x0 [um [$core xMin]]
    set y0 [um [$core yMin]]
    set x1 [um [$core xMax]]
    set y1 [um [$core yMax]]
    for {set x [expr {$x0 + $reach_grid_step / 2.0}]} {$x < $x1} {set x [expr {$x + $reach_grid_step}]} {
        for {set y [expr {$y0 + $reach_grid_step / 2.0}]} {$y < $y1} {set y [expr {$y + $reach_grid_step}]} {
            set inside 0
            foreach macro $macros {
                lassign $macro mx0 my0 mx1 my1
                if {$x >= $mx0 && $x <= $mx1 && $y >= $my0 && $y <= $my1} {
                    set inside 1
                    break
                }
            }
            if {$inside} {
                continue
            }
            incr points
            set nearest Inf
            dict for {key group} $groups {
                lassign $group gx0 gy0 gx1 gy1
                set distance [expr {hypot(max(0.0, $gx0 - $x, $x - $gx1), max(0.0, $gy0 - $y, $y - $gy1))}]
                if {$distance < $nearest} {
                    set nearest     $distance
                    set nearest_key $key
                }
            }
            set name [dict get $group_name $nearest_key]
            if {![dict exists $group_reach $name] || $nearest > [dict get $group_reach $name]} {
                dict set group_reach $name $nearest
            }
            if {$nearest > $worst} {
                set worst       $nearest
                set worst_point [list $x $y]
            }
        }
    }
    dict for {group names} $group_used {
        if {[dict exists $group_reach $group]} {
            puts [format "physical: spare group %s reaches %.0f um with the cells it has left" \
                [string range $group 8 end] [dict get $group_reach $group]]
        } else {
            puts "physical: spare group [string range $group 8 end] has no cell left and reaches nothing"
        }
    }
    verdict spare_reach [expr {$points > 0 && $worst <= $spare_reach_max}] \
        [format "farthest core point %.0f um from a group's unused cells, at (%.0f, %.0f), of %d points on a %.0f um grid, at most %.0f" \
            $worst {*}$worst_point $points $reach_grid_step $spare_reach_max]
}

# ----------------------------------------------------------------------------
# Cells without a load
# ----------------------------------------------------------------------------
set unloaded [unloaded_cells $block]
verdict loads [expr {[llength $unloaded] == 0}] \
    [format "%d standard cells without a load outside the spare groups%s" [llength $unloaded] \
        [expr {[llength $unloaded] ? ", such as [[lindex $unloaded 0] getName]" : ""}]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
    puts "physical: $failures measures failed on $::env(CHECK_DEF)"
    exit 1
}
puts "physical: every measure met on $::env(CHECK_DEF)"
