# ----------------------------------------------------------------------------
# check_clocks.tcl  Clock arrival at port registers and across domains
# ----------------------------------------------------------------------------
# Run in OpenROAD with RESULTS_DIR and SDC_FILE set, on the routed database
# and its extraction. Every miss is printed with its figures, and any miss
# exits 1. CLOCK_CHECK_DAMAGE=1 hangs one fill register on the clock port
# first, which the check must fail.
set flow_stage clock_check
set flow_input droute
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
source $flow_dir/timing.tcl

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# The port budgets count from the tree's mean register arrival, so a port
# register's offset from that mean comes off its budget's margin. The
# domain offset comes off the one-cycle crossings.
set port_offset_limit   0.25
set domain_offset_limit 0.30

set interfaces {
    fill core_clk fill_*
    cur  core_clk cur_*
    res  core_clk res_*
    axi  cfg_clk  axi_*
}

# ----------------------------------------------------------------------------
# Damage for the self-test
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
if {[info exists ::env(CLOCK_CHECK_DAMAGE)] && $::env(CLOCK_CHECK_DAMAGE) eq "1"} {
    set root [[$block findBTerm core_clk] getNet]
    set victims {}
    foreach inst [$block getInsts] {
        if {[string match {u_window_fill/in_data*} [$inst getName]]} { lappend victims [$inst getName] }
    }
    set victim [lindex [lsort $victims] 0]
    set iterm [[$block findInst $victim] findITerm CLK]
    $iterm disconnect
    $iterm connect $root
    puts "damage: $victim clocked from the core_clk port"
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
read_constraints
set_propagated_clock [all_clocks]
read_extraction $results_dir/droute.spef

proc register_clock_pins {ports} {
    set registers {}
    set inputs  [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    if {[llength $inputs] > 0} {
        foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
            lappend registers [get_full_name [$pin instance]]
        }
    }
    if {[llength $outputs] > 0} {
        foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
            if {[$pin is_top_level_port]} { continue }
            lappend registers [get_full_name [$pin instance]]
        }
    }
    set pins {}
    foreach name [lsort -unique $registers] {
        set cell [get_cells $name]
        if {[is_sram $cell]} { continue }
        set clock_pin [get_pins -quiet $name/CLK]
        if {[llength $clock_pin] == 1} { lappend pins $clock_pin }
    }
    return $pins
}

set misses 0
set report_name clock_check.rpt
if {[info exists ::env(CLOCK_CHECK_DAMAGE)] && $::env(CLOCK_CHECK_DAMAGE) eq "1"} {
    set report_name clock_check_damaged.rpt
}
set report [open $reports_dir/$report_name w]
proc say {line} {
    global report
    puts $line
    puts $report $line
}

# ----------------------------------------------------------------------------
# Mean arrival of each clock
# ----------------------------------------------------------------------------
foreach {corner cells srams} $corners {
    foreach clock {core_clk cfg_clk} {
        set mean($clock,$corner) [mean_register_arrival $clock $corner 1]
    }
    set offset [expr {$mean(cfg_clk,$corner) - $mean(core_clk,$corner)}]
    set line [format "domains %-5s core_clk mean %.3f cfg_clk mean %.3f offset %+.3f ns (limit %.2f)" \
        $corner $mean(core_clk,$corner) $mean(cfg_clk,$corner) $offset $domain_offset_limit]
    if {abs($offset) > $domain_offset_limit} {
        incr misses
        say "MISS $line"
    } else {
        say "PASS $line"
    }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
foreach {interface clock ports} $interfaces {
    set pins [register_clock_pins $ports]
    if {[llength $pins] == 0} {
        incr misses
        say "MISS $interface: no port registers found for $ports"
        continue
    }
    foreach {corner cells srams} $corners {
        set arrivals {}
        set worst_pin ""
        set worst_offset 0.0
        foreach pin $pins {
            set arrival [pin_clock_arrival $pin $clock $corner]
            if {$arrival eq ""} {
                incr misses
                say "MISS $interface $corner: $clock does not reach [get_full_name $pin]"
                continue
            }
            lappend arrivals $arrival
            set offset [expr {$arrival - $mean($clock,$corner)}]
            if {abs($offset) > abs($worst_offset)} {
                set worst_offset $offset
                set worst_pin [get_full_name $pin]
            }
        }
        if {[llength $arrivals] == 0} { continue }
        set arrivals [lsort -real $arrivals]
        set line [format "%-4s %-5s %4d registers arrival %.3f to %.3f, skew %.3f, worst offset %+.3f ns at %s (limit %.2f)" \
            $interface $corner [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
            [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $worst_offset $worst_pin $port_offset_limit]
        if {abs($worst_offset) > $port_offset_limit} {
            incr misses
            say "MISS $line"
        } else {
            say "PASS $line"
        }
    }
}

close $report
if {$misses > 0} {
    puts "CLOCK-CHECK FAIL: $misses misses"
    exit 1
}
puts "CLOCK-CHECK PASS"
exit 0
