# ============================================================================
# check_floorplan.tcl
# Holds the layout to the floorplan and scan targets
# ============================================================================

# Two layouts are read side by side, which needs separate databases, so this
# runs in OpenROAD. CHECK_FLOORPLAN_DEF gives the starting utilization before
# scan, CHECK_PLACED_DEF everything else.

source flow/settings.tcl
source scripts/scan_trace.tcl

set failures 0
set checks   0

proc judge {passed message} {
    incr ::checks
    if {$passed} {
        puts "check: pass  $message"
    } else {
        puts "check: FAIL  $message"
        incr ::failures
    }
}

proc um {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set floorplan [load_layout $::env(CHECK_FLOORPLAN_DEF)]
set placed    [load_layout $::env(CHECK_PLACED_DEF)]
set dbu       [$placed getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------
set cell_area 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
        set cell_area [expr {$cell_area + [um $floorplan [$master getWidth]] * [um $floorplan [$master getHeight]]}]
    }
}
set row_area 0.0
foreach row [$floorplan getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um $floorplan [$box dx]] * [um $floorplan [$box dy]]}]
}
set utilization [expr {$row_area > 0 ? $cell_area / $row_area : 0}]
# Clock gates replace enable multiplexers, so the figure may lie below the
# target that sized the outline at RTL freeze
judge [expr {$utilization <= $target_utilization + 0.01}] \
    [format "starting utilization %.2f%% of %.0f um2 of rows, at most %.0f%% + 1 point" \
        [expr {100 * $utilization}] $row_area [expr {100 * $target_utilization}]]

# ----------------------------------------------------------------------------
# Macros: rows, orientation, grid, halos
# ----------------------------------------------------------------------------
# The settings' macro plan gives each macro's row from the north, its column
# and the side that its pin edge must face.
set halo_x      [expr {$routing_gap / 2.0}]
set min_channel 50.0
set core        [$placed getCoreArea]
set core_box    [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set grid        [[[$placed getDb] getTech] getManufacturingGrid]

set macros [dict create]
foreach inst [$placed getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    if {![regexp {u_mem_([a-z][0-9])[./]u_macro$} [$inst getName] -> name]} {
        judge 0 "macro [$inst getName] has no name of the plan"
        continue
    }
    dict set macros $name $inst
}
judge [expr {[dict size $macros] == 14 && [lsort [dict keys $macros]] eq [lsort [dict keys $macro_plan]]}] \
    "fourteen macros u_mem_t0 to u_mem_m1 present ([dict size $macros] found)"

set rows_y  [dict create]
set columns [dict create]
dict for {name inst} $macros {
    lassign [dict get $macro_plan $name] row column side
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]

    judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        "u_mem_$name is fixed ([$inst getPlacementStatus])"
    judge [expr {$x0 >= [$core xMin] && $y0 >= [$core yMin] && $x1 <= [$core xMax] && $y1 <= [$core yMax]}] \
        "u_mem_$name lies inside the core"
    judge [expr {$x0 % $grid == 0 && $y0 % $grid == 0
                 && $x0 % round($track_pitch_x * $dbu) == 0 && $y0 % round($track_pitch_y * $dbu) == 0}] \
        [format "u_mem_%s at (%.3f, %.3f) is on the manufacturing and track grids" $name [um $placed $x0] [um $placed $y0]]

    # pin edge from the placed pin shapes
    set pin_low  $y1
    set pin_high $y0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set pin_low  [expr {min($pin_low, [$pin yMin])}]
        set pin_high [expr {max($pin_high, [$pin yMax])}]
    }
    if {$pin_high - $y0 <= $dbu} {
        set pin_side south
        set edge $y0
    } elseif {$y1 - $pin_low <= $dbu} {
        set pin_side north
        set edge $y1
    } else {
        set pin_side mixed
        set edge $y0
    }
    judge [expr {$pin_side eq $side}] "u_mem_$name ([$inst getOrient]) has its pins on the $pin_side edge, plan $side"

    # depth of free core in front of the pin edge
    set depth [expr {$pin_side eq "north" ? [$core yMax] - $edge : $edge - [$core yMin]}]
    dict for {other other_inst} $macros {
        set other_box [$other_inst getBBox]
        if {$other eq $name || [$other_box xMax] <= $x0 || [$other_box xMin] >= $x1} {
            continue
        }
        if {$pin_side eq "north" && [$other_box yMin] >= $y1} {
            set depth [expr {min($depth, [$other_box yMin] - $edge)}]
        } elseif {$pin_side ne "north" && [$other_box yMax] <= $y0} {
            set depth [expr {min($depth, $edge - [$other_box yMax])}]
        }
    }
    judge [expr {[um $placed $depth] >= $min_channel}] \
        [format "u_mem_%s pins face a channel %.1f um deep, at least %.0f" $name [um $placed $depth] $min_channel]

    # keep-out around the macro, within the core: the east column stands at
    # the core's east edge
    set keepout [list [expr {max($x0 - round($halo_x * $dbu), [$core xMin])}] [expr {$y0 - round($macro_halo_y * $dbu)}] \
                      [expr {min($x1 + round($halo_x * $dbu), [$core xMax])}] [expr {$y1 + round($macro_halo_y * $dbu)}]]
    set covered 0
    foreach blockage [$placed getBlockages] {
        set bbox [$blockage getBBox]
        if {[$bbox xMin] <= [lindex $keepout 0] && [$bbox yMin] <= [lindex $keepout 1]
                && [$bbox xMax] >= [lindex $keepout 2] && [$bbox yMax] >= [lindex $keepout 3]} {
            set covered 1
        }
    }
    judge $covered [format "u_mem_%s has a placement blockage over its %.0f x %.0f um halo" $name $halo_x $macro_halo_y]

    set rows_inside 0
    foreach row [$placed getRows] {
        set row_box [$row getBBox]
        if {[overlaps $keepout [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]]} {
            incr rows_inside
        }
    }
    judge [expr {$rows_inside == 0}] "u_mem_$name has no cell rows within its halo ($rows_inside found)"

    dict lappend rows_y $row [list $column $x0 $x1 $y0]
}

