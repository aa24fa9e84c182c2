# ============================================================================
# write_sdf.tcl
# Slow-corner SDF of the routed netlist
# ============================================================================

source flow/settings.tcl

# ----------------------------------------------------------------------------
# Netlist at the slow corner
# ----------------------------------------------------------------------------
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(SDF_NETLIST)
link_design pcmrx_chip

# Loads and drivers come from the functional constraints. Their derates and
# constants are taken off, because the SDF carries plain slow-corner delays
# and the bench runs functional, MBIST and test-mode logic on one netlist.
read_sdc constraints/pcmrx_func.sdc
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay
unset_case_analysis [get_ports {test_mode scan_en}]

# ----------------------------------------------------------------------------
# Parasitics of the sign-off extraction
# ----------------------------------------------------------------------------
# The extraction leaves out the port nets, which join a pad to its bond pad
# as special nets, and nets without loads, such as the open outputs of the
# spare cells. The make rule fails on any other unannotated driver.
read_spef $::env(SDF_SPEF)
report_parasitic_annotation -report_unannotated

# A driver whose net has no load has no wire to extract either
foreach net [get_nets -hierarchical *] {
    set pins [get_pins -quiet -of_objects $net]
    if {[llength [get_pins -quiet $pins -filter "direction == input"]] == 0
            && [llength [get_ports -quiet -of_objects $net]] == 0} {
        foreach pin [get_pins -quiet $pins -filter "direction == output"] {
            puts "sdf: driver without loads [get_full_name $pin]"
        }
    }
}

# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------
write_sdf -divider / -digits 4 -no_timestamp $::env(SDF_OUTPUT)
puts "sdf: written $::env(SDF_OUTPUT)"
