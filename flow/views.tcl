# ----------------------------------------------------------------------------
# views.tcl  Hand-off views of the routed block
# ----------------------------------------------------------------------------
# VIEW_KIND is "abstract" (LEF and pin list), "constraints" (hand-off SDC of
# every mode at VIEW_CORNER) or "timing" (Liberty of VIEW_CORNER). Each
# corner runs in a session of its own with that corner's libraries alone:
# with the slow libraries read first, a corner read over them keeps the
# slow library's header and limits, and with several corners loaded a view
# takes delays from the wrong one. The database is read without the stage
# setup for the same reason, since that setup reads the slow libraries.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $flow_threads

set design      motion_estimator
set results_dir $::env(RESULTS_DIR)
set views_dir   $results_dir/views
set kit         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $views_dir

read_db $results_dir/droute.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Rectangles covering the box {x1 y1 x2 y2} outside the holes, by slabs
# between the holes' edges; slabs with the same spans are merged upward
proc uncovered {box holes} {
    lassign $box bx1 by1 bx2 by2
    set ys [list $by1 $by2]
    foreach hole $holes { lappend ys [lindex $hole 1] [lindex $hole 3] }
    set ys [lsort -integer -unique $ys]
    set done {}
    set open {}
    foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
        set covered {}
        foreach hole $holes {
            lassign $hole hx1 hy1 hx2 hy2
            if {$hy1 <= $y1 && $hy2 >= $y2} { lappend covered [list $hx1 $hx2] }
        }
        set spans {}
        set x $bx1
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span hx1 hx2
            if {$hx1 > $x} { lappend spans [list $x $hx1] }
            set x [expr {max($x, $hx2)}]
        }
        if {$x < $bx2} { lappend spans [list $x $bx2] }
        set next {}
        foreach span $spans {
            if {[dict exists $open $span]} {
                dict set next $span [dict get $open $span]
                dict unset open $span
            } else {
                dict set next $span $y1
            }
        }
        dict for {span start} $open { lappend done [list [lindex $span 0] $start [lindex $span 1] $y1] }
        set open $next
    }
    dict for {span start} $open { lappend done [list [lindex $span 0] $start [lindex $span 1] $by2] }
    return $done
}

if {$::env(VIEW_KIND) eq "abstract"} {
    set lef $views_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef.raw

    # Pin shapes by layer, and the die edge that each signal pin touches
    set pin_shapes {}
    set pin_rows {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                dict lappend pin_shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$bterm getSigType] in {POWER GROUND}} { continue }
                set edge none
                if {[$box yMin] == [$die yMin]} { set edge south }
                if {[$box yMax] == [$die yMax]} { set edge north }
                if {[$box xMin] == [$die xMin]} { set edge west }
                if {[$box xMax] == [$die xMax]} { set edge east }
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                set along [expr {$edge in {north south} ? $x - [$die xMin] / double($dbu) : $y - [$die yMin] / double($dbu)}]
                lappend pin_rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] $layer $x $y]
            }
        }
    }

    # Obstructions
    # Every layer up to the supply pins is obstructed over the whole die. Each
    # pin is cut out with one spacing of its layer around it, so that a chip
    # wire as wide as the pin can land on it without a spacing fault against
    # the obstruction; an edge pin's cut opens to the die edge.
    set obstructed {}
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] ne "ROUTING"} { continue }
        set name [$layer getName]
        set spacing [$layer getSpacing]
        if {$spacing <= 0} { set spacing [expr {[$layer getPitch] - [$layer getWidth]}] }
        set holes {}
        if {[dict exists $pin_shapes $name]} {
            foreach shape [dict get $pin_shapes $name] {
                lassign $shape x1 y1 x2 y2
                lappend holes [list [expr {max($x1 - $spacing, [$die xMin])}] [expr {max($y1 - $spacing, [$die yMin])}] \
                                    [expr {min($x2 + $spacing, [$die xMax])}] [expr {min($y2 + $spacing, [$die yMax])}]]
            }
        }
        lappend obstructed $name [uncovered $die_box $holes]
        if {$name eq $supply_top_layer} { break }
    }
    foreach {layer shapes} $pin_shapes {
        if {$layer ni [dict keys $obstructed]} { error "views: pin shapes on $layer, above $supply_top_layer" }
    }

    # The writer's own obstructions are replaced by these
    set source [open $lef.raw]
    set text [read $source]
    close $source
    set start [string first "\n  OBS\n" $text]
    set end   [string first "\nEND $design\n" $text]
    if {$start < 0 || $end < $start} { error "views: no OBS section in the written abstract" }
    set lines {}
    foreach {layer shapes} $obstructed {
        lappend lines "    LAYER $layer ;"
        foreach shape $shapes {
            lappend lines [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $shape {expr {$value / double($dbu)}}]]
        }
    }
    set output [open $lef w]
    puts -nonewline $output [string range $text 0 $start]
    puts $output "  OBS\n[join $lines \n]\n  END"
    puts -nonewline $output [string range $text $end+1 end]
    close $output
    file delete $lef.raw

    # Pin list
    # North, east, south, west; along north and south from west to east,
    # along east and west from south to north
    set rank {north 0 east 1 south 2 west 3 none 4}
    set pin_rows [lsort -real -index 0 [lmap row $pin_rows {
        list [expr {[dict get $rank [lindex $row 0]] * 1e6 + [lindex $row 1]}] {*}$row}]]
    set pins [open $views_dir/${design}_pins.csv w]
    puts $pins "edge,order,port,direction,layer,along_um,x_um,y_um"
    set order {}
    foreach row $pin_rows {
        lassign $row key edge along port direction layer x y
        dict incr order $edge
        puts $pins [format "%s,%d,%s,%s,%s,%.3f,%.3f,%.3f" $edge [dict get $order $edge] $port $direction $layer $along $x $y]
    }
    close $pins
    puts "views: abstract and pin list of $design, [llength $pin_rows] signal pins"
    exit
}

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------
set corner $::env(VIEW_CORNER)
set found 0
foreach {name cells srams} $corners {
    if {$name ne $corner} { continue }
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    foreach sram [list $sram_large $sram_small] {
        read_liberty $kit/sg13g2_sram/lib/${sram}_$srams.lib
    }
    set found 1
}
if {!$found} { error "views: no corner $corner" }

