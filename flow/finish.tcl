# ============================================================================
# finish.tcl
# Filler cells, final checks and the final views
# ============================================================================

set block [ord::get_db_block]
source flow/loads.tcl

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------
# Plain fill cells only: decap cells placed after routing can break Metal1
# spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement
source flow/supply_check.tcl

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------
set antenna_count [check_antennas -report_file $::env(STAGE_OUTPUT).antenna.rpt]
drt::check_drc -output_file $::env(STAGE_OUTPUT).drc.rpt
set drc_count 0
set report [open $::env(STAGE_OUTPUT).drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr drc_count
    }
}
close $report
puts "finish: $antenna_count antenna violations, $drc_count routing rule violations"
report_unloaded_cells $block

report_design_area

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# They are written before any extraction, which would drop the router's
# patches from the database.
set final_dir [file dirname $::env(STAGE_OUTPUT)]
write_db      $final_dir/final.odb
write_def     $final_dir/final.def
write_verilog -remove_cells [concat $fill_cells $decap_cells] $final_dir/final.v
