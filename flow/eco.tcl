# ----------------------------------------------------------------------------
# eco.tcl  Functional ECO on the routed database of release 1.1
# ----------------------------------------------------------------------------
# START_DIR holds the routed stage that the ECO starts from, RESULTS_DIR
# takes the ECO's layout under the routed stage's names, and ECO_PATCH is
# the patch that scripts/eco_patch.py wrote.
set flow_stage eco
set from [file split [file normalize $::env(RESULTS_DIR)]]
set to   [file split [file normalize $::env(START_DIR)]]
while {[llength $from] > 0 && [lindex $from 0] eq [lindex $to 0]} {
    set from [lrange $from 1 end]
    set to   [lrange $to 1 end]
}
set flow_input [file join {*}[lrepeat [llength $from] ..] {*}$to droute]
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/timing.tcl
source [file join $flow_dir .. tools eco_repair.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set start_dir $::env(START_DIR)

read_constraints
constraints_after_tree
read_extraction $start_dir/droute.spef

set patch {}
set patch_file [open $::env(ECO_PATCH)]
foreach line [split [read $patch_file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    lappend patch $line
}
close $patch_file

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
# Every start instance keeps its status for the locks below. The fill is
# noted with its place, so that all of it but what the new cells cover
# comes back under its own name.
set start_status [dict create]
set start_fill {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} {
        lassign [$inst getLocation] x y
        lappend start_fill [list [$inst getName] [$master getName] $x $y [$inst getOrient]]
        continue
    }
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    dict set start_place [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $start_status] start instances, [llength $start_fill] fill cells"

proc start_changes {step} {
    global block start_place start_status
    set changed 0
    dict for {name place} $start_place {
        if {![dict exists $start_status $name]} { continue }
        set inst [$block findInst $name]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {$now ne $place} {
            if {$changed < 20} { puts "eco: after $step, start cell $name was $place and is $now" }
            incr changed
        }
    }
    puts "eco: after $step, $changed start cells moved or changed size"
    return $changed
}

proc is_start {inst} {
    global start_status
    return [dict exists $start_status [$inst getName]]
}

# Start cells stay locked through the whole ECO, so that neither the
# legalizer nor the repairs' own placement of their buffers moves one;
# they get their own status back before the database is written
proc lock_start_cells {} {
    global block start_status
    dict for {name status} $start_status {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && $status eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
}

proc unlock_start_cells {} {
    global block start_status
    dict for {name status} $start_status {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus $status }
    }
}

proc legalize {} {
    detailed_placement
}

remove_fillers
lock_start_cells
global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch: new cells and their nets
# ----------------------------------------------------------------------------
set touched_nets [dict create]
proc touch {net} {
    global touched_nets
    if {$net ne "NULL"} { dict set touched_nets [$net getName] 1 }
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name in the start database" }
    return $inst
}

# Net of an existing pin, made if the pin has none
proc pin_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_$pin"]
        $iterm connect $net
    }
    return $net
}

# An input port's logic hangs behind its own port buffer
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name" }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

array unset new_nets
proc reference_net {reference} {
    global block new_nets new_registers
    set kind [lindex $reference 0]
    switch -- $kind {
        net {
            set name [lindex $reference 1]
            if {![info exists new_nets($name)]} {
                set new_nets($name) [odb::dbNet_create $block $name]
            }
            return $new_nets($name)
        }
        new  { return [pin_net [dict get $new_registers [lindex $reference 1]] [lindex $reference 2]] }
        q    { return [pin_net [find_inst [lindex $reference 1]] [lindex $reference 2]] }
        port { return [port_net [lindex $reference 1]] }
        default { error "eco: reference $reference cannot be wired" }
    }
}

# New registers first, as scan twins, since cone cells read them
set new_registers [dict create]
set new_cells {}
foreach item $patch {
    if {[lindex $item 0] ne "register"} { continue }
    lassign $item kind name master clock peers connections
    set twin [$db findMaster $scan_twin($master)]
    set inst [odb::dbInst_create $block $twin $name]
    dict set new_registers $name $inst
    dict set register_clock $name $clock
    dict set register_peers $name $peers
    lappend new_cells $inst
}

