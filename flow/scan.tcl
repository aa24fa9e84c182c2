# ============================================================================
# scan.tcl
# Swaps every flip-flop for its scan twin
# ============================================================================

# The swap is done on the database, before the power grid: the stock scan
# commands crash on this kit once the grid exists.

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable from the scan_en pad
# ----------------------------------------------------------------------------
set enable_net "NULL"
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] isPad]} {
        set p2c [$pad findITerm p2c]
        set enable_net [$p2c getNet]
        if {$enable_net eq "NULL"} {
            set enable_net [odb::dbNet_create $block scan_enable]
            $p2c connect $enable_net
        }
    }
}
if {$enable_net eq "NULL"} {
    error "scan: the scan_en port reaches no pad cell"
}

# ----------------------------------------------------------------------------
# Test enables of the register clock gates
# ----------------------------------------------------------------------------
# Synthesis ties the test enable of the gates that it makes from register
# enables low. scan_en opens them through shift; in capture they follow
# their enables. The macro clock gates keep test_mode, as the RTL wires them.
set gates_joined 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set test_pin [$inst findITerm SCE]
    set tie_net  [$test_pin getNet]
    if {$tie_net eq "NULL"} {
        error "scan: clock gate [$inst getName] has no test enable net"
    }
    set tied 0
    foreach driver [$tie_net getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
            set tied 1
        }
    }
    if {!$tied} {
        continue
    }
    $test_pin disconnect
    $test_pin connect $enable_net
    incr gates_joined
}
puts "scan: $gates_joined register clock gates take scan_en as test enable"

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Until the chains are stitched after placement, each scan input is looped
# back from the flop's own output.
set swapped    [dict create]
set unswapped  {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $master_name]} {
        if {[regexp {^sg13g2_(df|dl)} $master_name]} {
            lappend unswapped "[$inst getName] ($master_name)"
        }
        continue
    }

    set name        [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan_master [$db findMaster [dict get $scan_flop_map $master_name]]
    set scan_inst   [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }

    set q [$scan_inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "${name}_scan_q"]
    }
    [$scan_inst findITerm SCD] connect [$q getNet]
    [$scan_inst findITerm SCE] connect $enable_net
    dict incr swapped $master_name
}

if {[llength $unswapped] > 0} {
    error "scan: [llength $unswapped] flip-flops have no scan twin, such as [lrange $unswapped 0 4]"
}
dict for {master_name count} $swapped {
    puts [format "scan: %5d %s -> %s" $count $master_name [dict get $scan_flop_map $master_name]]
}
puts "scan: [$enable_net getName] reaches [expr {[llength [$enable_net getITerms]] - 1}] scan enables"
