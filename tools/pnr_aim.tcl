# ============================================================================
# pnr_aim.tcl
# laypnr hook: timing as sign-off reads it
# ============================================================================

# The aim is kept in the database, so it is ended in every stage. With
# -plain on, cells behind resistive wires read up to 0.5 ns slower than in
# sign-off, through the ohms inside the driver pins (-pins 1); with it off,
# the worst 100 endpoints of every scene read within 9 ps of sign-off on
# the same layout, port paths of shift mode within 63 ps.
set_signoff_aim -off