foreach item $patch {
    if {[lindex $item 0] ne "cell"} { continue }
    lassign $item kind name master origin connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin reference} $connections {
        set net [reference_net $reference]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend new_cells $inst
}

foreach item $patch {
    if {[lindex $item 0] ne "register"} { continue }
    lassign $item kind name master clock peers connections
    set inst [dict get $new_registers $name]
    foreach {pin reference} $connections {
        set net [reference_net $reference]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    touch [pin_net $inst Q]
}

# Changed endpoints of start registers take the new cones; what fed them
# before is swept below
set old_nets {}
foreach item $patch {
    if {[lindex $item 0] ne "endpoint"} { continue }
    lassign $item kind name pin reference
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    set net [reference_net $reference]
    $iterm connect $net
    touch $net
    if {$old ne "NULL"} {
        lappend old_nets $old
        touch $old
    }
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
# Start gates that now drive nothing go, back through their inputs, and
# so do nets left without a pin
proc has_loads {net} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

set removed_cells {}
set removed_names [dict create]
set pending $old_nets
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[has_loads $net]} { continue }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![is_start $driver]} { continue }
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]} { continue }
    set outputs_used 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
            set outputs_used 1
        }
    }
    if {$outputs_used} { continue }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || [$input getSigType] in {POWER GROUND}} { continue }
        touch $input
        if {[$iterm isInputSignal]} { lappend pending $input }
    }
    lappend removed_cells [list [$driver getName] [$master getName]]
    dict unset start_status [$driver getName]
    dict set removed_names [$driver getName] 1
    odb::dbInst_destroy $driver
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched_nets [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $new_cells] cells added, [llength $removed_cells] start cells removed"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the other pins on its nets, a few
# rounds over, so that chains of new cells settle between their loads.
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

array unset position
foreach inst $new_cells { set position([$inst getName]) {} }

proc pin_positions {net skip} {
    global position
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $skip} { continue }
        set name [$inst getName]
        if {[info exists position($name)]} {
            if {$position($name) ne ""} { lappend points $position($name) }
        } else {
            lappend points [inst_center $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [$box xMin] [$box yMin]]
    }
    return $points
}

for {set round 0} {$round < 12} {incr round} {
    foreach inst $new_cells {
        set xs 0.0
        set ys 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
            set points [pin_positions $net $inst]
            if {[llength $points] == 0 || [llength $points] > 40} { continue }
            foreach point $points {
                set xs [expr {$xs + [lindex $point 0]}]
                set ys [expr {$ys + [lindex $point 1]}]
                incr count
            }
        }
        if {$count > 0} {
            set position([$inst getName]) [list [expr {round($xs / $count)}] [expr {round($ys / $count)}]]
        }
    }
}

set placed {}
foreach inst $new_cells {
    if {$position([$inst getName]) ne ""} { lappend placed $position([$inst getName]) }
}
if {[llength $placed] == 0} { error "eco: no new cell has a placed neighbour" }
set middle [list [expr {round([tcl::mathop::+ {*}[lmap point $placed {lindex $point 0}]] / [llength $placed])}] \
                 [expr {round([tcl::mathop::+ {*}[lmap point $placed {lindex $point 1}]] / [llength $placed])}]]
foreach inst $new_cells {
    set point $position([$inst getName])
    if {$point eq ""} { set point $middle }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
}
legalize

# ----------------------------------------------------------------------------
# Clock of the new registers
# ----------------------------------------------------------------------------
# The leaves are full at the kit's fanout limit, so the new registers get
# leaf buffers of their own, at most a leaf's worth each. A buffer taps
# the net that drives a nearby leaf buffer whose registers sit near the
# clock's mean arrival, so the new registers come out at that arrival too.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { lappend sinks $iterm }
    }
    return $sinks
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set leaf_tolerance 0.030
set leaf_reach     [expr {round(400.0 * $dbu)}]
set leaf_candidates 20
set new_leaf_buffers {}

