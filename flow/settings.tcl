# ============================================================================
# settings.tcl
# Layout settings of PCMRX by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
set platform_dir $::env(PLATFORM_DIR)
set sram_master  RM_IHPSG13_1P_512x64_c2_bm_bist

set tech_lef  $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef \
    $platform_dir/lef/$sram_master.lef]

set slow_libs [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $platform_dir/lib/${sram_master}_slow_1p08V_125C.lib]

set fast_libs [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $platform_dir/lib/${sram_master}_fast_1p32V_m55C.lib]

set typ_libs [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $platform_dir/lib/${sram_master}_typ_1p20V_25C.lib]

# Wire values of the estimates, fitted to the extraction of release 2.0's
# routed layout (scripts/fit_wire_rc.py). The platform's values put Metal5
# at half the capacitance that the extraction finds and every layer at 1.4
# to 5.6 times its resistance, so cells that drive long wires read up to
# 1.1 ns faster at global route than after detailed routing
# (runs/clock_2_1.rst, part 1). Placement and the clock tree are planned on
# the upper quartile of each layer's capacitance, which long wires through
# full regions reach; the route stage, whose routes are known, estimates on
# the median (flow/wire_rc_route.tcl), which read layout attempt A1's global
# route within 0.10 ns of its extraction, where the upper quartile read it
# 0.26 ns worse and, in attempts B4 and B6, overflowed the global route by
# 4,120 to 4,315 tracks against 2,377 to 2,451 on the median.
set rc_script       flow/wire_rc.tcl
set route_rc_script flow/wire_rc_route.tcl
if {[info exists ::env(PNR_RC_SCRIPT)] && $::env(PNR_RC_SCRIPT) ne ""} {
    set rc_script $::env(PNR_RC_SCRIPT)
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_site          CoreSite
set target_utilization 0.56

# Core rows of the outline fixed at RTL freeze (specification 9.1); empty
# derives them from the cell area
set frozen_core_rows   352

# Seal ring offset 70, bond pad 70, pad cell 180 and 40 for the core ring.
set seal_ring_offset   70.0
set bond_pad_size      70.0
set pad_depth          180.0
set core_margin        360.0
set min_die_edge       1920.0

# The gaps carry every wire between channels E, M and V. At 40 um the global
# route between the row-2 macros ran over and slack at global route was
# -4.2 ns (TNS -56 ns); at 60 um it was -0.4 ns (TNS -3.4 ns).
set west_strip_width   110.0
set routing_gap        60.0
set macro_halo_y       10.0

# Spare strips of three rows. Only the groups' sites are kept free of logic
# until the groups are placed: with two rows the groups were pushed into
# the channels, 262 um from the core's edge (run P1), and whole strips kept
# free raised the channels' fill and the global route's overflow (runs P3,
# P6 and P7).
set spare_strip_height 11.34
set spare_site_width   48.0

# Share of the channel rows: lanes and history logic in E, faced by five
# macros; the datapath units in M, which row 3's open centre adds to;
# traceback and survivor write path in V, faced by six macros.
set channel_shares     {E 0.38 M 0.28 V 0.34}

# Macro plan: row from the north, column from the west, side of the pin
# edge. H1 faces band M, which holds its writer, so no two macros face each
# other across the centre of channel E, and M0 in the east column leaves
# row 3's centre to the cells under H1.
set macro_plan {
    t0 {1 0 south} h0 {1 1 south} t1 {1 2 south}
    t2 {2 0 north} h1 {2 1 south} t3 {2 2 north}
    m1 {3 0 north} m0 {3 2 north}
    s0 {4 0 south} s1 {4 1 south} s2 {4 2 south}
    s3 {5 0 north} s4 {5 1 north} s5 {5 2 north}
}

# Metal1 to Metal5 tracks on the cell grid, which the platform's own miss
set track_pitch_x      0.48
set track_pitch_y      0.42
set signal_layers      Metal1-Metal5

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------
set io_site_width      1.0
set corner_master      sg13g2_Corner
set bond_pad_master    bondpad_70x70
set bond_pad_offset    {5.0 -70.0}
set io_filler_masters  {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set supply_pad_gap     2.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The core ring's two loops are 10 um wide and run the core's length side by
# side, so on TopMetal2 they stand 5.0 um apart, as rule TM2.bR of the
# SG13G2 layout rules (section 5.25) asks beside lines wider than 5.0 um
# over runs of more than 50 um (decks/topmetal2.drc).
set rail_width         0.44
set ring_width         10.0
set ring_spacing       5.0
set ring_core_offset   6.0
set top1_width         6.0
set top1_pitch         60.48
set top2_width         6.0
set top2_pitch         60.0
set sram_m5_width      2.4

# One Metal5 stripe pair every 30.24 um still crosses every VDD! pin, which
# spans the lowest 38.8 um of the macro, and leaves the tracks over the
# macros to the channels' wires.
set sram_m5_pitch      30.24

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chain_count   7
set scan_balance       0.05
set scan_enable_fanout 16

# Sibling branches of the tree whose latest clock arrivals lie within this
# window, ns, count as equally late when a chain is ordered after the tree
set scan_order_window  0.02
set scan_flop_map      {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.70
set dont_use_cells     {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# The share of each layer's tracks taken for pin access, from what the
# detailed router was seen to fill across the fullest gcell edges between
# dense gcells (specification 9.3)
set layer_adjustments  {Metal2 0.60 Metal3 0.15 Metal4 0.15 Metal5 0.10}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set cts_cluster_size     8
set cts_max_skew         0.15

# Levels of the tree whose nets get the tree builder's non-default rule
# (wider spacing): none, root_only, half or full. The nets at the
# registers never get it.
set cts_ndr              half

# Reach of a register clock gate to its farthest register, um, that the
# final layout keeps to. Gates are moved or copied from 0.8 of it on.
set gate_reach           300.0

# Cells the tree builder may use; empty leaves the choice to it
set cts_buffers          {}

# With 1 the tree builder builds the SRAM clocks' lead itself; the taps are
# then moved only where it missed by more than the tolerance. Moving all 14
# gates after the tree (release 2.0) changed the loads of the nets they
# moved to and widened the registers' late arrivals from 0.21 to 0.78 ns on
# layout A1's placement (slew aim 0.15 ns); built by the tree builder the
# lead stood at 0.71 to 0.89 ns and the registers stayed within 0.22 ns.
set cts_macro_lead       1

# Slew that the tree aims at on register clock pins, ns; empty takes the
# libraries' own. On layout A1's placement the libraries' aim gave edges of
# 84 ps at the registers with 2,481 tree cells in up to 23 levels; 0.15 ns
# gave 1,564 cells in 18 levels and 0.35 ns less insertion delay; 0.25 ns
# gave 984 cells but left tdm_bclk and ring_clk without a tree, which
# sign-off fails.
set cts_max_slew         0.15

# With 1 the tree builder may copy a register clock gate whose registers lie
# far apart, so that each copy stands beside its own
set cts_clone_gates      0
set macro_clock_advance  0.9
set macro_clock_tolerance 0.25

# Asked for 0.9 ns, the tree builder reached 0.71 to 0.89 ns on the
# estimate and 0.65 to 0.87 ns after routing (layout attempt A4), where S4's
# read path set the worst setup slack; it is asked for 1.0 ns.
set macro_clock_ask      1.0

# The routed layout of run P4 met setup by 0.322 ns, and moving the SRAM
# clock taps toward their aim first took it to -0.008 ns; a move that makes
# the worst slack worse is taken back.
set retap_if_better    1
set macro_clock_gate     {*u_mem_*.u_clock_gate.u_cell}
set sync_hold_cell       sg13g2_dlygate4sd1_1
# Release 2.1 aims at +0.40 ns of setup after the ECO (specification 6.4),
# so the stages before it keep 0.45 ns in hand.
set setup_margin         0.45

# Options that the tool hooks add to every design repair
set repair_design_options {}
set hold_margin          0.05

# Hold ended at +0.071 ns with a margin of 0.05 ns (run P4), below release
# 1.0's +0.102 ns. The ECO, which repairs on extracted wires, takes a wider
# margin.
set eco_hold_margin      0.12

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Spare groups: master and count, inputs tied low by tie cells of at most
# eight loads each
set spare_pitch        270.0
set spare_reach        200.0
set spare_group        {sg13g2_dfrbpq_1 1 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_inv_4 1
                        sg13g2_buf_4 1 sg13g2_a21oi_1 2 sg13g2_o21ai_1 2 sg13g2_mux2_1 1}
set spare_tie          sg13g2_tielo
set tie_fanout         8

# Clock nets above the leaves keep to the upper layers, away from the
# crowded lower ones, where detours had added up to 1 ns to a branch.
set clock_layers       Metal4-Metal5
set route_layer_adjustments $layer_adjustments
set rcx_rules          $platform_dir/rcx_patterns.rules

# Capacitance of the extraction corners against nominal: sign-off reads the
# slow corner with the kit's maximum and the fast one with its minimum
# interconnect, 12% either side.
set extraction_cap_scale {slow 1.12 typ 1.0 fast 0.88}

proc corner_spef {spef corner} {
    return "[file rootname $spef].$corner.spef"
}

# ----------------------------------------------------------------------------
# Timing scenes
# ----------------------------------------------------------------------------
# From the clock tree on, every mode is timed and repaired at every corner
# in one session, one scene for each pair, as sign-off times them.
set timing_modes   {func shift mbist}
set timing_corners {slow fast typ}

proc time_modes {{spef ""}} {
    global timing_modes timing_corners extraction_cap_scale rc_script
    set ::clock_tree_built 1
    foreach mode $timing_modes {
        set_mode $mode
        read_sdc constraints/pcmrx_$mode.sdc
        set_propagated_clock [all_clocks]
    }
    if {$spef ne ""} {
        foreach corner $timing_corners {
            read_spef -name $corner [corner_spef $spef $corner]
        }
    }
    foreach mode $timing_modes {
        foreach corner $timing_corners {
            set parasitics [expr {$spef ne "" ? [list -spef $corner] : {}}]
            define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_libs] {*}$parasitics
            if {$spef eq ""} {
                scaled_wire_rc $rc_script ${mode}_$corner [dict get $extraction_cap_scale $corner]
            }
        }
    }
    set_mode [lindex $timing_modes 0]
}

# The platform's wire values for estimates, with the corner's capacitance
proc scaled_wire_rc {script scene scale} {
    set file [open $script]
    foreach line [split [read $file] "\n"] {
        if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
            continue
        }
        set index [lsearch -exact $arguments -capacitance]
        if {$index >= 0} {
            lset arguments [expr {$index + 1}] [expr {[lindex $arguments $index+1] * $scale}]
        }
        $command {*}$arguments -corner $scene
    }
    close $file
}

# Worst setup and hold slack of each scene
proc report_scenes {} {
    global timing_modes timing_corners
    foreach mode $timing_modes {
        foreach corner $timing_corners {
            puts [format "scene: %-12s setup %8.3f ns  hold %8.3f ns" ${mode}_$corner \
                [worst_slack -max -scene ${mode}_$corner] [worst_slack -min -scene ${mode}_$corner]]
        }
    }
}

set decap_cells        {sg13g2_decap_8 sg13g2_decap_4}
set decap_share        0.055
set antenna_diode      sg13g2_antennanp
set antenna_margin     10
set gap_adjustment     0.15
set route_wns_limit    -0.6
set eco_setup_margin   0.45
set eco_limit_margin   10

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
