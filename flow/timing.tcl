# ----------------------------------------------------------------------------
# timing.tcl  Corners and reports of the stages after placement
# ----------------------------------------------------------------------------
# Sourced by the tree and routing stages after setup.tcl, which has read
# the slow views. The fast views are read beside them, and each corner
# becomes a scene of its own.

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
foreach {corner cells srams} $corners {
    set views($corner) [list sg13g2_stdcell_$cells]
    foreach sram [list $sram_large $sram_small] {
        lappend views($corner) ${sram}_$srams
    }
    if {$corner ne "slow"} {
        read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
        foreach sram [list $sram_large $sram_small] {
            read_liberty $kit/sg13g2_sram/lib/${sram}_$srams.lib
        }
    }
}
foreach {corner cells srams} $corners {
    define_scene $corner -liberty $views($corner)
}
foreach {corner cells srams} $corners {
    set_wire_estimates [dict get $extraction_scale $corner] -corner $corner
}

# Constraints as written; after the tree they are read again, so that the
# port budgets count from the tree's mean arrival
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
}

proc constraints_after_tree {} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    source $::env(SDC_AFTER_TREE)
    set_propagated_clock [all_clocks]
}

proc is_sram {instance} {
    global sram_large sram_small
    expr {[get_property $instance ref_name] in [list $sram_large $sram_small]}
}

proc sram_clock_pins {} {
    global sram_large sram_small
    get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_large || ref_name == $sram_small"] \
        -filter "name == A_CLK"
}

# Hold repair. The margins are carried as hold uncertainty, the clocks'
# raised by the hold margin and the SRAM clock pins' by the SRAM margin as
# well (a pin's uncertainty replaces the clock's, so it is set to the sum).
# The repair itself then aims at a slack just under zero, since with any
# margin of its own it also pads every end that meets hold narrowly, which
# gave most of the hold buffers of the routed stage (runs/flow-13.rst). The
# uncertainties are put back before any report.
proc repair_hold {} {
    global constraint_hold_uncertainty hold_margin sram_hold_uncertainty hold_repair_target
    set_clock_uncertainty -hold [expr {$constraint_hold_uncertainty + $hold_margin}] [all_clocks]
    set_clock_uncertainty -hold [expr {$sram_hold_uncertainty + $hold_margin}] [sram_clock_pins]
    repair_timing -hold -hold_margin $hold_repair_target
    unset_clock_uncertainty -hold [sram_clock_pins]
    set_clock_uncertainty -hold $constraint_hold_uncertainty [all_clocks]
}

# Reads an extracted SPEF for every corner, its capacitance scaled by the
# corner's factor; the scaled copies are removed once read
proc read_extraction {spef} {
    global corners extraction_scale flow_dir
    foreach {corner cells srams} $corners {
        set factor [dict get $extraction_scale $corner]
        if {$factor == 1.0} {
            read_spef -corner $corner $spef
            continue
        }
        set scaled [file rootname $spef]_$corner.spef
        exec python3 [file join $flow_dir .. scripts scale_spef.py] $factor $spef $scaled
        read_spef -corner $corner $scaled
        file delete $scaled
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Worst slack and total negative slack of each corner, setup and hold, in ns
proc corner_slacks {} {
    global corners
    set table {}
    foreach {corner cells srams} $corners {
        set scene [sta::find_scene $corner]
        foreach side {max min} {
            dict set table $corner $side worst \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            dict set table $corner $side total \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
    }
    return $table
}

proc report_corner_slacks {stage file} {
    set table [corner_slacks]
    set lines [list [format "%-8s %8s %10s %8s %10s" corner setup_ws setup_tns hold_ws hold_tns]]
    dict for {corner sides} $table {
        lappend lines [format "%-8s %8.3f %10.3f %8.3f %10.3f" $corner \
            [dict get $sides max worst] [dict get $sides max total] \
            [dict get $sides min worst] [dict get $sides min total]]
    }
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
    foreach line $lines { puts "$stage: $line" }
}

# Skew and insertion delay of each clock at each corner. The spread and mean
# are over the register clock pins, as the port budgets count them.
proc report_clock_trees {file} {
    global corners
    set out [open $file w]
    puts $out [format "%-9s %-6s %9s %9s %9s %9s %13s" clock corner min_ns mean_ns max_ns spread_ns srams_ns]
    set sram_pins [sram_clock_pins]
    foreach clock [lmap item [all_clocks] {get_name $item}] {
        foreach {corner cells srams} $corners {
            set arrivals {}
            foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
                if {[is_sram [$pin instance]]} { continue }
                lappend arrivals {*}[pin_clock_arrival $pin $clock $corner]
            }
            set sram_arrivals {}
            foreach pin $sram_pins {
                lappend sram_arrivals {*}[pin_clock_arrival $pin $clock $corner]
            }
            set arrivals [lsort -real $arrivals]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            set sram_text -
            if {[llength $sram_arrivals] > 0} {
                set sram_arrivals [lsort -real $sram_arrivals]
                set sram_text [format "%.3f..%.3f" [lindex $sram_arrivals 0] [lindex $sram_arrivals end]]
            }
            puts $out [format "%-9s %-6s %9.3f %9.3f %9.3f %9.3f %13s" $clock $corner \
                [lindex $arrivals 0] $mean [lindex $arrivals end] \
                [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $sram_text]
        }
    }
    puts $out ""
    close $out
    foreach {corner cells srams} $corners {
        report_clock_skew -scenes $corner -digits 3 >> $file
        report_clock_latency -scenes $corner -digits 3 >> $file
    }
}

# Arrival of a clock's rising edge at a pin, midway between early and
# late, in ns; empty where the clock does not reach the pin
proc pin_clock_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return {}
}

# Mean clock arrival at a clock's registers, from every step-th of them
proc mean_register_arrival {clock corner step} {
    set sum   0.0
    set count 0
    set index 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[incr index] % $step != 0 || [is_sram [$pin instance]]} { continue }
        set arrival [pin_clock_arrival $pin $clock $corner]
        if {$arrival eq ""} { continue }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$sum / max($count, 1)}]
}

