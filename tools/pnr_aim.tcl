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

# laypnr's repair_design leaves the nets of ports under case analysis alone
# unless told otherwise, so test_mode reached the 28 SRAM clock gates' SCE
# pins with a 3.95 ns slew. The flow's repairs take this option.
set ::repair_design_options {-case_ports}
