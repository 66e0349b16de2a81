# ----------------------------------------------------------------------------
# cts.tcl  Clock trees, repair after the tree and detailed placement
# ----------------------------------------------------------------------------
set flow_stage cts
set flow_input place
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/timing.tcl

read_constraints
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set tree_start [clock seconds]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -max_slew $clock_max_slew

# A small clock can be left driven straight from its port. It gets one
# buffer, so that every clock has a tree.
foreach clock [all_clocks] {
    foreach port [get_ports -quiet [get_property $clock sources]] {
        set net [[$block findBTerm [get_name $port]] getNet]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm isClocked]} { incr sinks }
        }
        if {$sinks > 0 && $sinks <= $clock_small_tree} {
            insert_buffer -buffer_cell $clock_root_buffer -net [$net getName] \
                -buffer_name [get_name $clock]_root -net_name [get_name $clock]_root
            puts "cts: [get_name $clock] drove $sinks sinks from its port, buffered"
        }
    }
}

# ----------------------------------------------------------------------------
# Balance of cfg_clk
# ----------------------------------------------------------------------------
# The crossings between the clocks are timed single-cycle, so the small
# cfg_clk tree is delayed at its root by a chain of buffers until its mean
# arrival meets that of core_clk at the slow corner. The constraints are
# read again first, and their reference registers hold through the delay.
constraints_after_tree
set core_mean [mean_register_arrival $balance_reference slow $balance_sample]
set balance_net [[$block findBTerm $balance_clock] getNet]
set chain 0
while {[set gap [expr {$core_mean - [mean_register_arrival $balance_clock slow 1]}]] > $balance_tolerance} {
    if {$chain >= $balance_chain_limit} {
        error "cts: $balance_clock is still $gap ns early after $chain buffers"
    }
    insert_buffer -buffer_cell $balance_buffer -net [$balance_net getName] \
        -buffer_name ${balance_clock}_delay -net_name ${balance_clock}_delay
    estimate_parasitics -placement
    incr chain
}
puts [format "cts: %d buffers put %s within %.3f ns of %s (mean %.3f ns)" \
    $chain $balance_clock $gap $balance_reference $core_mean]
puts [format "cts: trees in %d s" [expr {[clock seconds] - $tree_start}]]

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------
# The SRAM read path has the least room of any, while the SRAM inputs have
# setup to spare and need hold. Each SRAM clock pin is fed from a buffer of
# its own on a net higher up its branch: the highest net that is at most
# sram_clock_advance earlier once the buffer's own delay is counted, is driven
# from near the pin, has a free place under the fanout limit and feeds no
# other SRAM. The buffer stands by that net's driver, so that the long wire
# to the SRAM does not slow the net's other loads. A move that still slows
# them by more than sram_clock_slowdown, or that leaves the SRAM no earlier
# or too early, is taken back, and the next net down the branch is tried.
proc net_load_arrivals {net clock} {
    set arrivals {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [set arrival [pin_clock_arrival $name $clock slow]] ne ""} {
            dict set arrivals $name $arrival
        }
    }
    return $arrivals
}

estimate_parasitics -placement
set moved 0
set taken {}
foreach pin [sram_clock_pins] {
    set name   [get_full_name $pin]
    set iterm  [[$block findInst [get_full_name [$pin instance]]] findITerm [get_name $pin]]
    set start  [pin_clock_arrival $name $balance_reference slow]
    set spot   [$iterm getBBox]
    set home   [$iterm getNet]

    # Nets up the branch that may feed the buffer, nearest first
    set targets {}
    set net $home
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set cell [$driver getInst]
        if {[lsearch -exact $clock_buffers [[$cell getMaster] getName]] < 0} { break }
        set advance [expr {$start - [pin_clock_arrival [$cell getName]/A $balance_reference slow]}]
        set box  [$cell getBBox]
        set reach [expr {(abs([$box xMin] - [$spot xMin]) + abs([$box yMin] - [$spot yMin])) / double($dbu)}]
        if {$advance > $sram_clock_advance + $sram_clock_buffer_delay || $reach > $sram_clock_reach} { break }
        set net [[$cell findITerm A] getNet]
        if {[llength [$net getITerms]] <= $clock_fanout_limit && [$net getName] ni $taken} {
            lappend targets $net
        }
    }

    # The highest net whose move is kept; a move that overshoots tries the
    # next net down
    set result "no net up its branch"
    foreach target [lreverse $targets] {
        set before [net_load_arrivals $target $balance_reference]
        set source [[[$target getFirstOutput] getInst] getLocation]
        $iterm disconnect
        $iterm connect $target
        set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list $name] \
            -location [lmap value $source {expr {$value / double($dbu)}}] \
            -buffer_name sram_clock -net_name sram_clock]
        estimate_parasitics -placement

        set after    [net_load_arrivals $target $balance_reference]
        set slowdown 0.0
        dict for {load old} $before {
            set slowdown [expr {max($slowdown, [dict get $after $load] - $old)}]
        }
        set advance [expr {$start - [pin_clock_arrival $name $balance_reference slow]}]
        if {$slowdown <= $sram_clock_slowdown && $advance > 0.0 && $advance <= $sram_clock_advance} {
            set result [format "clocked %.3f ns earlier from %s" $advance [$target getName]]
            lappend taken [$target getName]
            incr moved
            break
        }
        set buffer [$block findInst [get_full_name $buffer]]
        set stub   [$iterm getNet]
        $iterm disconnect
        $iterm connect $home
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $stub
        estimate_parasitics -placement
        set result [format "stays (%.3f ns ahead from %s, %.3f ns slower loads)" \
            $advance [$target getName] $slowdown]
    }
    puts "cts: $name $result"
}
puts "cts: $moved of [llength [sram_clock_pins]] SRAM clock pins moved up their branches"

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------
source $flow_dir/scan_reorder.tcl

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
report_corner_slacks cts_tree $reports_dir/cts_tree_slack.rpt

estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

set repair_start [clock seconds]
repair_timing -setup
puts [format "cts: setup repair in %d s" [expr {[clock seconds] - $repair_start}]]

set repair_start [clock seconds]
repair_hold
puts [format "cts: hold repair in %d s" [expr {[clock seconds] - $repair_start}]]

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
source $flow_dir/spares.tcl
spare_flops_fix
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_corner_slacks cts $reports_dir/cts_slack.rpt
report_clock_trees $reports_dir/cts_clocks.rpt
report_cts -out_file $reports_dir/cts_tree.rpt
report_paths cts
report_cells cts

write_db  $results_dir/cts.odb
write_def $results_dir/cts.def
puts [format "cts: %d s" [expr {[clock seconds] - $flow_start}]]
