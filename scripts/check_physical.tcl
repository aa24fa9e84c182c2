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

set row_area    [expr {[um [$core dx]] * [um [$core dy]] - $keepout_area}]
set utilization [expr {$cell_area / $row_area}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_slack}] \
    [format "%.2f%%: %.0f um2 of synthesized cells over %.0f um2 of rows, target %.0f%% within %.0f point" \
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
set spares   {}
set unplaced {}
set untied   {}
foreach inst [$block getInsts] {
    if {![string match u_spare_* [$inst getName]]} {
        continue
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$inst getName]
        continue
    }
    set box [$inst getBBox]
    lappend spares [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]

    # every input on a supply net or a tie cell's output
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net  [$iterm getNet]
        set tied 0
        if {$net ne "NULL"} {
            if {[$net getSigType] in {POWER GROUND}} {
                set tied 1
            }
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
        }
        if {!$tied} {
            lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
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
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $spares $i] x0 y0 x1 y1
        set key [root $i]
        if {[dict exists $groups $key]} {
            lassign [dict get $groups $key] gx0 gy0 gx1 gy1 members
            dict set groups $key [list [expr {min($gx0, $x0)}] [expr {min($gy0, $y0)}] \
                                       [expr {max($gx1, $x1)}] [expr {max($gy1, $y1)}] [incr members]]
        } else {
            dict set groups $key [list $x0 $y0 $x1 $y1 1]
        }
    }

    set share      [expr {double($count + [llength $unplaced]) / $instance_count}]
    set share_low  [expr {$spare_share - $spare_share_slack}]
    set share_high [expr {$spare_share + $spare_share_slack}]
    set problems   {}
    if {[llength $unplaced] > 0} {
        lappend problems "[llength $unplaced] unplaced, such as [lindex $unplaced 0]"
    }
    if {[llength $untied] > 0} {
        lappend problems "[llength $untied] inputs not tied, such as [lindex $untied 0]"
    }
    if {$share < $share_low || $share > $share_high} {
        lappend problems [format "share outside %.1f%% to %.1f%%" [expr {100.0 * $share_low}] [expr {100.0 * $share_high}]]
    }
    verdict spares [expr {[llength $problems] == 0}] \
        [format "%d cells in %d groups, %.2f%% of %d instances%s" \
            [expr {$count + [llength $unplaced]}] [dict size $groups] [expr {100.0 * $share}] $instance_count \
            [expr {[llength $problems] ? ", but [join $problems {, }]" : ", inputs tied"}]]

    # farthest grid point of the core outside the macros from its nearest group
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
            foreach group [dict values $groups] {
                lassign $group gx0 gy0 gx1 gy1
                set distance [expr {hypot(max(0.0, $gx0 - $x, $x - $gx1), max(0.0, $gy0 - $y, $y - $gy1))}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $worst} {
                set worst       $nearest
                set worst_point [list $x $y]
            }
        }
    }
    verdict spare_reach [expr {$points > 0 && $worst <= $spare_reach_max}] \
        [format "farthest core point %.0f um from a group, at (%.0f, %.0f), of %d points on a %.0f um grid, at most %.0f" \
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