# Ten worst setup paths at the slow corner and hold paths at the fast one,
# the running-best loop, and the worst paths of each port group
proc report_paths {stage} {
    global reports_dir running_best_registers port_groups
    set file $reports_dir/${stage}_paths.rpt
    report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $file
    report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $file
    report_checks -path_delay max -scenes slow -group_path_count 10 \
        -fields {slew cap fanout} -digits 3 >> $file
    report_checks -path_delay min -scenes fast -group_path_count 10 \
        -fields {slew cap fanout} -digits 3 >> $file

    set best_registers {}
    foreach register [all_registers -cells] {
        foreach pattern $running_best_registers {
            if {[string match $pattern [get_full_name $register]]} { lappend best_registers $register }
        }
    }
    set file $reports_dir/${stage}_running_best.rpt
    if {[llength $best_registers] > 0} {
        report_checks -path_delay max -scenes slow -from $best_registers \
            -fields {slew cap fanout} -digits 3 > $file
    } else {
        puts "$stage: no register matches $running_best_registers"
    }

    set file $reports_dir/${stage}_ports.rpt
    close [open $file w]
    foreach {group pattern} $port_groups {
        set inputs  [get_ports -quiet $pattern -filter "direction == input"]
        set outputs [get_ports -quiet $pattern -filter "direction == output"]
        foreach {side scene} {max slow min fast} {
            if {[llength $inputs] > 0} {
                report_checks -path_delay $side -scenes $scene -from $inputs -digits 3 >> $file
            }
            if {[llength $outputs] > 0} {
                report_checks -path_delay $side -scenes $scene -to $outputs -digits 3 >> $file
            }
        }
    }
}

# Cells by kind and area, and the share of the core that they fill
proc report_cells {stage} {
    global reports_dir
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    array set kind_count {}
    array set kind_area  {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        switch -regexp -- $name {
            {^RM_IHPSG13}          { set kind macro }
            {^sg13g2_sdf}          { set kind scan_flop }
            {^sg13g2_df}           { set kind flop }
            {^sg13g2_dlygate}      { set kind delay }
            {^sg13g2_(buf|inv)_}   { set kind buffer_inverter }
            {^sg13g2_tie}          { set kind tie }
            {^sg13g2_.*gcp}        { set kind clock_gate }
            {^sg13g2_antenna}      { set kind antenna }
            {^sg13g2_(fill|decap)} { set kind filler }
            default                { set kind logic }
        }
        if {$kind eq "buffer_inverter" && [is_clock_driver $inst]} { set kind clock_buffer }
        incr kind_count($kind)
        if {![info exists kind_area($kind)]} { set kind_area($kind) 0.0 }
        set kind_area($kind) [expr {$kind_area($kind) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set file [open $reports_dir/${stage}_cells.rpt w]
    set total 0
    set area  0.0
    foreach kind [lsort [array names kind_count]] {
        puts $file [format "%-16s %8d %12.0f um2" $kind $kind_count($kind) $kind_area($kind)]
        if {$kind ne "filler"} {
            incr total $kind_count($kind)
            set area [expr {$area + $kind_area($kind)}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    puts $file [format "%-16s %8d %12.0f um2" total $total $area]
    puts $file [format "%-16s %8s %11.1f%%" utilization "" [expr {100.0 * $area / $core_area}]]
    close $file
    puts [format "%s: %d instances, %.0f um2, %.1f%% of the core" $stage $total $area \
        [expr {100.0 * $area / $core_area}]]
}

proc is_clock_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
