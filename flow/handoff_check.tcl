# ============================================================================
# handoff_check.tcl
# Reads the hand-off views back and compares their ports
# ============================================================================

source flow/settings.tcl

set folder  $::env(HANDOFF_DIR)
set netlist $::env(HANDOFF_NETLIST)
set faults  0

proc fault {message} {
    global faults
    puts "check: FAIL $message"
    incr faults
}

# Two views agree when they have the same ports with the same directions.
proc compare_ports {what left right} {
    set differences {}
    foreach {first second} [list $left $right $right $left] {
        dict for {name direction} $first {
            if {![dict exists $second $name] || [dict get $second $name] ne $direction} {
                lappend differences "$name $direction"
            }
        }
    }
    if {[llength $differences] > 0} {
        fault "$what differ in [llength $differences] ports, such as [lrange $differences 0 3]"
    }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $folder/pcmrx.lef

set master [[ord::get_db] findMaster pcmrx_chip]
if {$master eq "NULL"} {
    error "check: the abstract holds no pcmrx_chip"
}
set ports    [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
    } else {
        dict set ports [$mterm getName] [string tolower [$mterm getIoType]]
    }
}
puts "check: abstract [$master getWidth] x [$master getHeight] dbu, [dict size $ports] signal and [llength $supplies] supply pins"

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
foreach library [lsort [glob -nocomplain $folder/pcmrx_*.lib]] {
    set name [file rootname [file tail $library]]
    read_liberty $library
    set cell [get_lib_cells -quiet $name/pcmrx_chip]
    if {$cell eq ""} {
        fault "$name holds no cell pcmrx_chip"
        continue
    }
    # A bus is listed beside its bits, which alone are compared.
    set pins [dict create]
    foreach pin [get_lib_pins -of_objects $cell] {
        if {[get_property $pin direction] ne "internal"} {
            dict set pins [get_property $pin name] [get_property $pin direction]
        }
    }
    foreach port [dict keys $pins] {
        if {[llength [dict filter $pins key "$port\\\[*"]] > 0} {
            dict unset pins $port
        }
    }
    compare_ports "$name and the abstract" $pins $ports
    puts "check: $name has [dict size $pins] pins"
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $folder/$netlist
link_design pcmrx_chip

set block [ord::get_db_block]
set nets  [dict create]
set supply_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $supplies} {
        lappend supply_ports [$bterm getName]
    } else {
        dict set nets [$bterm getName] [string tolower [$bterm getIoType]]
    }
}
compare_ports "$netlist and the abstract" $nets $ports
if {[llength $supply_ports] > 0 && [lsort $supply_ports] ne [lsort $supplies]} {
    fault "$netlist has the supply ports $supply_ports, the abstract $supplies"
}
set unknown 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "NONE"} {
        incr unknown
    }
}
if {$unknown > 0} {
    fault "$netlist has $unknown instances of unknown cells"
}
puts "check: $netlist links with [llength [$block getInsts]] instances, [dict size $nets] signal and [llength $supply_ports] supply ports"

if {$faults > 0} {
    error "check: $faults views disagree"
}
puts "check: views agree"
