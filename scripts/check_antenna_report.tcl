# ============================================================================
# check_antenna_report.tcl
# Antenna report reader on good and broken reports
# ============================================================================

# Only the procs of the closure script are evaluated; the rest needs a
# database.
set script [open flow/antenna.tcl]
set command ""
while {[gets $script line] >= 0} {
    append command $line \n
    if {[info complete $command]} {
        if {[string match "proc *" $command]} {
            eval $command
        }
        set command ""
    }
}
close $script

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# Each case is a report and the nets and violating pins that it must give,
# or an empty list where the reader must stop with an error.
set cases {
    two_nets.rpt     {2 2}
    unknown_line.rpt {}
    unknown_mark.rpt {}
    no_net.rpt       {}
}

set failures 0
foreach {name expected} $cases {
    set file_name tests/cases/antenna/$name
    if {![file exists $file_name]} {
        puts "check: FAIL $name: no file $file_name"
        incr failures
        continue
    }
    if {[catch {read_antenna_report $file_name} result]} {
        set found {}
        set detail $result
    } else {
        set pins 0
        dict for {net entries} $result {
            incr pins [llength [lsort -unique [lmap entry $entries {lindex $entry 0}]]]
        }
        set found  [list [dict size $result] $pins]
        set detail "[lindex $found 0] nets, [lindex $found 1] pins"
    }
    if {$found eq $expected} {
        puts "check: pass $name: $detail"
    } else {
        puts "check: FAIL $name: $detail, expected [expr {$expected eq {} ? {an error} : $expected}]"
        incr failures
    }
}
puts "check: [expr {[llength $cases] / 2}] cases, $failures failed"
exit [expr {$failures > 0}]
