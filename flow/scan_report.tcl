# ============================================================================
# scan_report.tcl
# Traces the scan chains of the database and describes them
# ============================================================================

# The caller sets block and scan_report, the file to write, and has the
# shift constraints loaded.
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Buffers and inverters by their Liberty function
# ----------------------------------------------------------------------------
set cell_kinds [dict create]

proc cell_kind {master} {
    global cell_kinds
    set name [$master getName]
    if {[dict exists $cell_kinds $name]} {
        return [dict get $cell_kinds $name]
    }
    set kind other
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$lib_cell ne "" && ![$master isPad]} {
        set inputs  [get_lib_pins -quiet -of_objects $lib_cell -filter "direction == input"]
        set outputs [get_lib_pins -quiet -of_objects $lib_cell -filter "direction == output"]
        if {[llength $inputs] == 1 && [llength $outputs] == 1} {
            set input    [get_property [lindex $inputs 0] name]
            set function [get_property [lindex $outputs 0] function]
            if {$function eq $input} {
                set kind buffer
            } elseif {$function eq "!$input"} {
                set kind inverter
            }
        }
    }
    dict set cell_kinds $name $kind
    return $kind
}

proc signal_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

proc signal_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

# ----------------------------------------------------------------------------
# Clock source and edge of a flop
# ----------------------------------------------------------------------------
# A clock net is followed back through the tree's buffers, inverters and
# clock gates to its pad or clock multiplexer. The result is the source and
# the number of inversions on the way.
set clock_sources [dict create]

proc clock_source {net} {
    global clock_sources
    set name [$net getName]
    if {[dict exists $clock_sources $name]} {
        return [dict get $clock_sources $name]
    }
    set source [list $name 0]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isPad] || [string match *clock_mux* [$inst getName]]} {
            set source [list [$inst getName] 0]
            break
        }
        set kind [cell_kind $master]
        set clock_pin [$inst findITerm CLK]
        if {$kind in {buffer inverter}} {
            lassign [clock_source [[signal_input $inst] getNet]] root inversions
            if {$kind eq "inverter"} {
                incr inversions
            }
            set source [list $root $inversions]
        } elseif {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
            set source [clock_source [$clock_pin getNet]]
        } else {
            set source [list [$inst getName] 0]
        }
        break
    }
    dict set clock_sources $name $source
    return $source
}

# ----------------------------------------------------------------------------
# Next element of a chain
# ----------------------------------------------------------------------------
# From a net, the search passes buffers and inverters until it reaches scan
# inputs (SCD) or the core pin of a scan_out pad. It returns each of them
# with the number of inversions on its path.
proc chain_loads {net chain_ends} {
    set found   {}
    set pending [list [list $net 0]]
    set seen    [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending item]
        lassign $item net inversions
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {[dict exists $chain_ends [$iterm getId]]} {
                lappend found [list end [dict get $chain_ends [$iterm getId]] $inversions]
            } elseif {$pin eq "SCD"} {
                lappend found [list flop $inst $inversions]
            } else {
                set kind [cell_kind [$inst getMaster]]
                set output [signal_output $inst]
                if {$kind in {buffer inverter} && $output ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inversions + ($kind eq "inverter")}]]
                }
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Scan pads
# ----------------------------------------------------------------------------
proc pad_pin {block port pin} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan report: no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set pad [$iterm getInst]
        if {[[$pad getMaster] isPad]} {
            return [$pad findITerm $pin]
        }
    }
    error "scan report: port $port reaches no pad cell"
}

set chain_ends [dict create]
set chain_heads {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend chain_heads [pad_pin $block "scan_in\[$chain\]" p2c]
    dict set chain_ends [[pad_pin $block "scan_out\[$chain\]" c2p] getId] $chain
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        dict set scan_flops [$inst getName] 0
    }
}