foreach clock [lsort -unique [dict values $register_clock]] {
    set mean_arrival [mean_register_arrival $clock slow 10]
    puts [format "eco: %s mean register arrival %.3f ns" $clock $mean_arrival]

    set flops {}
    dict for {name inst} $new_registers {
        if {[dict get $register_clock $name] eq $clock} { lappend flops [list {*}[inst_center $inst] $inst] }
    }

    # Groups of at most one leaf, cut along x then y
    set groups {}
    set columns [expr {max(1, int(ceil(sqrt(double([llength $flops]) / $clock_cluster_size))))}]
    set sorted [lsort -integer -index 0 $flops]
    set per_column [expr {int(ceil(double([llength $sorted]) / $columns))}]
    for {set first 0} {$first < [llength $sorted]} {incr first $per_column} {
        set column [lsort -integer -index 1 [lrange $sorted $first [expr {$first + $per_column - 1}]]]
        for {set start 0} {$start < [llength $column]} {incr start $clock_cluster_size} {
            lappend groups [lrange $column $start [expr {$start + $clock_cluster_size - 1}]]
        }
    }

    # Leaf buffers of this clock: buffers that drive its register clock
    # pins, found from the port down through buffers alone, so that no
    # gated branch is taken
    set leaves {}
    set pending [list [[$block findBTerm $clock] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        set sinks [clock_sinks $net]
        if {[llength $sinks] > 0 && $driver ne "NULL"
            && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            lappend leaves [list $driver [[$driver findITerm A] getNet] $sinks]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    puts "eco: [llength $leaves] leaf buffers on $clock"

    set number 0
    foreach group $groups {
        set xs 0
        set ys 0
        foreach flop $group {
            set xs [expr {$xs + [lindex $flop 0]}]
            set ys [expr {$ys + [lindex $flop 1]}]
        }
        set center [list [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]]

        set best {}
        set fallback {}
        set tried 0
        foreach leaf [lsort -command [list apply {{center a b} {
                expr {[distance [inst_center [lindex $a 0]] $center] - [distance [inst_center [lindex $b 0]] $center]}
            }} $center] $leaves] {
            lassign $leaf driver parent sinks
            if {[distance [inst_center $driver] $center] > $leaf_reach && [incr tried] > $leaf_candidates} { break }
            if {[llength [$parent getITerms]] - 1 >= $clock_fanout_limit} { continue }
            set sum 0.0
            set count 0
            foreach sink $sinks {
                set arrival [pin_clock_arrival [sta::db_to_sta_pin $sink] $clock slow]
                if {$arrival ne ""} {
                    set sum [expr {$sum + $arrival}]
                    incr count
                }
            }
            if {$count == 0} { continue }
            set offset [expr {$sum / $count - $mean_arrival}]
            if {abs($offset) <= $leaf_tolerance} {
                set best [list $driver $parent $offset]
                break
            }
            if {$fallback eq "" || abs($offset) < abs([lindex $fallback 2])} {
                set fallback [list $driver $parent $offset]
            }
        }
        if {$best eq ""} { set best $fallback }
        if {$best eq ""} { error "eco: no clock net of $clock within reach of the new registers at $center" }
        lassign $best sibling parent offset

        set buffer [odb::dbInst_create $block [$sibling getMaster] "eco_${clock}_leaf_$number"]
        [$buffer findITerm A] connect $parent
        set leaf_net [odb::dbNet_create $block "eco_${clock}_leaf_net_$number"]
        $leaf_net setSigType CLOCK
        [$buffer findITerm X] connect $leaf_net
        foreach flop $group {
            [[lindex $flop 2] findITerm CLK] connect $leaf_net
        }
        $buffer setLocation {*}$center
        $buffer setPlacementStatus PLACED
        touch $parent
        touch $leaf_net
        lappend new_leaf_buffers $buffer
        lappend new_cells $buffer
        puts [format "eco: leaf %d of %s: %d registers, tapped beside %s (%+.3f ns from the mean)" \
            $number $clock [llength $group] [$sibling getName] $offset]
        incr number
    }
}

# ----------------------------------------------------------------------------
# Reset and scan enable of the new registers
# ----------------------------------------------------------------------------
# Each joins the net of a nearby start register that shares its reset (or
# any scan flop, for the enable) and has room under the fanout limit.
proc nearest_net {inst candidates pin} {
    global clock_fanout_limit
    set here [inst_center $inst]
    set ranked {}
    foreach candidate $candidates {
        lappend ranked [list [distance [inst_center $candidate] $here] $candidate]
    }
    set fallback {}
    foreach entry [lsort -integer -index 0 $ranked] {
        set net [[[lindex $entry 1] findITerm $pin] getNet]
        if {$net eq "NULL"} { continue }
        if {$fallback eq ""} { set fallback $net }
        if {[llength [$net getITerms]] - 1 < $clock_fanout_limit} { return $net }
    }
    return $fallback
}

set scan_masters {}
foreach name [array names scan_twin] { lappend scan_masters $scan_twin($name) }
set start_scan_flops {}
foreach inst [$block getInsts] {
    if {[is_start $inst] && [[$inst getMaster] getName] in $scan_masters} { lappend start_scan_flops $inst }
}

dict for {name inst} $new_registers {
    set peers {}
    foreach peer [dict get $register_peers $name] {
        set peer_inst [$block findInst $peer]
        if {$peer_inst ne "NULL"} { lappend peers $peer_inst }
    }
    if {[llength $peers] == 0} { error "eco: no start register shares the reset of $name" }
    set here [inst_center $inst]
    set peers [lrange [lsort -command [list apply {{here a b} {
        expr {[distance [inst_center $a] $here] - [distance [inst_center $b] $here]}
    }} $here] $peers] 0 39]
    set net [nearest_net $inst $peers RESET_B]
    [$inst findITerm RESET_B] connect $net
    touch $net

    set near {}
    foreach flop $start_scan_flops {
        if {[distance [inst_center $flop] $here] < round(100 * $dbu)} { lappend near $flop }
    }
    if {[llength $near] == 0} { set near $start_scan_flops }
    set net [nearest_net $inst $near SCE]
    [$inst findITerm SCE] connect $net
    touch $net
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The new registers of each clock join the chain of the start scan flop
# nearest to them, just ahead of it, in a nearest-neighbour order from
# the flop that fed it.
proc scan_source {inst} {
    # The flop or port that a scan input is fed from, through buffers
    set net [[$inst findITerm SCD] getNet]
    while 1 {
        if {[llength [$net getBTerms]] > 0} { return [list port [[lindex [$net getBTerms] 0] getName]] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { error "eco: scan net [$net getName] has no driver" }
        if {[$driver findITerm SCD] ne "NULL"} { return [list flop $driver] }
        set net [[$driver findITerm A] getNet]
    }
}

# The clock port that a clock net comes from, through buffers
proc clock_port {net} {
    while 1 {
        if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} { return "" }
        set net [[$driver findITerm A] getNet]
    }
}

proc chain_of {inst} {
    set steps 0
    while 1 {
        set source [scan_source $inst]
        if {[lindex $source 0] eq "port"} { return [list [lindex $source 1] $steps] }
        set inst [lindex $source 1]
        incr steps
    }
}

set chain_report [open $start_dir/reports/scan_chains.rpt]
set chain_lines [split [string trimright [read $chain_report]] \n]
close $chain_report
array unset chain_added

foreach clock [lsort -unique [dict values $register_clock]] {
    set flops {}
    set xs 0
    set ys 0
    dict for {name inst} $new_registers {
        if {[dict get $register_clock $name] ne $clock} { continue }
        lappend flops $inst
        lassign [inst_center $inst] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    set center [list [expr {$xs / [llength $flops]}] [expr {$ys / [llength $flops]}]]

    set next {}
    set best_distance {}
    foreach flop $start_scan_flops {
        if {[clock_port [[$flop findITerm CLK] getNet]] ne $clock} { continue }
        set reach [distance [inst_center $flop] $center]
        if {$best_distance eq "" || $reach < $best_distance} {
            set best_distance $reach
            set next $flop
        }
    }
    if {$next eq ""} { error "eco: no start scan flop on $clock" }
    lassign [chain_of $next] scan_in position_in_chain
    regexp {\[(\d+)\]} $scan_in -> chain

    set feed [[$next findITerm SCD] getNet]
    set source [scan_source $next]
    set here [expr {[lindex $source 0] eq "flop" ? [inst_center [lindex $source 1]] : $center}]
    set order {}
    set left $flops
    while {[llength $left] > 0} {
        set nearest 0
        set nearest_distance {}
        for {set index 0} {$index < [llength $left]} {incr index} {
            set reach [distance [inst_center [lindex $left $index]] $here]
            if {$nearest_distance eq "" || $reach < $nearest_distance} {
                set nearest_distance $reach
                set nearest $index
            }
        }
        set flop [lindex $left $nearest]
        lappend order $flop
        set here [inst_center $flop]
        set left [lreplace $left $nearest $nearest]
    }

    set net $feed
    foreach flop $order {
        [$flop findITerm SCD] connect $net
        touch $net
        set net [pin_net $flop Q]
    }
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect $net
    touch $net
    set chain_added($chain) [llength $order]
    puts "eco: [llength $order] registers join chain $chain ($scan_in) ahead of [$next getName], flop [expr {$position_in_chain + 1}] of it"
}

# The chain table with the new counts
set out [open $reports_dir/scan_chains.rpt w]
foreach line $chain_lines {
    if {[regexp {^(\d+)(\s+)(\S+)(\s+)(\d+)(.*)$} $line -> chain gap1 clock gap2 count rest]
        && [info exists chain_added($chain)]} {
        set line [format "%-6d %-9s %7d%s" $chain $clock [expr {$count + $chain_added($chain)}] $rest]
    }
    puts $out $line
}
close $out

legalize

# ----------------------------------------------------------------------------
# Repair on the placement
# ----------------------------------------------------------------------------
# Synthesis sized the new cones for the relaxed clock that its worst path
# left it, so the running sum came as a ripple adder. They are rebuilt and
# buffered here on estimated wires, with every start cell kept as it is,
# before any of them is routed.
# Repair names its buffers by a counter and may take the name of a start
# cell that the sweep removed; such a cell is renamed, so that no new cell
# reads as a start cell that moved
proc rename_reused {cells} {
    global removed_names
    set number 0
    foreach inst $cells {
        if {[dict exists $removed_names [$inst getName]]} {
            while {[[ord::get_db_block] findInst "eco_repair_$number"] ne "NULL"} { incr number }
            $inst rename "eco_repair_$number"
        }
    }
}

# Repair keeps away from the start: its cells keep their size, and the nets
# among start cells alone get no buffer, so that the estimates of placement,
# which read the start's paths worse than their extraction, change nothing
# there
proc keep_start_cells {flag} {
    global block
    foreach inst [$block getInsts] {
        if {[is_start $inst]} { $inst setDoNotTouch $flag }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} { continue }
        set start_only 1
        foreach iterm [$net getITerms] {
            if {![is_start [$iterm getInst]]} { set start_only 0; break }
        }
        if {$start_only || !$flag} { $net setDoNotTouch $flag }
    }
}

# New cells that a repair added are counted, renamed where needed, and
# their nets routed
proc take_new_cells {before} {
    global block new_cells
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added $inst
            foreach iterm [$inst getITerms] { touch [$iterm getNet] }
        } elseif {![is_start $inst]} {
            foreach iterm [$inst getITerms] { touch [$iterm getNet] }
        }
    }
    rename_reused $added
    lappend new_cells {*}$added
}

proc instance_names {} {
    global block
    set names [dict create]
    foreach inst [$block getInsts] { dict set names [$inst getName] 1 }
    return $names
}

# Setup margin (ns) on estimated wires. The first trial of the frame SAD
# change read +0.27 ns placed and +0.31 ns after routing.
set eco_setup_margin 0.10

write_db $results_dir/eco_edited.odb
set out [open $results_dir/eco_edited_cells.txt w]
foreach inst $new_cells { puts $out [$inst getName] }
close $out

keep_start_cells 1
set_opt_config -area_per_period $route_area_per_period

# The start's own paths read worse on estimated wires than on their
# extraction, and repair would spend cells on them or take its steps back
# for the hold slack they seem to lose. Every endpoint of a start register,
# SRAM or output port that the change left as it was is therefore left out
# of this repair alone, by false paths that are taken off again at once.
set changed_endpoints [dict create]
foreach item $patch {
    if {[lindex $item 0] eq "endpoint"} { dict set changed_endpoints [lindex $item 1] 1 }
}
set start_endpoints {}
foreach inst [$block getInsts] {
    if {![is_start $inst] || [dict exists $changed_endpoints [$inst getName]]} { continue }
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^sg13g2_(s?df|dl)} [$master getName]]} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"
            || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        lappend start_endpoints [sta::db_to_sta_pin $iterm]
    }
}
puts "eco: [llength $start_endpoints] start endpoints left out of the repair on the placement"
set_false_path -to $start_endpoints
set_false_path -to [all_outputs]
estimate_parasitics -placement

