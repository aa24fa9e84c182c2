# ============================================================================
# handoff_design.tcl
# Abstract, netlists and scan chains of the final layout
# ============================================================================

source flow/settings.tcl

set folder $::env(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Views and design
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# The shift constraints give the scan clock of the chain description.
read_sdc $::env(HANDOFF_SHIFT_SDC)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $folder/pcmrx.lef

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Physical-only cells are found by their LEF class: core fill and decap
# (CORE SPACER), antenna diodes, pad fillers and corners (PAD SPACER) and the
# bond pads (COVER).
set physical_types {CORE_SPACER CORE_ANTENNACELL PAD_SPACER COVER}
set physical_masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical_types} {
        dict incr physical_masters [$master getName]
    }
}
dict for {name count} $physical_masters {
    puts [format "handoff: %6d %s left out of the logic netlist" $count $name]
}

write_verilog -remove_cells [dict keys $physical_masters] $folder/pcmrx.v
write_verilog -include_pwr_gnd $folder/pcmrx_physical.v

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set scan_report $folder/pcmrx_scan.chains
source flow/scan_report.tcl
