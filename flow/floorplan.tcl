# ============================================================================
# floorplan.tcl
# Die, core, rows and tracks from the cell area
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell area and macro size
# ----------------------------------------------------------------------------
set cell_area   0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    } elseif {[$master getName] eq $sram_master} {
        incr macro_count
    }
}
if {$macro_count != 14} {
    error "floorplan: the netlist holds $macro_count instances of $sram_master, not 14"
}

set sram         [[ord::get_db] findMaster $sram_master]
set macro_width  [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $core_site]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Core width
# ----------------------------------------------------------------------------
# Each side halo is half a routing gap, so the gaps are keep-out as a whole.
set macro_halo_x [expr {$routing_gap / 2.0}]
set column_width [expr {$macro_width + 2.0 * $macro_halo_x}]
set core_width   [expr {ceil(($west_strip_width + 3.0 * $column_width) / $site_width) * $site_width}]

# ----------------------------------------------------------------------------
# Core height from the row area
# ----------------------------------------------------------------------------
set band_rows    [expr {int(ceil(($macro_height + 2.0 * $macro_halo_y) / $row_height))}]
set strip_rows   [expr {int(ceil($spare_strip_height / $row_height))}]
set keepout_area [expr {$macro_count * $column_width * $band_rows * $row_height}]
set row_area     [expr {$cell_area / $target_utilization}]
set core_rows    [expr {int(ceil(($row_area + $keepout_area) / $core_width / $row_height))}]

# The outline was fixed at RTL freeze, so later changes of the cell area
# move the utilization, not the rows.
if {$frozen_core_rows ne ""} {
    puts [format "floorplan: %d rows frozen, %d derived from the cell area" $frozen_core_rows $core_rows]
    set core_rows $frozen_core_rows
}
set channel_rows [expr {$core_rows - 5 * $band_rows - 3 * $strip_rows}]
if {$channel_rows < 3 * $strip_rows} {
    error "floorplan: $channel_rows channel rows left, too few for channels E, M and V"
}

set channel_e   [expr {int(round([dict get $channel_shares E] * $channel_rows))}]
set channel_m   [expr {int(round([dict get $channel_shares M] * $channel_rows))}]
set channel_v   [expr {$channel_rows - $channel_e - $channel_m}]
set core_height [expr {$core_rows * $row_height}]

# ----------------------------------------------------------------------------
# Bands from south to north, in rows
# ----------------------------------------------------------------------------
set floorplan_bands [dict create]
set row 0
foreach {band rows} [list \
        south_strip $strip_rows \
        row5        $band_rows \
        channel_v   $channel_v \
        row4        $band_rows \
        seam_strip  $strip_rows \
        row3        $band_rows \
        band_m      $channel_m \
        row2        $band_rows \
        channel_e   $channel_e \
        row1        $band_rows \
        north_strip $strip_rows] {
    dict set floorplan_bands $band [list $row [expr {$row + $rows}]]
    incr row $rows
}

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
# The core corner sits on a common multiple of the site width, the row
# height and both track pitches, so rows, tracks and macros share one grid.
set divisor   [$site getWidth]
set remainder [$site getHeight]
while {$remainder != 0} {
    lassign [list $remainder [expr {$divisor % $remainder}]] divisor remainder
}
set grid_step  [expr {double([$site getWidth]) * [$site getHeight] / $divisor / $dbu}]
set core_x     [expr {ceil($core_margin / $grid_step) * $grid_step}]
set core_y     $core_x
set die_width  [expr {ceil($core_x + $core_width + $core_margin)}]
set die_height [expr {ceil($core_y + $core_height + $core_margin)}]

if {min($die_width, $die_height) < $min_die_edge} {
    error [format "floorplan: die edge %.0f um is below the %.0f um that 16 pads need; rearrange the macros as seven rows of two" \
        [expr {min($die_width, $die_height)}] $min_die_edge]
}

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
    -site      $core_site

# ----------------------------------------------------------------------------
# Tracks and routing layers
# ----------------------------------------------------------------------------
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Outline report
# ----------------------------------------------------------------------------
set row_area_final [expr {$core_width * $core_height - $keepout_area}]
puts [format "floorplan: cell area          %10.0f um2" $cell_area]
puts [format "floorplan: row area needed    %10.0f um2 at %.0f%%" $row_area [expr {100.0 * $target_utilization}]]
puts [format "floorplan: macro keep-out     %10.0f um2 (%d macros, halo %.2f x %.2f um)" \
    $keepout_area $macro_count $macro_halo_x [expr {($band_rows * $row_height - $macro_height) / 2.0}]]
puts [format "floorplan: core               %10.2f x %.2f um at (%.2f, %.2f)" $core_width $core_height $core_x $core_y]
puts [format "floorplan: die                %10.0f x %.0f um" $die_width $die_height]
puts [format "floorplan: channel rows       E %d, M %d, V %d (%.2f, %.2f, %.2f um)" \
    $channel_e $channel_m $channel_v \
    [expr {$channel_e * $row_height}] [expr {$channel_m * $row_height}] [expr {$channel_v * $row_height}]]
puts [format "floorplan: utilization        %10.2f%% of %.0f um2 of rows" \
    [expr {100.0 * $cell_area / $row_area_final}] $row_area_final]