# Parasitics scaled for the corner, as sign-off reads them
set factor [dict get $extraction_scale $corner]
set spef $results_dir/droute.spef
if {$factor != 1.0} {
    set spef $views_dir/droute_$corner.spef
    exec python3 [file join $flow_dir .. scripts scale_spef.py] $factor $results_dir/droute.spef $spef
}
read_spef $spef
if {$factor != 1.0} { file delete $spef }

# Worst setup and hold slack of every constrained port, in ns
proc port_slacks {file} {
    set out [open $file w]
    puts $out "port,clock,setup_ns,hold_ns"
    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    foreach port [lsort [lmap item [get_ports *] {get_full_name $item}]] {
        if {$port in $clock_ports} { continue }
        set object [get_ports $port]
        set side [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
        set row [list $port]
        set clock -
        foreach delay {max min} {
            set ends [find_timing_paths $side $object -path_delay $delay]
            if {[llength $ends] == 0} { lappend row - ; continue }
            set end [lindex $ends 0]
            set endpoint_clock [get_property $end [expr {$side eq "-from" ? "endpoint_clock" : "startpoint_clock"}]]
            if {$endpoint_clock ne ""} { set clock [get_name $endpoint_clock] }
            lappend row [format %.4f [sta::time_sta_ui [$end slack]]]
        }
        puts $out [join [linsert $row 1 $clock] ,]
    }
    close $out
}

# ----------------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------------
# The port budgets of the flow's constraints count from the clock arrival at
# the register nearest the mean (set_input_delay -reference_pin), through
# the sign-off command's sdc.tcl. Here they are resolved against the clock
# ports: an input's -max gains the late arrival at that register and its
# -min the early one, and an output's -max loses the early arrival and its
# -min the late one.
if {$::env(VIEW_KIND) eq "constraints"} {
    set ::clock_tree_built 1
    read_sdc [dict get $::env(VIEW_SDCS) func]
    set_propagated_clock [all_clocks]
    port_slacks $views_dir/port_slack_flow_$corner.csv

    set arrivals {}
    foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
        set reference [lindex [at_mean_arrival $clock] end]
        with_output_to_variable text { report_arrival -digits 6 $reference }
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "views: no arrival of $clock at [get_full_name $reference]"
        }
        dict set arrivals $clock [list [get_full_name $reference] $early $late [mean_clock_arrival $clock]]
    }

    foreach {mode sdc} $::env(VIEW_SDCS) {
        set source [open $sdc]
        set lines [split [read $source] \n]
        close $source
        set output {}
        set variables {}
        foreach line $lines {
            if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
                while {[regexp {^#(?! -{20})} [lindex $output end]]} { set output [lrange $output 0 end-1] }
                lappend output "# Port delays count from the clock edge at the clock port. Each clock's" \
                               "# arrival at the register nearest its mean, in the table at the top, is" \
                               "# added into the numbers, so the clocks must propagate through the" \
                               "# block's own tree." \
                               "set_propagated_clock \[all_clocks\]"
                continue
            }
            if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
                dict set variables $variable $clock
                continue
            }
            if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+([-0-9.]+)\s+(.*)$} \
                    $line -> indent command variable side value ports]} {
                if {![dict exists $variables $variable]} { error "views: $sdc: \$$variable is no clock arrival" }
                set clock [dict get $variables $variable]
                lassign [dict get $arrivals $clock] reference early late
                set arrival [expr {$side eq "max" ? $late : $early}]
                if {$command eq "set_output_delay"} {
                    set arrival [expr {$side eq "max" ? -$early : -$late}]
                }
                lappend output [format "%s%s -clock %s -%s %7.3f %s" $indent $command $clock $side \
                    [expr {$value + $arrival}] $ports]
                continue
            }
            if {[regexp {\$(\w+)} $line -> variable] && [dict exists $variables $variable]} {
                error "views: $sdc: cannot resolve: $line"
            }
            lappend output $line
        }

        # The source's banner is replaced by the view's own
        while {[regexp {^#} [lindex $output 0]]} { set output [lrange $output 1 end] }
        set rule "# [string repeat - 76]"
        set header [list $rule \
            "# ${design}_${mode}_$corner.sdc  Hand-off constraints, $mode mode, $corner corner" \
            $rule \
            "# Written from the flow's $mode constraints on the routed layout, timed at" \
            "# the $corner corner with its own libraries and the extraction scaled by $factor." \
            "# The outside delays of each port count from the arrival of its clock at" \
            "# the block's registers, which is resolved into the numbers below for" \
            "# this corner only. Use the file of the corner being timed." \
            "#" \
            "# Clock insertion delay from the clock port, ns:" \
            "#" \
            [format "#   %-9s %10s %12s %12s  %s" clock mean early late "reference register"]]
        dict for {clock values} $arrivals {
            lassign $values reference early late mean
            lappend header [format "#   %-9s %10.3f %12.3f %12.3f  %s" $clock $mean $early $late $reference]
        }
        lappend header "#" \
            "# The mean is over the clock's registers, midway between early and late." \
            "# The early and late arrivals, with the 5% variation below, are those of" \
            "# the reference register, which the flow's constraints count from. Inputs" \
            "# time exactly as in the flow. An output times more pessimistically than" \
            "# in the flow, by the clock reconvergence credit of the clock path that its" \
            "# register shares with the reference register, because a clock port" \
            "# carries no such credit. On cfg_clk, whose small tree is almost all" \
            "# shared, that is nearly the whole early to late spread above."
        set file [open $views_dir/${design}_${mode}_$corner.sdc w]
        puts $file [join [concat $header $output] \n]
        close $file
    }
    puts "views: constraints of $design at the $corner corner"
    exit
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
# The hand-off constraints of the corner, without the block's own port
# drivers and loads. The chip drives and loads the ports itself, and a
# driver on the clock port would be counted into every arc.
#
# The block's derates are kept on purpose. The writer puts them into the
# setup and hold arcs, where the block's early clock and late data (or the
# reverse) cannot be recovered from the arc by any derate at the chip. It
# leaves the clock-to-output arcs nominal, and the chip's own cell delay
# derate gives them the same variation.
set constraints [open $views_dir/${design}_func_$corner.sdc]
set view_sdc $views_dir/${design}_${corner}_view.sdc
set filtered [open $view_sdc w]
foreach line [split [read $constraints] \n] {
    if {![regexp {^\s*(set_driving_cell|set_load)\M} $line]} { puts $filtered $line }
}
close $filtered
close $constraints
read_sdc $view_sdc
file delete $view_sdc

write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
puts "views: timing of $design at the $corner corner"
