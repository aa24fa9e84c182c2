# ============================================================================
# antenna.tcl
# Diodes and layer jumps on residual antenna violations
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Report reader
# ----------------------------------------------------------------------------
# Every line of the report must be read: a line of an unknown form stops the
# stage, since a pin left unread would pass as clean.
proc read_antenna_report {file_name} {
    set report     [open $file_name]
    set violations [dict create]
    set net    ""
    set pin    ""
    set layer  ""
    set number {-?[0-9]+(?:\.[0-9]+)?}
    while {[gets $report line] >= 0} {
        if {[string trim $line] eq ""} {
            continue
        } elseif {[regexp {^Net:\s+(\S+)\s*$} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\(\S+\)\s*$} $line -> pin]} {
            set layer ""
        } elseif {[regexp {^\s+Layer:\s+(\S+)\s*$} $line -> layer]} {
        } elseif {[regexp "^\\s+(Partial|Cumulative) area ratio:\\s+$number\\s*\$" $line]} {
        } elseif {[regexp "^\\s+Required ratio:\\s+$number \\(\[A-Za-z ]+\\)\\s*(\\(VIOLATED\\))?\\s*\$" \
                $line -> violated]} {
            if {$violated eq ""} {
                continue
            }
            if {$net eq "" || $pin eq "" || $layer eq ""} {
                close $report
                error "antenna: violation outside a net, pin and layer in $file_name: $line"
            }
            dict lappend violations $net [list $pin $layer]
        } else {
            close $report
            error "antenna: line of $file_name not understood: $line"
        }
    }
    close $report
    return $violations
}

# The report keeps the escapes of bus indices in names, the database may not.
proc find_pin {net pin_name} {
    set wanted [string map {\\ {}} $pin_name]
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[string map {\\ {}} $name] eq $wanted} {
            return $iterm
        }
    }
    error "antenna: the report names pin $pin_name, which is not on net [$net getName]"
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Occupied spans of every row, keyed by the row's lower edge, from the placed
# cells and the placement blockages. Cells taller than a row, macros and pads
# are entered in each row that they cover.
proc row_occupancy {block rows} {
    set row_height [[[lindex $rows 0 1] getBBox] dy]
    set spans [dict create]
    foreach entry $rows {
        dict set spans [lindex $entry 0] {}
    }
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[dict exists $spans [$box yMin]] && [$box dy] <= $row_height} {
            dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
        } else {
            lappend boxes $box
        }
    }
    foreach blockage [$block getBlockages] {
        lappend boxes [$blockage getBBox]
    }
    foreach box $boxes {
        foreach entry $rows {
            set row_box [[lindex $entry 1] getBBox]
            if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
                dict lappend spans [lindex $entry 0] [list [$box xMin] [$box xMax]]
            }
        }
    }
    return $spans
}

