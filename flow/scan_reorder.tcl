# ----------------------------------------------------------------------------
# scan_reorder.tcl  Scan chains reordered by clock arrival
# ----------------------------------------------------------------------------
# Sourced by cts.tcl once the trees stand. A hop between two leaves of the
# tree may rise in clock arrival by at most scan_reorder_window, compared at
# the fast corner as hold is timed (launch early, capture late, less the
# credit of the common path). Flops on one leaf share their whole path and
# may follow one another in any order. Each chain keeps its flops and ports.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
# Repair may have put buffers and inverter pairs on a hop, so each scan input
# is traced back through them to a flop or a scan_in port.
proc scan_source {net} {
    while 1 {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [list port [$port getName]] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "scan reorder: [$net getName] has no driver" }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} { return [list flop $inst] }
        if {![regexp {_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
            error "scan reorder: [$net getName] is driven by [[$inst getMaster] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
}

array unset next_flop
array unset chain_start
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} { continue }
    lassign [scan_source [$scan_input getNet]] kind source
    if {$kind eq "port"} {
        set chain_start($source) $inst
    } else {
        set next_flop([$source getName]) $inst
    }
}

set chain_table [open $reports_dir/scan_chains.rpt]
set chain_lines [lrange [split [string trimright [read $chain_table]] \n] 1 end]
close $chain_table

set chains {}
foreach line $chain_lines {
    lassign $line chain clock count
    set port "scan_in\[$chain\]"
    if {![info exists chain_start($port)]} { error "scan reorder: $port feeds no scan flop" }
    set flops [list $chain_start($port)]
    while {[info exists next_flop([[lindex $flops end] getName])]} {
        lappend flops $next_flop([[lindex $flops end] getName])
        if {[llength $flops] > $count} { break }
    }
    set gate [$block findInst scan_out_gate_$chain]
    lassign [scan_source [[$gate findITerm A] getNet]] kind last
    if {[llength $flops] != $count || $last ne [lindex $flops end]} {
        error "scan reorder: chain $chain traces to [llength $flops] flops, the table lists $count"
    }
    set feed [[[lindex $flops 0] findITerm SCD] getNet]
    lappend chains [list $chain $clock $flops $feed $gate]
}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
# Early and late arrival of a clock's rising edge at a pin, fast corner
proc pin_arrival_range {pin clock} {
    with_output_to_variable text {report_arrival -scene fast -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "scan reorder: $clock does not reach $pin"
    }
    return [list $early $late]
}

