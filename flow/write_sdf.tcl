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
# as special nets, and the open outputs of the spare cells. The make rule
# fails on any other unannotated driver.
read_spef $::env(SDF_SPEF)
report_parasitic_annotation -report_unannotated

# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------
write_sdf -divider / -digits 4 -no_timestamp $::env(SDF_OUTPUT)
puts "sdf: written $::env(SDF_OUTPUT)"
