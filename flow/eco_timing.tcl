# ============================================================================
# eco_timing.tcl
# Timing of an ECO round's routed result
# ============================================================================

time_modes $::env(STAGE_SPEF)
foreach hook $::env(STAGE_HOOKS) {
    source $hook
}
report_scenes
