# =============================================================================
# synth.tcl
# Flat gatesyn synthesis at the slow corner
# =============================================================================
#
# Run from the project root as `gatesyn tools/synth.tcl`, with the environment
# that tools/synth.mk exports.

set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set reports $out/reports
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The standard cells come first because the first library sets the units.
# The SRAM comes last, as a macro.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Wires come from the technology, not from the library's wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# Pads only where the RTL places them, or input pads end up as buffers.
# Scan flops are swapped in by the layout, so synthesis must not use their
# mux as logic.
set_dont_use {sg13g2_IOPad* sg13g2_sdf*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------
# Every register of the RTL keeps its cell and name, also constant and equal
# ones, so that the sign-off RTL check and the equivalence check pair them.
# A register never stores its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Hand-placed cells
# Pads and the cells of the clock wrappers (muxes, TDM inverter, macro clock
# gates, each named u_cell) stay as written. Without this the pads of unread
# inputs (scan_in, scan_en) go.
set placed_cells [get_cells {*u_pad_* *.u_cell}]
puts "hand-placed cells kept: [llength $placed_cells]"
set_dont_touch $placed_cells

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
# Each enable shared by four or more register bits becomes a gate of the
# kit's latch-based cell with a test enable. Synthesis ties the test enable
# low; the layout's scan stage joins it to scan_en.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# Paths between registers get 5% more delay than the constraints' derates,
# as room for what placement and the clock tree take
set_layout_estimate -figures {derate 0.05}

synthesize -stages $out/stages

write_netlist $out/$::env(SYNTH_NAME).v
write_register_record $out/registers.tsv

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_results                       > $reports/results.txt
report_cell_usage -flat              > $reports/cell_usage.txt
report_design_area                   > $reports/area.txt
report_estimate -path_count 4        > $reports/estimate.txt
report_checks -path_count 20         > $reports/paths.txt
report_check_types -violators        > $reports/electrical.txt
report_self_check                    > $reports/self_check.txt

# Cell count
# Logic cells are the standard cells less buffers and ties, as sign-off
# counts them. Pads and macros are counted apart.
set count [dict create pads 0 macros 0 buffers 0 ties 0 logic 0 registers 0]
set area  [dict create pads 0.0 macros 0.0 standard 0.0]
foreach cell [get_cells *] {
    set master    [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {[string match sg13g2_IOPad* $master]} {
        dict incr count pads
        dict set area pads [expr {[dict get $area pads] + $cell_area}]
        continue
    }
    if {[get_property $cell is_macro]} {
        dict incr count macros
        dict set area macros [expr {[dict get $area macros] + $cell_area}]
        continue
    }
    dict set area standard [expr {[dict get $area standard] + $cell_area}]
    if {[get_property $cell is_buffer]} {
        dict incr count buffers
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr count ties
    } else {
        dict incr count logic
    }
}
# all_registers also lists the macros
dict set count registers [expr {[llength [all_registers -edge_triggered]] - [dict get $count macros]}]

set summary [open $reports/summary.txt w]
puts $summary "design          $top"
puts $summary "logic_cells     [dict get $count logic]"
puts $summary "buffers         [dict get $count buffers]"
puts $summary "ties            [dict get $count ties]"
puts $summary "registers       [dict get $count registers]"
puts $summary "macros          [dict get $count macros]"
puts $summary "pads            [dict get $count pads]"
puts $summary [format "cell_area_um2   %.1f" [dict get $area standard]]
puts $summary [format "macro_area_um2  %.1f" [dict get $area macros]]
puts $summary [format "pad_area_um2    %.1f" [dict get $area pads]]
puts $summary "# ideal clocks, wires by fan-out, before any buffering"
puts $summary [format "setup_wns_ns    %.3f" [worst_slack -max]]
puts $summary [format "setup_tns_ns    %.3f" [total_negative_slack -max]]
close $summary