# each column stands at one x in every row
set column_x [dict create]
dict for {row members} $rows_y {
    foreach member $members {
        dict lappend column_x [lindex $member 0] [lindex $member 1]
    }
}
dict for {column xs} $column_x {
    judge [expr {[llength [lsort -unique $xs]] == 1}] \
        [format "column %d stands at one x in every row (%s um)" $column \
            [join [lmap x [lsort -unique -integer $xs] {format %.2f [um $placed $x]}] ", "]]
}

# cells inside any halo
set keepouts {}
dict for {name macro} $macros {
    set mbox [$macro getBBox]
    lappend keepouts [list $name \
        [expr {[$mbox xMin] - round($halo_x * $dbu)}] [expr {[$mbox yMin] - round($macro_halo_y * $dbu)}] \
        [expr {[$mbox xMax] + round($halo_x * $dbu)}] [expr {[$mbox yMax] + round($macro_halo_y * $dbu)}]]
}
set intruders {}
foreach inst [$placed getInsts] {
    if {![[$inst getMaster] isCore]} {
        continue
    }
    set box [$inst getBBox]
    set cx0 [$box xMin]
    set cy0 [$box yMin]
    set cx1 [$box xMax]
    set cy1 [$box yMax]
    foreach keepout $keepouts {
        lassign $keepout name kx0 ky0 kx1 ky1
        if {$cx0 < $kx1 && $kx0 < $cx1 && $cy0 < $ky1 && $ky0 < $cy1} {
            lappend intruders "[$inst getName] in u_mem_$name"
        }
    }
}
judge [expr {[llength $intruders] == 0}] "no cell within a macro halo ([llength $intruders] found[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}])"

# rows north to south, columns west to east, gaps and west strip
set previous_y ""
foreach row {1 2 3 4 5} {
    if {![dict exists $rows_y $row]} {
        continue
    }
    set members [lsort -integer -index 1 [dict get $rows_y $row]]
    judge [expr {[lmap member $members {lindex $member 0}] eq [lsort -integer [lmap member $members {lindex $member 0}]]}] \
        "row $row macros stand west to east in the planned order"
    set y [lindex $members 0 3]
    if {$previous_y ne ""} {
        judge [expr {$y < $previous_y}] "row $row lies south of row [expr {$row - 1}]"
    }
    set previous_y $y
    set west_strip [um $placed [expr {[lindex $members 0 1] - [$core xMin]}]]
    judge [expr {$west_strip >= $west_strip_width + $halo_x - 0.5}] \
        [format "row %d leaves a west strip of %.1f um (strip %.0f and halo %.0f)" $row $west_strip $west_strip_width $halo_x]
    for {set i 1} {$i < [llength $members]} {incr i} {
        set gap [um $placed [expr {[lindex $members $i 1] - [lindex $members [expr {$i - 1}] 2]}]]
        judge [expr {$gap >= $routing_gap - 0.5}] [format "row %d routing gap %d is %.1f um" $row $i $gap]
    }
}

