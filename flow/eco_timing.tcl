# ============================================================================
# eco_timing.tcl
# Timing of an ECO round's routed result
# ============================================================================

time_modes $::env(STAGE_SPEF)
foreach hook $::env(STAGE_HOOKS) {
    source $hook
}
source flow/limits.tcl
report_scenes
report_limits
