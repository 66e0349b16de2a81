# ----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan targets on a layout DEF
# ----------------------------------------------------------------------------
# Run in OpenROAD: CHECK_DEF names the DEF, CHECK_STAGE is floorplan (the
# start, where utilization is judged) or place (everything else as well).
# Every miss is printed with its reason, and any miss exits 1.

set repo [file dirname [file dirname [file normalize [info script]]]]
source $repo/flow/settings.tcl

foreach lef $layout_lefs { read_lef $lef }
set def_file $::env(CHECK_DEF)
set stage    $::env(CHECK_STAGE)
read_def $def_file

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set misses 0

proc pass {check detail} {
    puts "PASS $check: $detail"
}
proc miss {check detail} {
    global misses
    incr misses
    puts "MISS $check: $detail"
}
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set width  [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
if {abs($aspect - $aspect_ratio) > $aspect_tolerance} {
    miss outline [format "die %.2f x %.2f um is %.3f:1, target %.2f:1" $width $height $aspect $aspect_ratio]
} elseif {abs($width - $die_width) > 0.01 || abs($height - $die_height) > 0.01} {
    miss outline [format "die %.2f x %.2f um, settings give %.2f x %.2f" $width $height $die_width $die_height]
} else {
    pass outline [format "die %.2f x %.2f um, core %.2f x %.2f um, %.3f:1" $width $height \
        [um [$core dx]] [um [$core dy]] $aspect]
}

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
set frozen_util [expr {($cell_area_um2 + $macro_area_um2) / $core_area}]
if {$stage eq "floorplan"} {
    if {abs($frozen_util - $target_util) > $util_tolerance} {
        miss utilization [format "the frozen netlist fills %.2f%% of the core at the start, target %.1f%% within %.2f" \
            [expr {100 * $frozen_util}] [expr {100 * $target_util}] [expr {100 * $util_tolerance}]]
    } else {
        pass utilization [format "the frozen netlist fills %.2f%% of the core at the start, target %.1f%% within %.2f" \
            [expr {100 * $frozen_util}] [expr {100 * $target_util}] [expr {100 * $util_tolerance}]]
    }
    puts [format "NOTE utilization: this netlist fills %.2f%% of the core at the start (%.0f um2 of cells)" \
        [expr {100 * $utilization}] [expr {$used - $macro_area_um2}]]
} else {
    puts [format "NOTE utilization: %.1f%% of the core at this stage" [expr {100 * $utilization}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc bank_macro {bank} {
    global macros
    set found {}
    foreach inst $macros {
        if {[regexp "(^|\[./\])${bank}\[./\]macro\$" [$inst getName]]} { lappend found $inst }
    }
    return $found
}

# The edge that holds a macro's signal pins, after its orientation
proc pin_edge {inst} {
    set box [$inst getBBox]
    set north 0
    set south 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
        set pin [$iterm getBBox]
        if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} { incr south } else { incr north }
    }
    if {$north && $south} { return mixed }
    return [expr {$north ? "north" : "south"}]
}

set expected 0
foreach {stack side} [list $west_stack west $east_stack east] {
    foreach {bank orient gap} $stack {
        incr expected
        set found [bank_macro $bank]
        if {[llength $found] != 1} {
            miss macro "$bank matches [llength $found] macros"
            continue
        }
        set inst [lindex $found 0]
        set box  [$inst getBBox]
        set actual [$inst getOrient]
        if {$actual ni {R0 MX}} {
            miss macro "$bank is $actual, only R0 and MX keep its pin edge level"
        } elseif {$actual ne $orient} {
            miss macro "$bank is $actual, the floorplan has it $orient"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            miss macro "$bank is [$inst getPlacementStatus], not fixed"
        }
        set flush [expr {$side eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
        if {!$flush} {
            miss macro [format "%s is not flush with the %s core edge (x %.2f to %.2f)" \
                $bank $side [um [$box xMin]] [um [$box xMax]]]
        }

        # Free space in front of the pin edge, up to the next macro or the core edge
        set edge [pin_edge $inst]
        if {$edge eq "mixed"} {
            miss macro "$bank has signal pins on both long edges"
            continue
        }
        set clearance [expr {$edge eq "south" ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
        foreach other $macros {
            if {$other eq $inst} { continue }
            set obox [$other getBBox]
            if {[$obox xMax] <= [$box xMin] || [$obox xMin] >= [$box xMax]} { continue }
            if {$edge eq "south" && [$obox yMax] <= [$box yMin]} {
                set clearance [expr {min($clearance, [$box yMin] - [$obox yMax])}]
            }
            if {$edge eq "north" && [$obox yMin] >= [$box yMax]} {
                set clearance [expr {min($clearance, [$obox yMin] - [$box yMax])}]
            }
        }
        if {[um $clearance] < $pin_edge_clearance} {
            miss macro [format "%s faces its pins %s onto %.1f um of space, not a channel of %.0f" \
                $bank $edge [um $clearance] $pin_edge_clearance]
        } else {
            pass macro [format "%s %s flush %s, pins face %s onto %.1f um" \
                $bank $actual $side $edge [um $clearance]]
        }
    }
}
if {[llength $macros] != $expected} {
    miss macro "[llength $macros] macros in the layout, the floorplan places $expected"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
set example {}
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        if {[$cell getPlacementStatus] eq "NONE"} { continue }
        set cbox [$cell getBBox]
        if {[$cbox xMax] > $x1 && [$cbox xMin] < $x2 && [$cbox yMax] > $y1 && [$cbox yMin] < $y2} {
            incr intruders
            set example "[$cell getName] near [$inst getName]"
        }
    }
}
if {$intruders > 0} {
    miss keepout "$intruders cells inside a macro's $macro_halo um keep-out, such as $example"
} else {
    pass keepout "no cell within $macro_halo um of a macro"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set top_signal_level [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
set pin_misses 0
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    incr pin_count
    set wanted {}
    foreach {prefix side} $pin_edges {
        if {[string match "${prefix}*" $name]} { set wanted $side; break }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        miss pins "$name is not placed"
        incr pin_misses
        continue
    }
    foreach bpin $pins {
        foreach shape [$bpin getBoxes] {
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > $top_signal_level} {
                miss pins "$name is on [$layer getName], above [lindex $signal_layers end]"
                incr pin_misses
            }
            set edges {}
            if {[$shape yMax] == [$die yMax]} { lappend edges north }
            if {[$shape yMin] == [$die yMin]} { lappend edges south }
            if {[$shape xMax] == [$die xMax]} { lappend edges east }
            if {[$shape xMin] == [$die xMin]} { lappend edges west }
            if {$wanted ni $edges} {
                miss pins [format "%s is on the %s edge at (%.2f %.2f), its place is %s" $name \
                    [expr {$edges eq "" ? "no" : $edges}] [um [$shape xMin]] [um [$shape yMin]] $wanted]
                incr pin_misses
            }
        }
    }
}
if {$pin_misses == 0} {
    pass pins "$pin_count signal pins on their edges, at or below [lindex $signal_layers end]"
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Signal wiring, where there is any, is read from the DEF's NETS section.
set text [read [set channel [open $def_file]]]
close $channel
set nets_start [string first "\nNETS " $text]
set nets_end   [string first "\nEND NETS" $text]
set high_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_signal_level} {
        lappend high_layers [$layer getName]
    }
}
set signal_high 0
if {$nets_start >= 0 && $nets_end > $nets_start} {
    set nets_text [string range $text $nets_start $nets_end]
    foreach layer $high_layers {
        incr signal_high [regexp -all "\[ (\]$layer\[ )\]" $nets_text]
    }
}
if {$signal_high > 0} {
    miss layers "$signal_high signal wire segments above [lindex $signal_layers end]"
} else {
    pass layers "no signal wiring above [lindex $signal_layers end]"
}

set supply_level [[$tech findLayer $supply_top_layer] getRoutingLevel]
set supply_high {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {[$wire isVia]} { continue }
            if {[$layer getRoutingLevel] > $supply_level} {
                lappend supply_high "[$net getName] on [$layer getName]"
            }
        }
    }
}
if {[llength $supply_high] > 0} {
    miss layers "supply wiring above $supply_top_layer: [lrange [lsort -unique $supply_high] 0 3]"
} else {
    pass layers "no supply wiring above $supply_top_layer"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A chain is traced from scan_in[i] through scan flops (SCD to Q) and any
# buffers between them, to scan_out[i] through its scan_mode gate. Each flop's clock is traced back to
# a port.
set scan_masters {}
foreach name [array names scan_twin] { lappend scan_masters $scan_twin($name) }

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$} [[$inst getMaster] getName]]
}

