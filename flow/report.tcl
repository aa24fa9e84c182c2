# ============================================================================
# report.tcl
# Timing of a routed layout on extracted parasitics
# ============================================================================

# Parasitics come from the extraction of the routed DEF, a SPEF file for
# each corner.
time_modes $::env(STAGE_SPEF)
foreach hook $::env(STAGE_HOOKS) {
    source $hook
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
source flow/macro_clock.tcl
report_macro_clocks routed
report_clock_skew -digits 3
report_clock_latency -digits 3

# ----------------------------------------------------------------------------
# Paths and limits
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 -fields {cap slew fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 -fields {cap slew fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_scenes
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_design_area

# ----------------------------------------------------------------------------
# Endpoint slacks of every scene
# ----------------------------------------------------------------------------
# Tables for the comparison with sign-off's own endpoint slacks
foreach mode $timing_modes {
    foreach corner $timing_corners {
        foreach side {max min} {
            report_checks -scene ${mode}_$corner -path_delay $side -format end -group_path_count 300 \
                -endpoint_path_count 1 -sort_by_slack -digits 4 > $::env(STAGE_OUTPUT).${mode}_$corner.$side.end
        }
    }
}
