# ============================================================================
# macros.tcl
# Fourteen SRAMs in five rows, pins facing their channels
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Rows, west to east
# ----------------------------------------------------------------------------
# The LEF has every signal pin on the bottom edge: R0 faces them south and
# MX north.
set macro_rows {}
dict for {name place} $macro_plan {
    lassign $place row column side
    dict lappend macro_rows row$row [list $column $name [expr {$side eq "south" ? "R0" : "MX"}]]
}

proc sram_instance {block master name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master
                && [regexp "u_mem_${name}\[./\]u_macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] instances of $master for u_mem_$name"
    }
    return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# Placement on the track grid
# ----------------------------------------------------------------------------
# The east column stands at the core's east edge, where a halo would carry
# no wire, and the two routing gaps share that width: the wires between
# channel E and band M filled both 60 um gaps (about 246 vertical wires
# each on Metal2 and Metal4 at row 2) and overflowed the global route there.
set core_box      [$block getCoreArea]
set macro_gap     [expr {([$core_box dx] / double($dbu) - $west_strip_width - $macro_halo_x - 3.0 * $macro_width) / 2.0}]
set gap_halo_x    [expr {$macro_gap / 2.0}]
puts [format "macros: routing gaps of %.2f um, the east column at the core edge" $macro_gap]

set placed_macros {}
set pitch_x_dbu   [expr {round($track_pitch_x * $dbu)}]
set pitch_y_dbu   [expr {round($track_pitch_y * $dbu)}]
dict for {band members} $macro_rows {
    lassign [dict get $floorplan_bands $band] first_row last_row
    set band_bottom [expr {round(($core_y + $first_row * $row_height) * $dbu)}]
    set band_top    [expr {round(($core_y + $last_row * $row_height) * $dbu)}]
    set margin_y    [expr {($band_top - $band_bottom - round($macro_height * $dbu)) / 2.0}]
    set y           [expr {$band_bottom + round($margin_y / $pitch_y_dbu) * $pitch_y_dbu}]
    foreach member [lsort -integer -index 0 $members] {
        lassign $member column name orientation
        set inst [sram_instance $block $sram_master $name]
        set column_x [expr {round(($core_x + $west_strip_width + $macro_halo_x + $column * ($macro_width + $macro_gap)) * $dbu)}]
        set x [expr {int(floor($column_x / double($pitch_x_dbu))) * $pitch_x_dbu}]
        if {$column == 0} {
            set x [expr {int(ceil($column_x / double($pitch_x_dbu))) * $pitch_x_dbu}]
        }
        place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        create_blockage -region [list \
            [expr {[$box xMin] / double($dbu) - $gap_halo_x}] [expr {$band_bottom / double($dbu)}] \
            [expr {min([$box xMax] / double($dbu) + $gap_halo_x, [$core_box xMax] / double($dbu))}] \
            [expr {$band_top / double($dbu)}]]
        lappend placed_macros $inst $band $orientation
        puts [format "macros: u_mem_%-2s %-4s %s at (%.2f, %.2f)" $name $band $orientation \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

cut_rows -halo_width_x $gap_halo_x -halo_width_y $macro_halo_y

# Spare sites in the strips, kept free until the groups are placed
if {$spare_site_width > 0} {
    set columns      [expr {int(ceil([$core_box dx] / ($spare_pitch * $dbu)))}]
    set column_pitch [expr {[$core_box dx] / double($dbu) / $columns}]
    foreach band {north_strip seam_strip south_strip} {
        lassign [dict get $floorplan_bands $band] first_row last_row
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[$core_box xMin] / double($dbu) + ($column + 0.5) * $column_pitch}]
            create_blockage -region [list [expr {$x - $spare_site_width / 2.0}] [expr {$core_y + $first_row * $row_height}] \
                [expr {$x + $spare_site_width / 2.0}] [expr {$core_y + $last_row * $row_height}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------
set core         [$block getCoreArea]
set grid         [[ord::get_db_tech] getManufacturingGrid]
set macro_faults {}
set boxes        {}
foreach {inst band orientation} $placed_macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend macro_faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] % $pitch_x_dbu || [$box yMin] % $pitch_y_dbu} {
        lappend macro_faults "$name is off the track grid"
    }
    if {[$inst getOrient] ne $orientation} {
        lappend macro_faults "$name is [$inst getOrient], not $orientation"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend macro_faults "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $macro_faults] > 0} {
    error "macros: illegal macro placement: [join $macro_faults {; }]"
}
puts "macros: [llength $boxes] macros placed legally"