# Next element from a net: a scan input, or a scan_out port
proc chain_next {net} {
    global scan_masters
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD" && [[$inst getMaster] getName] in $scan_masters} {
                lappend found [list flop $inst]
            } elseif {[is_buffer $inst]
                      || ([string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A")} {
                set out [$inst findITerm X]
                if {$out eq "NULL"} { set out [$inst findITerm Y] }
                if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    return $found
}

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    set guard 0
    while {$net ne "NULL" && [incr guard] < 64} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} { return [[lindex $ports 0] getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return "none" }
        if {[$driver findITerm CLK] ne "NULL"} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_buffer $driver]} {
            if {[string match *_inv_* [[$driver getMaster] getName]]} { return "inverted" }
            set net [[$driver findITerm A] getNet]
        } else {
            return [[$driver getMaster] getName]
        }
    }
    return "none"
}

if {$stage eq "place"} {
    set chain_total 0
    foreach {clock count} $scan_chains { incr chain_total $count }

    array unset on_chain
    array unset lengths
    set scan_misses 0
    for {set chain 0} {$chain < $chain_total} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            miss scan "scan_in\[$chain\] drives nothing"
            incr scan_misses
            continue
        }
        set net [$port getNet]
        set flops {}
        set clocks {}
        set end {}
        while 1 {
            set next [chain_next $net]
            if {[llength $next] != 1} {
                set end "a fork or an open after [llength $flops] flops ([llength $next] successors)"
                break
            }
            lassign [lindex $next 0] kind item
            if {$kind eq "port"} {
                set end $item
                break
            }
            if {[info exists on_chain($item)]} {
                set end "a loop at [$item getName]"
                break
            }
            set on_chain($item) $chain
            lappend flops $item
            lappend clocks [clock_of $item]
            set net [[$item findITerm Q] getNet]
            if {$net eq "NULL"} {
                set end "an open Q at [$item getName]"
                break
            }
        }
        set clocks [lsort -unique $clocks]
        if {[string map {\\ {}} $end] ne "scan_out\[$chain\]"} {
            miss scan "chain $chain from scan_in\[$chain\] ends at $end"
            incr scan_misses
        } elseif {[llength $clocks] != 1} {
            miss scan "chain $chain mixes clocks: $clocks"
            incr scan_misses
        } else {
            lappend lengths([lindex $clocks 0]) [llength $flops]
        }
    }

    # Chains per clock, and balance within each clock's chains
    foreach {clock count} $scan_chains {
        set found [expr {[info exists lengths($clock)] ? [llength $lengths($clock)] : 0}]
        if {$found != $count} {
            miss scan "$found good chains on $clock, $count wanted"
            incr scan_misses
            continue
        }
        set longest  [tcl::mathfunc::max {*}$lengths($clock)]
        set shortest [tcl::mathfunc::min {*}$lengths($clock)]
        if {$longest > 0 && ($longest - $shortest) / double($longest) > $scan_balance_tolerance} {
            miss scan "chains on $clock run from $shortest to $longest flops, beyond [expr {round(100 * $scan_balance_tolerance)}]%"
            incr scan_misses
        } else {
            pass scan "$count chains on $clock of $shortest to $longest flops"
        }
    }

    # Full scan: every flop is on a chain but synchronizer first stages
    # (their D pin comes from a reset port, through buffers at most)
    set first_stages {}
    foreach port $sync_reset_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { continue }
        set queue [list [$bterm getNet]]
        while {[llength $queue] > 0} {
            set queue [lassign $queue net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "D"} {
                    lappend first_stages $inst
                } elseif {[is_buffer $inst] && [$iterm isInputSignal]} {
                    set out [$inst findITerm X]
                    if {$out eq "NULL"} { set out [$inst findITerm Y] }
                    if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
    }
    set off_chain 0
    set example {}
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        set scan_flop [expr {$master in $scan_masters}]
        set plain_flop [info exists scan_twin($master)]
        if {!$scan_flop && !$plain_flop} { continue }
        if {$plain_flop && $inst in $first_stages} { continue }
        if {$scan_flop && [info exists on_chain($inst)]} { continue }
        incr off_chain
        set example "[$inst getName] ($master)"
    }
    if {$off_chain > 0} {
        miss scan "$off_chain flops off every chain, such as $example"
    } elseif {$scan_misses == 0} {
        pass scan "every flop on a chain but [llength $first_stages] synchronizer first stages"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$misses > 0} {
    puts "FAIL $def_file: $misses misses"
    exit 1
}
puts "OK $def_file"
