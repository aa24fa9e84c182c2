# ============================================================================
# region_image.tcl
# Picture of a patch's cells and nets on the layout
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# Cells and nets of the patch, the nets it left included
set cells {}
set nets  {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
    set line [string trim $line]
    if {[regexp {^cell\s+(\S+)\s+group} $line -> cell]} {
        lappend cells $cell
    } elseif {[llength $cells] > 0 && [regexp {^\S+\s+(\S+)(?:\s+was\s+(\S+))?$} $line -> net was]} {
        foreach name [list $net $was] {
            if {$name ne "" && ![string match u_spare_*_tie_*_lo $name] && $name ni $nets} {
                lappend nets $name
            }
        }
    }
}
close $patch

# Region: the patch's cells with a margin
set x0 Inf
set y0 Inf
set x1 -Inf
set y1 -Inf
foreach name $cells {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "image: no cell $name"
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
    set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]])}]
    set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
    set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]])}]
}
set margin 60.0
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts "image: [llength $cells] cells and [llength $nets] nets in [format {%.0f %.0f %.0f %.0f} {*}$area] um"

set draw {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/TopMetal1" visible false
    gui::set_display_controls "Layers/TopMetal2" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name $cells {
        select -type Inst -name [string map {[ \\[ ] \\]} $name] -highlight 0
    }
    foreach name $nets {
        select -type Net -name [string map {[ \\[ ] \\]} $name] -highlight 1
    }
    save_image -area $area -resolution [expr {([lindex $area 2] - [lindex $area 0]) / 2400.0}] $::env(IMAGE_LAYOUT)
}
gui::show $draw false