# Every clock net up to the port, with its depth and the credit that a path
# pair sharing it up to its driver gets back (late less early there)
array unset early
array unset late
array unset leaf
array unset parent
array unset depth
array unset credit
proc climb {net clock} {
    global parent depth credit
    set name [$net getName]
    if {[info exists depth($name)]} { return }
    if {[llength [$net getBTerms]] > 0} {
        set parent($name) ""
        set depth($name)  0
        set credit($name) 0.0
        return
    }
    set driver [$net getFirstOutput]
    set inst   [$driver getInst]
    set input  [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    set above [$input getNet]
    climb $above $clock
    lassign [pin_arrival_range [$inst getName]/[[$driver getMTerm] getName] $clock] low high
    set parent($name) [$above getName]
    set depth($name)  [expr {$depth([$above getName]) + 1}]
    set credit($name) [expr {$high - $low}]
}

foreach entry $chains {
    lassign $entry chain clock flops
    foreach inst $flops {
        set name [$inst getName]
        set clock_net [[$inst findITerm CLK] getNet]
        lassign [pin_arrival_range $name/CLK $clock] early($name) late($name)
        set leaf($name) [$clock_net getName]
        climb $clock_net $clock
    }
}

proc common_credit {first second} {
    global parent depth credit common
    set key $first,$second
    if {[info exists common($key)]} { return $common($key) }
    while {$depth($first) > $depth($second)} { set first $parent($first) }
    while {$depth($second) > $depth($first)} { set second $parent($second) }
    while {$first ne $second} {
        set first  $parent($first)
        set second $parent($second)
    }
    set common($key) $credit($first)
    return $credit($first)
}

# Rise in arrival from a launching flop to the next flop in the chain
proc hop_step {from to} {
    global early late leaf
    expr {$late($to) - $early($from) - [common_credit $leaf($from) $leaf($to)]}
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

array unset x
array unset y
foreach entry $chains {
    foreach inst [lindex $entry 2] {
        lassign [center $inst] x([$inst getName]) y([$inst getName])
    }
}

proc distance {first second} {
    global x y
    expr {abs($x($first) - $x($second)) + abs($y($first) - $y($second))}
}

proc point_distance {point name} {
    global x y
    expr {abs([lindex $point 0] - $x($name)) + abs([lindex $point 1] - $y($name))}
}

proc wire_length {start names end} {
    global dbu
    set total [point_distance $start [lindex $names 0]]
    foreach first [lrange $names 0 end-1] second [lrange $names 1 end] {
        set total [expr {$total + [distance $first $second]}]
    }
    expr {($total + [point_distance $end [lindex $names end]]) / double($dbu)}
}

# Base order as the stitch makes it: up the west half and down the east half
# of the chain's own column, band by band, with each channel's flops taken
# as one group at its mouth
set channels {}
dict for {name box} [layout_regions] {
    if {[string match *_channel_* $name]} { lappend channels $name $box }
}

proc sweep {items direction band} {
    set banded {}
    foreach item $items {
        lappend banded [list [expr {int([lindex $item 1] / $band)}] [lindex $item 0] $item]
    }
    set order {}
    set bands [lsort -integer -unique [lmap entry $banded {lindex $entry 0}]]
    if {$direction eq "down"} { set bands [lreverse $bands] }
    set east 1
    foreach index $bands {
        set members [lsearch -all -inline -index 0 $banded $index]
        set members [lsort -integer -index 1 [expr {$east ? "-increasing" : "-decreasing"}] $members]
        foreach member $members { lappend order [lindex $member 2 3] }
        set east [expr {!$east}]
    }
    return $order
}

proc base_order {names} {
    global x y channels scan_band_height dbu
    set items {}
    array set members {}
    foreach name $names {
        set home ""
        foreach {channel box} $channels {
            lassign $box x1 y1 x2 y2
            if {$x($name) >= $x1 && $x($name) < $x2 && $y($name) >= $y1 && $y($name) < $y2} {
                set home $channel
                break
            }
        }
        if {$home eq ""} {
            lappend items [list $x($name) $y($name) 0 $name]
        } else {
            lappend members($home) $name
        }
    }
    foreach {channel box} $channels {
        if {![info exists members($channel)]} { continue }
        lassign $box x1 y1 x2 y2
        set mouth  [expr {[string match west_* $channel] ? $x2 : $x1}]
        set middle [expr {($y1 + $y2) / 2}]
        set lower {}
        set upper {}
        foreach name $members($channel) {
            set entry [list [expr {abs($x($name) - $mouth)}] $name]
            if {$y($name) < $middle} { lappend lower $entry } else { lappend upper $entry }
        }
        set sequence 0
        foreach entry [concat [lsort -integer -index 0 $lower] [lsort -integer -decreasing -index 0 $upper]] {
            lappend items [list $mouth $middle [incr sequence] [lindex $entry 1]]
        }
    }
    set items [lsort -integer -index 0 [lsort -integer -index 2 $items]]
    set half  [expr {[llength $items] / 2}]
    set band  [expr {round($scan_band_height * $dbu)}]
    concat [sweep [lrange $items 0 [expr {$half - 1}]] up $band] [sweep [lrange $items $half end] down $band]
}

# The base order is walked, and a flop that would rise too far from the last
# one kept is set aside. Each one set aside then goes where it adds the least
# wire between two flops that it fits, searched in buckets around it first.
set bucket_size [expr {round(50.0 * $dbu)}]
set bucket_reach 2

proc bucket_of {name} {
    global x y bucket_size
    list [expr {$x($name) / $bucket_size}] [expr {$y($name) / $bucket_size}]
}

proc insertion_cost {before name after} {
    global scan_reorder_window chain_input
    if {($before ne $chain_input && [hop_step $before $name] > $scan_reorder_window)
        || [hop_step $name $after] > $scan_reorder_window} {
        return ""
    }
    expr {[distance $before $name] + [distance $name $after] - [distance $before $after]}
}

# The chain's input counts as a flop that any flop may follow, so that the
# latest flops can still go first.
set chain_input " input"

proc arrival_order {names start} {
    global scan_reorder_window next bucket bucket_reach chain_input x y
    array unset next
    array unset bucket
    lassign $start x($chain_input) y($chain_input)
    set last  $chain_input
    set aside {}
    foreach name $names {
        if {$last eq $chain_input || [hop_step $last $name] <= $scan_reorder_window} {
            set next($last) $name
            if {$last ne $chain_input} { lappend bucket([bucket_of $last]) $last }
            set last $name
        } else {
            lappend aside $name
        }
    }
    set next($last) ""

    foreach name $aside {
        lassign [bucket_of $name] column row
        set best ""
        set found $bucket_reach
        for {set ring 0} {$ring <= min($found + 1, $bucket_reach)} {incr ring} {
            for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
                for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                    if {max(abs($i - $column), abs($j - $row)) != $ring || ![info exists bucket($i\ $j)]} {
                        continue
                    }
                    foreach before $bucket($i\ $j) {
                        set cost [insertion_cost $before $name $next($before)]
                        if {$cost ne "" && ($best eq "" || $cost < [lindex $best 0])} {
                            set best [list $cost $before]
                            set found [expr {min($found, $ring)}]
                        }
                    }
                }
            }
        }

        # Nothing near fits: the whole chain is searched, and failing that the
        # flop goes where its larger step is least
        if {$best eq ""} {
            set least ""
            for {set before $chain_input} {$next($before) ne ""} {set before $next($before)} {
                set after $next($before)
                set cost [insertion_cost $before $name $after]
                if {$cost ne "" && ($best eq "" || $cost < [lindex $best 0])} {
                    set best [list $cost $before]
                }
                set rise [hop_step $name $after]
                if {$before ne $chain_input} { set rise [expr {max($rise, [hop_step $before $name])}] }
                if {$least eq "" || $rise < [lindex $least 0]} { set least [list $rise $before] }
            }
            if {$best eq ""} { set best $least }
        }
        set before [lindex $best 1]
        set next($name) $next($before)
        set next($before) $name
        lappend bucket([bucket_of $name]) $name
    }

    set order {}
    for {set name $next($chain_input)} {$name ne ""} {set name $next($name)} { lappend order $name }
    return $order
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
# A buffer or inverter left without a load once its scan inputs have moved is
# removed, with any such cell before it.
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { return }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        if {![regexp {_(buf|inv)_\d+$} [[$inst getMaster] getName]]} { return }
        set above [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $above
    }
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return [$q getNet]
}

