# ============================================================================
# port_paths.tcl
# Setup and hold of the paths to chosen output ports, one mode and corner
# ============================================================================
# Prints one line a port and check:
#   port: MODE CORNER PORT setup|hold arrival A required R slack S clock EDGE
# from the final layout, its extraction of the corner and the mode's SDC in
# PORT_SDC_DIR (constraints/ by default), so the same layout can be timed
# under two versions of the constraints.

source flow/settings.tcl

foreach variable {PORT_DEF PORT_SPEF PORT_MODE PORT_CORNER PORT_NAMES} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "port: $variable is not set"
    }
}
set mode    $::env(PORT_MODE)
set corner  $::env(PORT_CORNER)
set sdc_dir [expr {[info exists ::env(PORT_SDC_DIR)] && $::env(PORT_SDC_DIR) ne "" ? $::env(PORT_SDC_DIR) : "constraints"}]
set sdc     [file join $sdc_dir pcmrx_$mode.sdc]
if {$corner ni $timing_corners} {
    error "port: no corner $corner"
}
foreach file [list $::env(PORT_DEF) $::env(PORT_SPEF) $sdc] {
    if {![file readable $file]} {
        error "port: cannot read $file"
    }
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_def $::env(PORT_DEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(PORT_SPEF)

set ports [get_ports $::env(PORT_NAMES)]
if {[llength $ports] == 0} {
    error "port: no port matches $::env(PORT_NAMES)"
}

# The path ends of one check, read back from the timer's path objects
foreach port $ports {
    set name [get_full_name $port]
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
        if {[llength $paths] != 1} {
            error "port: $name has [llength $paths] $check paths"
        }
        set path     [lindex $paths 0]
        set arrival  [$path data_arrival_time]
        set required [$path data_required_time]
        set slack    [$path slack]
        set target   [$path target_clk_edge]
        set edge     "[get_name [$target clock]] [$target transition]"
        foreach value [list $arrival $required $slack] {
            if {![string is double -strict $value]} {
                error "port: $name $check gave no number ($value)"
            }
        }
        puts [format "port: %s %s %s %s arrival %.3f required %.3f slack %.3f clock %s" \
                  $mode $corner $name $check [sta::time_sta_ui $arrival] [sta::time_sta_ui $required] \
                  [sta::time_sta_ui $slack] $edge]
    }
}
# The worst setup path of the first port in full, for the record
report_checks -to [lindex $ports 0] -path_delay max -format full_clock_expanded -digits 3