set before [instance_names]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options \
    -skip_last_gasp
take_new_cells $before
unset_path_exceptions -to $start_endpoints
unset_path_exceptions -to [all_outputs]
start_changes "the repair on the placement"
legalize
start_changes "its legalization"
report_corner_slacks eco_placed $reports_dir/eco_placed_slack.rpt

# ----------------------------------------------------------------------------
# Route the change
# ----------------------------------------------------------------------------
# Only the wires of the nets whose pins changed are taken up.
proc route_touched {} {
    global block touched_nets route_options reports_dir
    set count 0
    dict for {name flag} $touched_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { continue }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr count
    }
    global_route -end_incremental
    detailed_route -output_drc $reports_dir/eco_drc.rpt {*}$route_options
    set touched_nets [dict create]
    return $count
}

set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
set route_options [list -verbose 1 \
    -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers end]]

set route_start [clock seconds]
set count [route_touched]
puts [format "eco: %d nets routed in %d s" $count [expr {[clock seconds] - $route_start}]]

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Start cells are kept as they are; repair may add buffers and size the
# new cells only.
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set extraction_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/$extraction_rules

proc extract {name} {
    global results_dir extraction_file
    extract_parasitics -ext_model_file $extraction_file
    write_spef $results_dir/$name.spef
    read_extraction $results_dir/$name.spef
}