# ----------------------------------------------------------------------------
# Reorder and report
# ----------------------------------------------------------------------------
set summary [open $reports_dir/scan_reorder.rpt w]
puts $summary [format "%-6s %-9s %6s %10s %11s %11s %14s %13s" \
    chain clock hops cross_leaf max_rise_ns over_window wire_before_um wire_after_um]
set table [open $reports_dir/scan_chains.rpt w]
puts $table [format "%-6s %-9s %7s  %s" chain clock flops "first .. last"]
set total_before 0.0
set total_after  0.0
set total_over   0

foreach entry $chains {
    lassign $entry chain clock flops feed gate
    set names [lmap inst $flops {$inst getName}]
    set driver [$feed getFirstOutput]
    set start [center [expr {$driver eq "NULL" ? [lindex $flops 0] : [$driver getInst]}]]
    set end   [center $gate]
    set wire_before [wire_length $start $names $end]

    set order [arrival_order [base_order $names] $start]
    if {[lsort $order] ne [lsort $names]} { error "scan reorder: chain $chain lost or gained flops" }

    set old_nets [list [[[$gate findITerm A] getNet] getName]]
    foreach inst $flops {
        set scan_input [$inst findITerm SCD]
        lappend old_nets [[$scan_input getNet] getName]
        $scan_input disconnect
    }
    [$gate findITerm A] disconnect
    set net $feed
    foreach name $order {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }
    [$gate findITerm A] connect $net
    foreach old [lsort -unique $old_nets] {
        set net [$block findNet $old]
        if {$net ne "NULL"} { remove_unloaded $net }
    }

    set cross 0
    set over  0
    set rise  -1.0
    foreach first [lrange $order 0 end-1] second [lrange $order 1 end] {
        if {$leaf($first) ne $leaf($second)} {
            set step [hop_step $first $second]
            incr cross
            if {$step > $scan_reorder_window} { incr over }
            set rise [expr {max($rise, $step)}]
        }
    }
    set wire_after [wire_length $start $order $end]
    set total_before [expr {$total_before + $wire_before}]
    set total_after  [expr {$total_after + $wire_after}]
    incr total_over $over

    set line [format "%-6d %-9s %6d %10d %11.3f %11d %14.0f %13.0f" $chain $clock \
        [expr {[llength $order] - 1}] $cross $rise $over $wire_before $wire_after]
    puts $summary $line
    puts "scan reorder: $line"
    puts $table [format "%-6d %-9s %7d  %s .. %s" $chain $clock [llength $order] \
        [lindex $order 0] [lindex $order end]]
}
puts $summary [format "%-6s %-9s %6s %10s %11s %11d %14.0f %13.0f" total "" "" "" "" \
    $total_over $total_before $total_after]
close $summary
close $table
puts [format "scan reorder: %d hops over the %.3f ns window, scan wire %.0f um before and %.0f um after" \
    $total_over $scan_reorder_window $total_before $total_after]
estimate_parasitics -placement
