# ============================================================================
# handoff.tcl
# Timing model of the final layout at one corner
# ============================================================================

source flow/settings.tcl

set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_DIR)
set libs   [dict get [dict create slow $slow_libs typ $typ_libs fast $fast_libs] $corner]

# ----------------------------------------------------------------------------
# Views and design
# ----------------------------------------------------------------------------
# Each corner has a session of its own: with several corners loaded, a
# timing model takes the slow corner's clock-to-output at the fast one.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# The clock pins stay undriven in the model's constraints, because the model
# writer counts a clock pin's driving cell into every arc.
set sdc_timing_model 1
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
source $rc_script
if {[info exists ::env(STAGE_HOOKS)]} {
    foreach hook $::env(STAGE_HOOKS) {
        source $hook
    }
}

# ----------------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------------
# Sign-off's own extraction of this corner
read_spef $::env(HANDOFF_SPEF)

set library $::env(HANDOFF_LIBRARY)
write_timing_model -library_name [file rootname [file tail $library]] -cell_name pcmrx_chip $library

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
