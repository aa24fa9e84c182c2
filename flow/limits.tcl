# ============================================================================
# limits.tcl
# Slew, capacitance and fanout violators of a routed layout
# ============================================================================

# Slew, capacitance and fanout violators of every scene, counted the way
# sign-off's electrical check reports them (on the final layout of run S3
# both named the same two pins): the outside pins of the output pads, whose
# 10 pF board load lies above their Liberty limits (listed under
# [[timing.macro_pin]] in signoff/pcmrx.toml), are left out, and the SRAM
# outputs' capacitance limit, written as 6.4e-14 in a library whose unit is
# the picofarad, is read as 64 fF. Prints one line a scene and a total, and
# returns the total; a report line that it cannot read stops the stage.
set limit_exempt_pins {*u_pad_tdm_tx/pad u_pad_ring_sdo/pad u_pad_alarm/pad *u_pad_scan_out/pad}
set sram_output_cap_limit 0.064
set limit_buffer_cell     sg13g2_buf_2

proc limit_exempt {pin} {
    foreach pattern $::limit_exempt_pins {
        if {[string match $pattern $pin]} {
            return 1
        }
    }
    return 0
}

# Violators of one scene, as a list of {kind pin value limit}
proc scene_limit_violators {scene} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 -scene $scene
    }
    set violators {}
    set kind ""
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "Pin *" $line] || [string match "---*" $line]} {
            continue
        }
        if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} {
            continue
        }
        if {[regexp {^\[(WARNING|INFO) } $line]} {
            puts $line
            continue
        }
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)$} $line -> pin limit value slack]
                || $kind eq ""} {
            error "limits: unread line in scene $scene: $line"
        }
        if {[limit_exempt $pin]} {
            continue
        }
        if {$kind eq "capacitance" && [regexp {u_macro/[AB]_DOUT\[} $pin]
                && $value <= $::sram_output_cap_limit} {
            continue
        }
        lappend violators [list $kind $pin $value $limit]
    }
    return $violators
}

# Violators of every scene, as a list of {kind scene pin value limit}
proc limit_violators {} {
    global timing_modes timing_corners
    set violators {}
    foreach mode $timing_modes {
        foreach corner $timing_corners {
            foreach violator [scene_limit_violators ${mode}_$corner] {
                lassign $violator kind pin value limit
                lappend violators [list $kind ${mode}_$corner $pin $value $limit]
            }
        }
    }
    return $violators
}

proc report_limits {} {
    global timing_modes timing_corners
    set violators [limit_violators]
    foreach mode $timing_modes {
        foreach corner $timing_corners {
            set count [dict create slew 0 capacitance 0 fanout 0]
            foreach violator $violators {
                if {[lindex $violator 1] eq "${mode}_$corner"} {
                    dict incr count [lindex $violator 0]
                }
            }
            puts [format "limits: %-12s slew %d capacitance %d fanout %d" ${mode}_$corner \
                [dict get $count slew] [dict get $count capacitance] [dict get $count fanout]]
        }
    }
    foreach violator [lrange $violators 0 9] {
        lassign $violator kind scene pin value limit
        puts "limits: over $kind $scene $pin $value (at most $limit)"
    }
    puts "limits: total [llength $violators]"
    return [llength $violators]
}

# A slew violator at an input pin that repair_design leaves (it mends the
# net's driver, which cannot help when the slew comes from the driver's own
# slow input) gets a buffer beside the pin, 2 um outside the edge of its
# instance that the pin is nearest to. Returns the number of buffers.
proc buffer_slew_loads {buffer_cell} {
    set block [ord::get_db_block]
    set done [dict create]
    foreach violator [limit_violators] {
        lassign $violator kind scene name value limit
        if {$kind ne "slew" || [dict exists $done $name]} {
            continue
        }
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || [$iterm getIoType] ne "INPUT"} {
            continue
        }
        dict set done $name 1
        set pin  [$iterm getBBox]
        set cell [[$iterm getInst] getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set step [expr {2 * [$block getDbUnitsPerMicron]}]
        set edges [list \
            [expr {$y - [$cell yMin]}] [list $x [expr {[$cell yMin] - $step}]] \
            [expr {[$cell yMax] - $y}] [list $x [expr {[$cell yMax] + $step}]] \
            [expr {$x - [$cell xMin]}] [list [expr {[$cell xMin] - $step}] $y] \
            [expr {[$cell xMax] - $x}] [list [expr {[$cell xMax] + $step}] $y]]
        set best ""
        foreach {distance place} $edges {
            if {$best eq "" || $distance < $best} {
                set best $distance
                set location $place
            }
        }
        set dbu     [$block getDbUnitsPerMicron]
        set microns [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
        set sta_pin [sta::find_pin $name]
        insert_buffer -buffer_cell $buffer_cell -load_pins $sta_pin -location $microns \
            -buffer_name limit_buf -net_name limit_net
        puts "limits: buffer at $microns um before $name ($value ns, at most $limit)"
    }
    return [dict size $done]
}