# spare strips north of row 1, at the seam of rows 3 and 4, south of row 5
proc row_edge {macros names side} {
    set edges {}
    foreach name $names {
        if {[dict exists $macros $name]} {
            set box [[dict get $macros $name] getBBox]
            lappend edges [expr {$side eq "top" ? [$box yMax] : [$box yMin]}]
        }
    }
    return $edges
}
set row1_top    [tcl::mathfunc::max {*}[row_edge $macros {t0 h0 t1} top]]
set row3_bottom [tcl::mathfunc::min {*}[row_edge $macros {m1 m0} bottom]]
set row4_top    [tcl::mathfunc::max {*}[row_edge $macros {s0 s1 s2} top]]
set row5_bottom [tcl::mathfunc::min {*}[row_edge $macros {s3 s4 s5} bottom]]
foreach {strip low high halos} [list \
        north $row1_top    [$core yMax]  1 \
        seam  $row4_top    $row3_bottom 2 \
        south [$core yMin] $row5_bottom 1] {
    set height [expr {[um $placed [expr {$high - $low}]] - $halos * $macro_halo_y}]
    judge [expr {$height >= $spare_strip_height - 0.5}] \
        [format "%s spare strip %.1f um high, about %.0f planned" $strip $height $spare_strip_height]
}

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------
set supply_names {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set die        [$placed getDieArea]
set ring_depth [expr {round(($seal_ring_offset + $bond_pad_size + $pad_depth) * $dbu)}]
set sides      [dict create west {} south {} north {} east {}]
set fillers    {}
set corners    0
foreach inst [$placed getInsts] {
    set master [$inst getMaster]
    if {![$master isPad]} {
        continue
    }
    set box [$inst getBBox]
    if {[$master getType] eq "PAD_SPACER"} {
        if {[$master getName] eq $corner_master} {
            incr corners
        } else {
            lappend fillers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
    }
    if {[dict exists $supply_names [$master getName]]} {
        set label [dict get $supply_names [$master getName]]
    } else {
        set label "?"
        set net [[$inst findITerm pad] getNet]
        if {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                set label [$bterm getName]
            }
        }
    }
    if {[$box xMax] <= [$die xMin] + $ring_depth} {
        dict lappend sides west [list [expr {-[$box yMin]}] $label $box]
    } elseif {[$box xMin] >= [$die xMax] - $ring_depth} {
        dict lappend sides east [list [expr {-[$box yMin]}] $label $box]
    } elseif {[$box yMax] <= [$die yMin] + $ring_depth} {
        dict lappend sides south [list [$box xMin] $label $box]
    } else {
        dict lappend sides north [list [$box xMin] $label $box]
    }
}
judge [expr {$corners == 4}] "four corner cells ($corners found)"

set expected_west  {tdm_bclk tdm_fsync tdm_rx[3] tdm_rx[2] tdm_rx[1] tdm_rx[0] VDD VSS
                    tdm_echo[3] tdm_echo[2] tdm_echo[1] tdm_echo[0] tdm_tx[3] tdm_tx[2] tdm_tx[1] tdm_tx[0]}
set expected_south {scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1] scan_in[0] VDD VSS
                    scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1] scan_out[0]}
set expected_north {ring_clk ring_sdi ring_load ring_sdo clk rst_n alarm VDD VDD VSS VSS IOVDD IOVDD IOVSS IOVSS IOVSS}
set expected_east  {test_mode scan_en VDD VDD VSS VSS IOVDD IOVDD IOVDD IOVDD IOVDD IOVSS IOVSS IOVSS IOVSS IOVSS}

set order [dict create]
dict for {side pads} $sides {
    set pads [lsort -integer -index 0 $pads]
    dict set order $side [lmap pad $pads {lindex $pad 1}]
    judge [expr {[llength $pads] == 16}] "$side edge holds [llength $pads] pads, 16 planned"

    # supply pads must not abut another pad
    set abutting {}
    for {set i 1} {$i < [llength $pads]} {incr i} {
        set a [lindex $pads [expr {$i - 1}]]
        set b [lindex $pads $i]
        if {[lindex $a 1] ni {VDD VSS IOVDD IOVSS} && [lindex $b 1] ni {VDD VSS IOVDD IOVSS}} {
            continue
        }
        set box_a [lindex $a 2]
        set box_b [lindex $b 2]
        if {$side in {west east}} {
            set gap  [list [$box_a xMin] [$box_b yMax] [$box_a xMax] [$box_a yMin]]
            set open [expr {[$box_a yMin] - [$box_b yMax]}]
        } else {
            set gap  [list [$box_a xMax] [$box_a yMin] [$box_b xMin] [$box_a yMax]]
            set open [expr {[$box_b xMin] - [$box_a xMax]}]
        }
        set filled 0
        foreach filler $fillers {
            if {$open > 0 && [overlaps $filler $gap]} {
                set filled 1
            }
        }
        if {!$filled} {
            lappend abutting "[lindex $a 1]/[lindex $b 1]"
        }
    }
    judge [expr {[llength $abutting] == 0}] \
        "$side edge: every supply pad has a filler to its neighbours[expr {[llength $abutting] ? ", not $abutting" : ""}]"
}