proc worst_violation {} {
    set worst 0.0
    dict for {corner sides} [corner_slacks] {
        set worst [expr {min($worst, [dict get $sides max worst], [dict get $sides min worst])}]
    }
    return $worst
}

proc electrical_violations {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    return [regexp -all {\(VIOLATED\)} $text]
}

extract eco_first
report_corner_slacks eco_first $reports_dir/eco_first_slack.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 -group_path_count 3 \
    > $reports_dir/eco_first_paths.rpt

set_opt_config -area_per_period $route_area_per_period

for {set round 1} {$round <= $route_eco_rounds} {incr round} {
    set electrical [electrical_violations]
    set worst [worst_violation]
    puts [format "eco: before round %d worst slack %.3f ns, %d electrical violations" $round $worst $electrical]
    if {$worst >= 0.0 && $electrical == 0} { break }

    set repair_start [clock seconds]
    set before [instance_names]
    global_route -start_incremental
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    repair_timing -setup -setup_margin 0.0 {*}$eco_setup_options -skip_last_gasp

    # Hold is repaired only where it is missed, since the start met it with
    # the stages' own margins and a repair to those margins pads the
    # whole layout
    set worst_hold 0.0
    dict for {corner sides} [corner_slacks] {
        set worst_hold [expr {min($worst_hold, [dict get $sides min worst])}]
    }
    if {$worst_hold < 0.0} {
        repair_timing -hold -hold_margin 0.0 {*}$eco_hold_options \
            -max_buffer_percent 1
    }
    take_new_cells $before
    start_changes "repair round $round"
    legalize
    start_changes "its legalization"
    route_touched
    puts [format "eco: repair round %d and route in %d s" $round [expr {[clock seconds] - $repair_start}]]
    extract eco_round
    report_corner_slacks eco_round_$round $reports_dir/eco_round_${round}_slack.rpt
    report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 -group_path_count 3 \
        > $reports_dir/eco_round_${round}_paths.rpt
}
keep_start_cells 0
file delete -force $results_dir/eco_round.spef

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Rerouted long nets can break the antenna rules again; each round of
# diodes is routed once more.
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $reports_dir/eco_antennas.rpt]
    puts "eco: $antennas antenna violations before antenna round $round"
    if {$antennas == 0} { break }
    set before [instance_names]
    global_route -start_incremental
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    take_new_cells $before
    legalize
    route_touched
}
set antennas [check_antennas -report_file $reports_dir/eco_antennas.rpt]

