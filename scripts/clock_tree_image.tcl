# ============================================================================
# clock_tree_image.tcl
# Picture of the clock trees over the floorplan
# ============================================================================
# Shows the drawn wires of the clock nets over the macros and pads, with the
# register clock gates in one colour, the SRAM wrappers' gates in another
# and the trunk's cells (those that drive no register) in a third.

source flow/settings.tcl

foreach variable {IMAGE_DEF IMAGE_LAYOUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "image: $variable is not set"
    }
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]

# Trunk cells: tree cells whose output reaches no register or macro pin
set trunk {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set leaf 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set master [[$load getInst] getMaster]
            if {[$load isInputSignal] && ([$master isBlock] || [string match sg13g2_sdf* [$master getName]])} {
                set leaf 1
            }
        }
    }
    if {!$leaf} {
        lappend trunk [$inst getName]
    }
}
puts "image: [llength $trunk] trunk cells"

set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set ::image_resolution [expr {$die_height / 1600.0}]
set ::image_trunk $trunk

set draw {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/TopMetal1" visible false
    gui::set_display_controls "Layers/TopMetal2" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name $::image_trunk {
        select -type Inst -name $name -highlight 0
    }
    select -type Inst -name {clockgate*} -highlight 1
    select -type Inst -name {*u_read_clock_gate.u_cell*} -highlight 2
    select -type Inst -name {*u_clock_gate.u_cell} -highlight 3
    save_image -resolution $::image_resolution $::env(IMAGE_LAYOUT)
}
gui::show $draw false
