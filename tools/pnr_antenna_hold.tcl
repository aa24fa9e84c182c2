# ============================================================================
# pnr_antenna_hold.tcl
# laypnr hook: detailed routes without the antenna cure
# ============================================================================

# laypnr's detailed_route cures antenna violations at the end of every route,
# which would hide the residuals that a held-back repair is meant to leave.
# A stage may source its hooks more than once, so the command is wrapped
# only the first time.
if {[info commands detailed_route_with_cure] eq ""} {
    rename detailed_route detailed_route_with_cure
    proc detailed_route {args} {
        detailed_route_with_cure -skip_antennas {*}$args
    }
}
