# ============================================================================
# hold_cells.tcl
# Hold cells by path class, one mode and corner
# ============================================================================

source flow/settings.tcl

foreach variable {HOLD_DEF HOLD_SPEF HOLD_MODE HOLD_CORNER HOLD_TABLE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "hold: $variable is not set"
    }
}
set mode   $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
if {$corner ni $timing_corners} {
    error "hold: no corner $corner"
}
foreach file [list $::env(HOLD_DEF) $::env(HOLD_SPEF) constraints/pcmrx_$mode.sdc] {
    if {![file readable $file]} {
        error "hold: cannot read $file"
    }
}

# ----------------------------------------------------------------------------
# Design of one corner
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_def $::env(HOLD_DEF)
set ::clock_tree_built 1
read_sdc constraints/pcmrx_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)

# ----------------------------------------------------------------------------
# Clock tree above a register
# ----------------------------------------------------------------------------
# Cells from the register's clock pin up to the root, leaf first
proc clock_ancestors {pin} {
    set cells {}
    while {1} {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1} {
            return $cells
        }
        set cell [get_cells -of_objects $drivers]
        lappend cells [get_full_name $cell]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        set clock_input [lsearch -inline -all -regexp [lmap input $inputs {get_property $input lib_pin_name}] {^(A|CLK)$}]
        if {[llength $clock_input] != 1} {
            return $cells
        }
        set pin [get_pins [get_full_name $cell]/$clock_input]
    }
}

# Levels from each leaf up to the lowest cell the two trees share
proc tree_distance {launch capture} {
    set up [clock_ancestors $launch]
    set down [clock_ancestors $capture]
    for {set index 0} {$index < [llength $up]} {incr index} {
        set shared [lsearch -exact $down [lindex $up $index]]
        if {$shared >= 0} {
            return [list $index $shared]
        }
    }
    return {- -}
}

proc pin_place {pin} {
    set inst [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[lindex $inst 0] / double($dbu)}] [expr {[lindex $inst 1] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
proc pin_class {pin} {
    if {[string first / [get_full_name $pin]] < 0} {
        return port
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq $::sram_master} {
        return sram
    }
    if {[string match sg13g2_sdf* $master]} {
        return register
    }
    if {[string match sg13g2_slgcp* $master]} {
        return gate
    }
    return other
}

proc path_class {start end} {
    set start_class [pin_class $start]
    set end_class [pin_class $end]
    if {$start_class eq "port" || $end_class eq "port"} {
        return port
    }
    if {$start_class eq "sram" || $end_class eq "sram"} {
        return sram
    }
    if {$end_class eq "register"} {
        set pin_name [get_property $end lib_pin_name]
        if {$pin_name eq "SCD"} {
            return chain
        }
        if {$pin_name eq "D" && [regexp {_sync[^/]*\.stage1_q} [get_full_name [get_cells -of_objects $end]]]} {
            return synchronizer
        }
        return functional
    }
    if {$end_class eq "gate"} {
        return gate
    }
    return other
}

# ----------------------------------------------------------------------------
# Worst hold path through each hold cell
# ----------------------------------------------------------------------------
set table [open $::env(HOLD_TABLE) w]
puts $table "cell\tmaster\tmode\tcorner\tclass\tslack\tstart\tend\tlaunch_clock\tcapture_clock\tlaunch_levels\tcapture_levels\tdistance"
set counts [dict create]
set cells 0
foreach cell [get_cells -filter "ref_name =~ sg13g2_*"] {
    set name [get_full_name $cell]
    if {![regexp {^hold[0-9]+$} $name]} {
        continue
    }
    incr cells
    set master [get_property $cell ref_name]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set paths [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        puts $table [join [list $name $master $mode $corner none - - - - - - - -] "\t"]
        dict incr counts none
        continue
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set class [path_class $start $end]
    dict incr counts $class
    set launch_clock -
    set capture_clock -
    set levels {- -}
    set distance -
    if {$class eq "chain"} {
        set launch_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "lib_pin_name == CLK"]
        set capture_pin [get_pins -of_objects [get_cells -of_objects $end] -filter "lib_pin_name == CLK"]
        set launch_clock [format %.3f [get_property $launch_pin arrival_min_rise]]
        set capture_clock [format %.3f [get_property $capture_pin arrival_max_rise]]
        set levels [tree_distance $launch_pin $capture_pin]
        lassign [pin_place $start] x1 y1
        lassign [pin_place $end] x2 y2
        set distance [format %.0f [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
    }
    puts $table [join [list $name $master $mode $corner $class [format %.3f $slack] \
        [get_full_name $start] [get_full_name $end] $launch_clock $capture_clock {*}$levels $distance] "\t"]
}
close $table

if {$cells == 0} {
    error "hold: no hold cells in $::env(HOLD_DEF)"
}
set summary {}
dict for {class count} $counts {
    lappend summary "$class $count"
}
puts "hold: $mode $corner $cells cells, [join $summary {, }]"