set chains  [dict create]
set summary [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set head [lindex $chain_heads $chain]
    if {[$head getNet] eq "NULL"} {
        error "scan report: scan_in\[$chain\] drives nothing"
    }
    set net      [$head getNet]
    set polarity 0
    set elements {}
    set falling  0
    set groups   0
    set edge     rise
    set sources  {}
    while {1} {
        set loads [chain_loads $net $chain_ends]
        if {[llength $loads] != 1} {
            error "scan report: chain $chain forks or breaks after [llength $elements] flops ([llength $loads] loads)"
        }
        lassign [lindex $loads 0] kind target inversions
        set polarity [expr {($polarity + $inversions) % 2}]
        if {$kind eq "end"} {
            if {$target != $chain} {
                error "scan report: chain $chain ends at scan_out\[$target\]"
            }
            break
        }
        set name [$target getName]
        if {[dict get $scan_flops $name]} {
            error "scan report: $name is reached twice"
        }
        dict set scan_flops $name 1
        lassign [clock_source [[$target findITerm CLK] getNet]] source clock_inversions
        set previous_edge $edge
        set edge [expr {$clock_inversions % 2 ? "fall" : "rise"}]
        if {$edge eq "fall"} {
            incr falling
            if {$previous_edge eq "rise" && [llength $elements] > 0} {
                incr groups
            }
        }
        if {$source ni $sources} {
            lappend sources $source
        }
        lappend elements [list $edge [expr {$polarity ? "-" : "+"}] [[$target getMaster] getName] [string map {\\ ""} $name]]
        set net [[$target findITerm Q] getNet]
        if {$net eq "NULL"} {
            error "scan report: $name has no output net"
        }
    }
    dict set chains  $chain $elements
    dict set summary $chain [list [llength $elements] $falling $groups $polarity $sources]
}

set missed {}
dict for {name reached} $scan_flops {
    if {!$reached} {
        lappend missed $name
    }
}
if {[llength $missed] > 0} {
    error "scan report: [llength $missed] scan flops in no chain, such as [lrange $missed 0 4]"
}

# Flip-flops that were never swapped stay outside the chains (the spare
# cells' flip-flops). They are listed, not counted as an error.
set outside {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_flop_map [[$inst getMaster] getName]]} {
        lappend outside [list [[$inst getMaster] getName] [string map {\\ ""} [$inst getName]]]
    }
}

# ----------------------------------------------------------------------------
# Description
# ----------------------------------------------------------------------------
set period [get_property [get_clocks clk] period]
set total  [dict size $scan_flops]
set stream [open $scan_report w]

puts $stream "# [file tail $scan_report]"
puts $stream "# Scan chains of [$block getName], traced on the final database"
puts $stream ""
puts $stream "protocol"
puts $stream "  test_mode   1, held through shift and capture"
puts $stream "  rst_n       1, held; in test mode it reaches every reset pin directly"
puts $stream "  scan_en     1 for shift, 0 for capture"
puts $stream [format "  clock       clk, period %.3f ns, rising edge first; every domain runs on clk" $period]
puts $stream "  scan_in     changes 0 to 18 ns after the rising edge of clk"
puts $stream "  scan_out    valid 18 ns before the next rising edge of clk"
puts $stream "  hold        tdm_fsync, tdm_rx, tdm_echo, ring_sdi and ring_load at fixed levels"
puts $stream "  shift       one bit a period; a group of falling-edge flops takes the bit of the"
puts $stream "              rising-edge flop ahead of it half a period later, so a chain of N flops"
puts $stream "              with G such groups loads and unloads in N - G periods (cycles)"
puts $stream "  order       position 1 is next to scan_in, the last is next to scan_out"
puts $stream "  names       instances as in the netlist, without Verilog escapes"
puts $stream "  outside     flip-flops in no chain, listed at the end"
puts $stream ""
puts $stream [format "chains %d flops %d" $scan_chain_count $total]
dict for {chain figures} $summary {
    lassign $figures length falling groups polarity sources
    puts $stream [format "chain %d scan_in\[%d\] scan_out\[%d\] length %d falling %d groups %d cycles %d inverting %s sources %s" \
        $chain $chain $chain $length $falling $groups [expr {$length - $groups}] [expr {$polarity ? "yes" : "no"}] [join $sources ,]]
}
puts $stream [format "outside %d" [llength $outside]]
dict for {chain elements} $chains {
    puts $stream ""
    puts $stream "chain $chain"
    puts $stream "# position edge polarity cell instance"
    set position 0
    foreach element $elements {
        incr position
        puts $stream [format "%5d %s %s %-16s %s" $position {*}$element]
    }
}
puts $stream ""
puts $stream "outside"
puts $stream "# cell instance"
foreach item [lsort -index 1 $outside] {
    puts $stream [format "%-16s %s" {*}$item]
}
close $stream

set lengths [lmap {chain figures} $summary {lindex $figures 0}]
puts "handoff: $total scan flops in $scan_chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], [llength $outside] flops outside"
