# ============================================================================
# extract.tcl
# Parasitics of a routed DEF for the timer
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The rules hold one model, which serves every corner. Via resistances come
# from the technology LEF.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)

# ----------------------------------------------------------------------------
# Corner copies
# ----------------------------------------------------------------------------
# Each corner's copy is the nominal extraction with its capacitance unit
# scaled.
set spef_file [open $::env(EXTRACT_SPEF)]
set nominal   [read $spef_file]
close $spef_file
foreach {corner scale} $extraction_cap_scale {
    set header_end [string first "*NAME_MAP" $nominal]
    set header     [string range $nominal 0 [expr {$header_end - 1}]]
    if {![regsub {\*C_UNIT 1 PF} $header "*C_UNIT $scale PF" header]} {
        error "extract: no capacitance unit of 1 PF in $::env(EXTRACT_SPEF)"
    }
    set corner_file [open [corner_spef $::env(EXTRACT_SPEF) $corner] w]
    puts -nonewline $corner_file $header
    puts -nonewline $corner_file [string range $nominal $header_end end]
    close $corner_file
}
