# ============================================================================
# run_stage.tcl
# Loads the design, runs one layout stage, saves it
# ============================================================================

source flow/settings.tcl

# ----------------------------------------------------------------------------
# Views and design
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
# Stages from the clock tree on read every corner's libraries, which their
# scenes name. Delays outside a scene come from the last one read, the slow
# corner.
if {[info exists ::env(STAGE_CORNERS)] && $::env(STAGE_CORNERS) ne ""} {
    foreach lib [concat $fast_libs $typ_libs $slow_libs] {
        read_liberty $lib
    }
} else {
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

if {$::env(STAGE_INPUT) ne ""} {
    read_db $::env(STAGE_INPUT)
} else {
    read_verilog $::env(PNR_NETLIST)
    link_design pcmrx_chip
}

read_sdc $::env(PNR_SDC)
source $rc_script

# Tool settings that the make include hands over
if {[info exists ::env(STAGE_HOOKS)]} {
    foreach hook $::env(STAGE_HOOKS) {
        source $hook
    }
}
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
foreach step $::env(STAGE_SCRIPTS) {
    puts "pnr: step [file tail $step]"
    source $step
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
