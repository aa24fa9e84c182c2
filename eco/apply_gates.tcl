# ============================================================================
# apply_gates.tcl
# Metal-only patch from the spare groups, routed incrementally
# ============================================================================

set block [ord::get_db_block]
source flow/loads.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
# The database keeps bus indices of flattened names escaped.
proc eco_find {kind name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$::block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

proc eco_same_name {a b} {
    expr {[string map {\\ {}} $a] eq [string map {\\ {}} $b]}
}

# ----------------------------------------------------------------------------
# Base layers before the patch
# ----------------------------------------------------------------------------
proc base_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $state
}
set base_before [base_state $block]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# Every line is read: a line of an unknown form stops the stage.
set patch_file $::env(ECO_PATCH)
set patch [open $patch_file]
set edits {}
set cell ""
set line_number 0
while {[gets $patch line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[regexp {^cell\s+(\S+)\s+group\s+(\S+)\s+does\s+"([^"]+)"$} $line -> cell group does]} {
        continue
    }
    if {$cell ne "" && [regexp {^(\S+)\s+(\S+)(?:\s+was\s+(\S+))?$} $line -> pin net was]} {
        lappend edits [list $cell $group $pin $net $was]
        continue
    }
    close $patch
    error "eco: line $line_number of $patch_file not understood: $line"
}
close $patch
puts "eco: [llength $edits] connections in $patch_file"

global_route -start_incremental

set touched  [dict create]
set created  {}
set released [dict create]
foreach edit $edits {
    lassign $edit cell group pin net_name was
    set inst [eco_find Inst $cell]
    if {$inst eq "NULL"} {
        error "eco: no cell $cell"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: cell $cell has no pin $pin"
    }
    set old [$iterm getNet]
    if {$was ne ""} {
        if {$old eq "NULL" || ![eco_same_name [$old getName] $was]} {
            error "eco: $cell/$pin is on [expr {$old eq "NULL" ? "no net" : [$old getName]}], not on $was"
        }
    } elseif {$old ne "NULL"} {
        error "eco: $cell/$pin is on [$old getName], not open"
    }

    set net [eco_find Net $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        lappend created $net_name
    }

    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] 1
        if {[string match u_spare_*_tie_*_lo [$old getName]]} {
            dict lappend released [$old getName] "$cell/$pin"
        }
    }
    $iterm connect $net
    $inst setDoNotTouch $dont_touch
    dict set touched [$net getName] 1
    puts "patch: $group $cell/$pin -> [$net getName][expr {$old ne "NULL" ? " (was [$old getName])" : ""}]"
}
puts "eco: [llength $created] nets created"
dict for {tie pins} $released {
    puts "patch: tie net $tie released [llength $pins] pins: [join $pins { }]"
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUTPUT).drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set base_after [base_state $block]
set changed 0
dict for {name state} $base_before {
    if {![dict exists $base_after $name] || [dict get $base_after $name] ne $state} {
        puts "eco: cell $name changed: $state"
        incr changed
    }
}
dict for {name state} $base_after {
    if {![dict exists $base_before $name]} {
        puts "eco: cell $name added: $state"
        incr changed
    }
}
if {$changed > 0} {
    error "eco: $changed cells added, moved, resized or removed; the patch must change metal alone"
}
puts "eco: every cell in place, [dict size $base_after] cells"

global_connect
source flow/supply_check.tcl
set antenna_count [check_antennas -report_file $::env(STAGE_OUTPUT).antenna.rpt]
drt::check_drc -output_file $::env(STAGE_OUTPUT).check_drc.rpt
set drc_count 0
set report [open $::env(STAGE_OUTPUT).check_drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr drc_count
    }
}
close $report
puts "eco: $antenna_count antenna violations, $drc_count routing rule violations"
report_unloaded_cells $block
report_design_area

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
set final_dir [file dirname $::env(STAGE_OUTPUT)]
write_db      $final_dir/final.odb
write_def     $final_dir/final.def
write_verilog -remove_cells [concat $fill_cells $decap_cells] $final_dir/final.v