# Nearest site run that holds a diode within reach of (x, y), as
# {distance row x}, or empty where there is none.
proc free_site {rows spans width reach x y} {
    set best {}
    foreach entry $rows {
        lassign $entry row_y row
        set box [$row getBBox]
        set dy  [expr {abs($row_y + [$box dy] / 2 - $y)}]
        if {$dy > $reach} {
            continue
        }
        set pitch [[$row getSite] getWidth]
        set start [$box xMin]
        set taken [lsort -integer -index 0 [concat [dict get $spans $row_y] \
            [list [list [$box xMax] [$box xMax]]]]]
        foreach span $taken {
            lassign $span left right
            set low  [expr {[$box xMin] + ($start - [$box xMin] + $pitch - 1) / $pitch * $pitch}]
            set high [expr {[$box xMin] + (min($left, [$box xMax]) - $width - [$box xMin]) / $pitch * $pitch}]
            if {$high >= $low} {
                set wanted [expr {min(max($x - $width / 2, $low), $high)}]
                set site_x [expr {[$box xMin] + ($wanted - [$box xMin]) / $pitch * $pitch}]
                set site_x [expr {max($site_x, $low)}]
                set dx     [expr {abs($site_x + $width / 2 - $x)}]
                if {$dx <= $reach && ($best eq {} || $dx + $dy < [lindex $best 0])} {
                    set best [list [expr {$dx + $dy}] $row $site_x]
                }
            }
            set start [expr {max($start, $right)}]
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Residual violations
# ----------------------------------------------------------------------------
set antenna_report $::env(STAGE_OUTPUT).antenna.rpt
set antenna_before [check_antennas -report_file $antenna_report]
puts "antenna: $antenna_before violations after routing"
set violations [read_antenna_report $antenna_report]
if {[dict size $violations] != $antenna_before} {
    error "antenna: check_antennas counts $antenna_before nets, but $antenna_report marks [dict size $violations]"
}

# ----------------------------------------------------------------------------
# Diodes at the gates
# ----------------------------------------------------------------------------
# Each violating gate pin gets a diode on the nearest free sites within
# 10 um in x and in y, so that the diode joins the net beside the gate. The
# diodes are FIRM, so that the legalization of a later ECO round leaves them.
set diode_reach_um 10.0
set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    list [[$row getBBox] yMin] $row
}]]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_width  [$diode_master getWidth]
set diode_reach  [expr {round($diode_reach_um * $dbu)}]
set prefix       "antenna_[file tail $::env(STAGE_OUTPUT)]"
set diode_count  0
set diode_nets   {}
set jump_pins    {}

if {[dict size $violations] > 0} {
    set spans [row_occupancy $block $rows]
    global_route -start_incremental
    dict for {net_name entries} $violations {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "antenna: the report names net $net_name, which is not in the design"
        }
        foreach pin_name [lsort -unique [lmap entry $entries {lindex $entry 0}]] {
            set box  [[find_pin $net $pin_name] getBBox]
            set site [free_site $rows $spans $diode_width $diode_reach \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {$site eq {}} {
                puts "antenna: no free site within $diode_reach_um um of $pin_name"
                lappend jump_pins $pin_name
                continue
            }
            lassign $site distance row site_x
            set row_y [[$row getBBox] yMin]
            set diode [odb::dbInst_create $block $diode_master "${prefix}_$diode_count"]
            $diode setOrient [$row getOrient]
            $diode setLocation $site_x $row_y
            $diode setPlacementStatus FIRM
            [$diode findITerm A] connect $net
            dict lappend spans $row_y [list $site_x [expr {$site_x + $diode_width}]]
            puts [format "antenna: %s at (%.2f, %.2f) um, %.2f um from %s" [$diode getName] \
                [expr {double($site_x) / $dbu}] [expr {double($row_y) / $dbu}] \
                [expr {double($distance) / $dbu}] $pin_name]
            lappend diode_nets $net_name
            incr diode_count
        }
    }
    global_connect
    check_placement

    # Only the nets that gained a diode lose their wires, and every other
    # wire stays as routed.
    set diode_nets [lsort -unique $diode_nets]
    foreach net_name $diode_nets {
        set wire [[$block findNet $net_name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "antenna: $diode_count diodes on [llength $diode_nets] nets, which are routed again"
    global_route -end_incremental
    detailed_route -output_drc $::env(STAGE_OUTPUT).drc.rpt -verbose 1
}

# ----------------------------------------------------------------------------
# Layer jumps
# ----------------------------------------------------------------------------
# Pins with no free site near them, and any net that a diode did not cure,
# are left to the router's jumper repair on the detailed wires. It breaks the
# violating run with a jump to the layer above near the gate, and adds no
# cell.
set antenna_diodes [check_antennas -report_file $antenna_report]
puts "antenna: $antenna_diodes violations after the diodes, [llength $jump_pins] pins without a free site"
set antenna_after $antenna_diodes
if {$antenna_diodes > 0} {
    repair_antennas $antenna_diode -jumper_only
    detailed_route -output_drc $::env(STAGE_OUTPUT).drc.rpt -verbose 1
    set antenna_after [check_antennas -report_file $antenna_report]
    puts "antenna: $antenna_after violations after the layer jumps"
}
puts "antenna: $antenna_before violations before the closure, $antenna_after after"
