# ----------------------------------------------------------------------------
# scan_stitch.tcl  Stitch the scan chains by placement
# ----------------------------------------------------------------------------
# Runs after a first global placement. Each clock's scan flops are cut into
# columns of equal count, one chain a column. A chain runs north up the
# west half of its column and back south down the east half, sweeping
# bands across, so that both of its ends come back to the south pins.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock of each flop
# ----------------------------------------------------------------------------
# Traced back from the clock pin through buffers, inverters and clock gates
# to a port. An inverter on the way is an error, since no chain may mix
# edges.
array unset net_clock
proc net_clock {net} {
    global net_clock
    set start [$net getName]
    if {[info exists net_clock($start)]} { return $net_clock($start) }
    set inverted 0
    while 1 {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            set clock [[lindex $ports 0] getName]
            break
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { error "scan stitch: clock net [$net getName] has no driver" }
        set master [[$driver getMaster] getName]
        if {[$driver findITerm CLK] ne "NULL"} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[$driver findITerm A] ne "NULL" && [regexp {_(buf|inv)_\d+$} $master -> kind]} {
            if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
            set net [[$driver findITerm A] getNet]
        } else {
            error "scan stitch: clock of [$net getName] comes from $master"
        }
    }
    if {$inverted} { error "scan stitch: [$net getName] reaches its flops inverted" }
    set net_clock($start) $clock
    return $clock
}

set scan_masters {}
foreach name [array names scan_twin] { lappend scan_masters $scan_twin($name) }

array unset domain_flops
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} { continue }
    set clock [net_clock [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $clock]} {
        error "scan stitch: [$inst getName] is clocked by $clock, which has no chains"
    }
    set box [$inst getBBox]
    lappend domain_flops($clock) [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                       [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# A channel opens only at its mouth, since no wire crosses a macro north to
# south. Its flops therefore join a chain as one group standing at the
# mouth: out along the channel's lower half and back along its upper half.
# Each flop becomes {x y sequence inst}, where x and y are where the chain
# sees it.
set channels {}
dict for {name box} [layout_regions] {
    if {[string match *_channel_* $name]} { lappend channels $name $box }
}

foreach clock [array names domain_flops] {
    set items {}
    array unset members
    foreach flop $domain_flops($clock) {
        lassign $flop x y inst
        set home {}
        foreach {name box} $channels {
            lassign $box x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { set home $name; break }
        }
        if {$home eq ""} {
            lappend items [list $x $y 0 $inst]
        } else {
            lappend members($home) $flop
        }
    }
    foreach {name box} $channels {
        if {![info exists members($name)]} { continue }
        lassign $box x1 y1 x2 y2
        set mouth  [expr {[string match west_* $name] ? $x2 : $x1}]
        set middle [expr {($y1 + $y2) / 2}]
        set lower {}
        set upper {}
        foreach flop $members($name) {
            lassign $flop x y inst
            set entry [list [expr {abs($x - $mouth)}] $inst]
            if {$y < $middle} { lappend lower $entry } else { lappend upper $entry }
        }
        set sequence 0
        foreach entry [concat [lsort -integer -index 0 $lower] [lsort -integer -decreasing -index 0 $upper]] {
            lappend items [list $mouth $middle [incr sequence] [lindex $entry 1]]
        }
    }
    # Sorts below are stable, so a group keeps this order among its ties.
    set domain_flops($clock) [lsort -integer -index 2 $items]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Cuts a list sorted along one axis into parts whose sizes differ by one at
# most.
proc cut_even {items parts} {
    set count [llength $items]
    set result {}
    set first 0
    for {set part 0} {$part < $parts} {incr part} {
        set last [expr {($part + 1) * $count / $parts}]
        lappend result [lrange $items $first [expr {$last - 1}]]
        set first $last
    }
    return $result
}

# Band by band, alternating direction across, up or down the half column
proc sweep {flops direction band} {
    set banded {}
    foreach flop $flops {
        lassign $flop x y
        lappend banded [list [expr {int($y / $band)}] $x $flop]
    }
    set order {}
    set bands [lsort -integer -unique [lmap item $banded {lindex $item 0}]]
    if {$direction eq "down"} { set bands [lreverse $bands] }
    set east 1
    foreach index $bands {
        set members [lsearch -all -inline -index 0 $banded $index]
        set members [lsort -real -index 1 [expr {$east ? "-increasing" : "-decreasing"}] $members]
        foreach member $members { lappend order [lindex $member 2] }
        set east [expr {!$east}]
    }
    return $order
}

set band [expr {round($scan_band_height * [$block getDbUnitsPerMicron])}]
set chain_order {}
foreach {clock count} $scan_chains {
    if {![info exists domain_flops($clock)]} {
        error "scan stitch: no scan flops on $clock"
    }
    set columns [cut_even [lsort -integer -index 0 $domain_flops($clock)] $count]
    foreach column $columns {
        lassign [cut_even [lsort -integer -index 0 $column] 2] west east
        set flops {}
        foreach flop [concat [sweep $west up $band] [sweep $east down $band]] {
            lappend flops [lindex $flop 3]
        }
        lappend chain_order [list $clock $flops]
    }
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
# Q of a flop whose output is unused gets a net of its own.
proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return [$q getNet]
}

set scan_out_gate [[ord::get_db] findMaster sg13g2_and2_1]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
if {$scan_mode_net eq "NULL"} {
    set scan_mode_net [odb::dbNet_create $block scan_mode]
    [$block findBTerm scan_mode] connect $scan_mode_net
}

set report [open $reports_dir/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock flops "first .. last"]
set chain 0
foreach entry $chain_order {
    lassign $entry clock flops

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $flops {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }

    # The netlist ties scan_out low until now; a tie left with no load goes.
    # The chain's end reaches its pin through an AND with scan_mode, so that
    # scan_out stays low in functional mode, where many chains end on a flop
    # without a reset.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    set gate [odb::dbInst_create $block $scan_out_gate "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_mode_net
    set out_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm X] connect $out_net
    $scan_out connect $out_net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0
        && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    puts $report [format "%-6d %-9s %7d  %s .. %s" $chain $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chain
}
close $report
puts "scan stitch: $chain chains"