judge [expr {[lrange [dict get $order west] 0 end] eq [lrange $expected_west 0 end]}] "west pads north to south: [dict get $order west]"
judge [expr {[lrange [dict get $order south] 0 end] eq [lrange $expected_south 0 end]}] "south pads west to east: [dict get $order south]"
judge [expr {[lsort [dict get $order north]] eq [lsort $expected_north]}] "north pads: [dict get $order north]"
judge [expr {[lsort [dict get $order east]] eq [lsort $expected_east]}] "east pads: [dict get $order east]"
set clk_position [lsearch [dict get $order north] clk]
judge [expr {$clk_position >= 6 && $clk_position <= 9}] "clk is pad [expr {$clk_position + 1}] of 16 on the north edge, near the middle"

set bond_pads 0
foreach inst [$placed getInsts] {
    if {[[$inst getMaster] getName] eq $bond_pad_master} {
        incr bond_pads
    }
}
judge [expr {$bond_pads == 64}] "a bond pad on each of the 64 pads ($bond_pads found)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_flops [dict create]
set plain      {}
foreach inst [$placed getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master_name]} {
        dict set scan_flops [$inst getName] $inst
    } elseif {[regexp {^sg13g2_(df|dlh|dll)} $master_name]} {
        lappend plain [$inst getName]
    }
}
judge [expr {[llength $plain] == 0 && [dict size $scan_flops] > 0}] \
    "[dict size $scan_flops] scan flops and [llength $plain] flops without scan"

# Every chain must start and end on a rising-edge flop, and no chain may end
# on a synchronizer's first stage.
set chained [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lassign [trace_chain $placed $chain chained] flops fault
    set length [llength $flops]
    judge [expr {$fault eq "" && $length > 0}] \
        "chain $chain from scan_in\[$chain\] to scan_out\[$chain\]: $length flops[expr {$fault ne "" ? ", but $fault" : ""}]"
    lappend lengths $length
    if {$length == 0} {
        continue
    }

    set head [lindex $flops 0]
    set tail [lindex $flops end]
    set ends {}
    if {[is_falling $head]} {
        lappend ends "starts on the falling-edge [$head getName]"
    }
    if {[is_falling $tail]} {
        lappend ends "ends on the falling-edge [$tail getName]"
    }
    if {[is_first_stage $tail]} {
        lappend ends "ends on the synchronizer stage [$tail getName]"
    }
    set falling 0
    foreach inst $flops {
        incr falling [is_falling $inst]
    }
    judge [expr {[llength $ends] == 0}] \
        [expr {[llength $ends] ? "chain $chain [join $ends {, }]"
               : "chain $chain runs from rising-edge [$head getName] to rising-edge [$tail getName], $falling falling-edge between"}]
}
set total 0
foreach length $lengths {
    incr total $length
}
judge [expr {$total == [dict size $scan_flops] && [dict size $chained] == [dict size $scan_flops]}] \
    "chain lengths add to $total, [dict size $chained] of [dict size $scan_flops] scan flops are in a chain"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
judge [expr {$shortest > 0 && $longest <= (1.0 + $scan_balance) * $shortest}] \
    "chains of $shortest to $longest flops, within [expr {round(100 * $scan_balance)}]%"

# ----------------------------------------------------------------------------
# Signal routing layers
# ----------------------------------------------------------------------------
set tech [[$placed getDb] getTech]
lassign [split $signal_layers -] low_layer high_layer
set low_level  [[$tech findLayer $low_layer] getRoutingLevel]
set high_level [[$tech findLayer $high_layer] getRoutingLevel]
judge [expr {$low_level >= [[$tech findLayer Metal1] getRoutingLevel]
             && $high_level <= [[$tech findLayer Metal5] getRoutingLevel]}] \
    "flow signal layers $signal_layers lie within Metal1 to Metal5"

set def_file [open $::env(CHECK_PLACED_DEF)]
set in_nets  0
set high     {}
while {[gets $def_file line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets && [regexp {(ROUTED|NEW) (TopMetal[12])} $line -> kind layer]} {
        lappend high $layer
    }
}
close $def_file
judge [expr {[llength $high] == 0}] "no signal wire above Metal5 in the layout ([llength $high] found)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "check: $checks checks, $failures failed"
if {$failures > 0} {
    exit 1
}
