# ============================================================================
# gate_paths.tcl
# Slack of the paths through a patch's cells
# ============================================================================

time_modes $::env(STAGE_SPEF)
foreach hook $::env(STAGE_HOOKS) {
    source $hook
}

# Cells of the patch, in its order
set cells {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
    if {[regexp {^cell\s+(\S+)\s+group\s+(\S+)} $line -> cell group] && [string match u_spare_* $cell]} {
        lappend cells $cell
    }
}
close $patch
if {[llength $cells] == 0} {
    error "eco paths: no spare cell in $::env(ECO_PATCH)"
}

# Worst setup and hold through each cell's output, in every scene
foreach cell $cells {
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $cell]/* -filter "direction == output"]
    if {[llength $pins] != 1} {
        error "eco paths: $cell has [llength $pins] output pins"
    }
    foreach mode $timing_modes {
        foreach corner $timing_corners {
            set scene ${mode}_$corner
            set slacks {}
            foreach side {max min} {
                set ends [find_timing_paths -through $pins -path_delay $side -scene $scene -group_path_count 1]
                if {[llength $ends] == 0} {
                    lappend slacks "none"
                } else {
                    lappend slacks [sta::format_time [[lindex $ends 0] slack] 3]
                }
            }
            puts [format "eco path: %-26s %-12s setup %8s ns  hold %8s ns" $cell $scene {*}$slacks]
        }
    }
}

# The worst paths through the patch, in full
set_mode func
foreach side {max min} {
    report_checks -through [get_pins [lmap cell $cells {string cat $cell /*}] -filter "direction == output"] \
        -path_delay $side -scene func_[expr {$side eq "max" ? "slow" : "fast"}] -group_path_count 3 \
        -format full_clock_expanded -digits 3 -fields {cap slew fanout}
}