set violations 0
if {[file exists $reports_dir/eco_drc.rpt]} {
    set drc [open $reports_dir/eco_drc.rpt]
    set violations [regexp -all {violation type:} [read $drc]]
    close $drc
}

# ----------------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------------
# Every start cell must stand where it stood, at its own size
unlock_start_cells
set changed_start [start_changes final]
if {$changed_start > 0} { error "eco: $changed_start start cells moved or changed size" }

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# The start's fill comes back wherever no new cell stands; the gaps that
# are left round the new cells take new fill.
set row_cells [dict create]
foreach inst [$block getInsts] {
    if {[is_start $inst]} { continue }
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
foreach fill $start_fill {
    lassign $fill name master x y orient
    set cell [$db findMaster $master]
    set width [$cell getWidth]
    set covered 0
    if {[dict exists $row_cells $y]} {
        foreach span [dict get $row_cells $y] {
            if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} { set covered 1; break }
        }
    }
    if {$covered} {
        lappend dropped $name
        continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement -verbose
puts "eco: $restored start fill cells back, [llength $dropped] under new cells"

set out [open $reports_dir/eco_removed_fill.txt w]
puts $out [join $dropped \n]
close $out
set out [open $reports_dir/eco_removed_cells.txt w]
foreach cell $removed_cells { puts $out [join $cell " "] }
close $out
set out [open $reports_dir/eco_leaf_buffers.txt w]
foreach buffer $new_leaf_buffers { puts $out [$buffer getName] }
close $out
set out [open $reports_dir/eco_new_registers.txt w]
puts $out [join [dict keys $new_registers] \n]
close $out

write_db  $results_dir/droute.odb
write_def $results_dir/droute.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract droute
report_check_types -max_slew -max_capacitance -violators > $reports_dir/droute_electrical.rpt
set electrical [open $reports_dir/droute_electrical.rpt]
set electrical_violations [regexp -all {\(VIOLATED\)} [read $electrical]]
close $electrical

set wire_length 0.0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} { continue }
    set wire_length [expr {$wire_length + [$wire getLength] / double($dbu)}]
}

set summary [open $reports_dir/droute_route.rpt w]
puts $summary [format "%-20s %8d" violations $violations]
puts $summary [format "%-20s %8d" antenna_violations $antennas]
puts $summary [format "%-22s %6d" electrical_violations $electrical_violations]
puts $summary [format "%-20s %8.0f" wire_length_um $wire_length]
close $summary

report_corner_slacks eco $reports_dir/droute_slack.rpt
report_clock_trees $reports_dir/droute_clocks.rpt
report_paths eco
report_cells eco
puts [format "eco: %d s" [expr {[clock seconds] - $flow_start}]]
