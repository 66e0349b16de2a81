# ----------------------------------------------------------------------------
# check_lef_route.tcl  Block abstract routed to at chip level
# ----------------------------------------------------------------------------
# Run in OpenROAD with BLOCK_LEF and TRIAL_DIR set. TRIAL_DAMAGE=1 first
# writes a damaged copy of the LEF into TRIAL_DIR and routes to that.
set script_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $script_dir] flow settings.tcl]
set_thread_count $flow_threads

set design     motion_estimator
set trial_dir  $::env(TRIAL_DIR)
set block_lef  $::env(BLOCK_LEF)
file mkdir $trial_dir

set misses 0
proc miss {text} {
    global misses
    incr misses
    puts "MISS $text"
}

proc um {value} {
    global unit
    return [expr {double($value) / $unit}]
}

# ----------------------------------------------------------------------------
# Damage for the self-test
# ----------------------------------------------------------------------------
# The first west pin is moved 50 um into the block, under the obstruction,
# and the first Metal4 pin is put on Metal2, which the abstract obstructs
# over the whole block.
set damage [expr {[info exists ::env(TRIAL_DAMAGE)] && $::env(TRIAL_DAMAGE) eq "1"}]
if {$damage} {
    set source [open $block_lef]
    set lines [split [read $source] \n]
    close $source
    set moved ""
    set relayered ""
    set pin ""
    set output {}
    foreach line $lines {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { set pin $name }
        if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin "" }
        if {$pin ne "" && $pin ni {VDD VSS}} {
            if {$moved eq "" && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(.*)$} $line -> prefix x1 y1 x2 y2 tail]
                && $x1 == 0} {
                set line [format "%s%.3f %s %.3f %s%s" $prefix [expr {$x1 + 50.0}] $y1 [expr {$x2 + 50.0}] $y2 $tail]
                set moved $pin
            }
            if {$relayered eq "" && $pin ne $moved && [regexp {^(\s*LAYER\s+)Metal4(\s*;.*)$} $line -> prefix tail]} {
                set line "${prefix}Metal2$tail"
                set relayered $pin
            }
        }
        lappend output $line
    }
    if {$moved eq "" || $relayered eq ""} {
        puts "LEF-ROUTE-CHECK FAIL: no west pin or no Metal4 pin to damage in $block_lef"
        exit 1
    }
    set block_lef $trial_dir/${design}_damaged.lef
    set target [open $block_lef w]
    puts -nonewline $target [join $output \n]
    close $target
    puts "damage: $moved moved 50 um into the block"
    puts "damage: $relayered put on Metal2"
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
foreach lef $layout_lefs { read_lef $lef }
read_lef $block_lef

set db     [ord::get_db]
set tech   [$db getTech]
set master [$db findMaster $design]
if {$master eq "NULL"} {
    puts "LEF-ROUTE-CHECK FAIL: no macro $design in $block_lef"
    exit 1
}
set unit   [$tech getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]

# ----------------------------------------------------------------------------
# Block pins
# ----------------------------------------------------------------------------
# Each signal pin's shapes, layer and nearest block edge, in block units
set pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    set name [$mterm getName]
    set box {}
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { continue }
            lappend layers [$layer getName]
            if {$box eq ""} {
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            } else {
                lassign $box x1 y1 x2 y2
                set box [list [expr {min($x1, [$shape xMin])}] [expr {min($y1, [$shape yMin])}] \
                              [expr {max($x2, [$shape xMax])}] [expr {max($y2, [$shape yMax])}]]
            }
        }
    }
    if {$box eq ""} {
        miss "$name: no shape on a routing layer"
        continue
    }
    lassign $box x1 y1 x2 y2
    set distance [dict create west $x1 east [expr {$width - $x2}] south $y1 north [expr {$height - $y2}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    dict set pins $name [dict create box $box layer [lindex [lsort -unique $layers] 0] edge $edge \
                             direction [string tolower [$mterm getIoType]]]
}
set pin_count [dict size $pins]
set edge_counts {}
foreach edge {north east south west} {
    set count [llength [lsearch -all -exact [lmap {name pin} $pins {dict get $pin edge}] $edge]]
    lappend edge_counts "$edge $count"
}
puts [format "NOTE lef: %.2f x %.2f um, %d signal pins (%s)" [um $width] [um $height] $pin_count \
          [join $edge_counts {, }]]
if {$pin_count == 0} {
    puts "LEF-ROUTE-CHECK FAIL: no signal pin in $block_lef"
    exit 1
}

# ----------------------------------------------------------------------------
# Top netlist
# ----------------------------------------------------------------------------
# Each block pin gets a top port of its own name; buses stay buses, so that
# the ports keep the block's names.
set buses {}
dict for {name pin} $pins {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
    } else {
        dict set buses $name {}
    }
}
set top ${design}_trial
set netlist $trial_dir/$top.v
set file [open $netlist w]
puts $file "module $top ("
puts $file "    [join [dict keys $buses] ",\n    "]"
puts $file ");"
dict for {base bits} $buses {
    set sample [expr {$bits eq "" ? $base : "$base\[[lindex $bits 0]\]"}]
    set direction [dict get $pins $sample direction]
    if {$bits eq ""} {
        puts $file "    $direction $base;"
    } else {
        set bits [lsort -integer $bits]
        puts $file "    $direction \[[lindex $bits end]:[lindex $bits 0]\] $base;"
    }
}
puts $file ""
set connections {}
dict for {base bits} $buses { lappend connections ".$base\($base\)" }
puts $file "    $design u_block ("
puts $file "        [join $connections ",\n        "]"
puts $file "    );"
puts $file "endmodule"
close $file

read_verilog $netlist
link_design $top
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The block's origin sits on a common multiple of the pin layers' pitches,
# so that its pins stay on the top's tracks.
set trial_margin 200.0
# Least common multiple, in database units
set step 1
foreach layer_name [lsort -unique [lmap {name pin} $pins {dict get $pin layer}]] {
    set layer [$tech findLayer $layer_name]
    foreach pitch [list [$layer getPitchX] [$layer getPitchY] [$layer getPitch]] {
        if {$pitch <= 0} { continue }
        set a $step
        set b $pitch
        while {$b != 0} { lassign [list $b [expr {$a % $b}]] a b }
        set step [expr {$step / $a * $pitch}]
    }
}
set margin [expr {int(ceil($trial_margin * $unit / $step)) * $step}]
set die_width  [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
puts [format "NOTE die: %.2f x %.2f um, block at %.2f um from each edge" \
          [um $die_width] [um $die_height] [um $margin]]

initialize_floorplan -site $site_name -die_area [list 0 0 [um $die_width] [um $die_height]] \
    -core_area [list 10 10 [expr {[um $die_width] - 10}] [expr {[um $die_height] - 10}]]
make_tracks

# FIRM is the database's name for a fixed placement
set instance [$block findInst u_block]
place_macro -macro_name u_block -location [list [um $margin] [um $margin]] -orientation R0 -exact
$instance setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Top ports
# ----------------------------------------------------------------------------
# Straight across from the block pin, on the die edge nearest to it
dict for {name pin} $pins {
    lassign [dict get $pin box] x1 y1 x2 y2
    set x [um [expr {$margin + ($x1 + $x2) / 2.0}]]
    set y [um [expr {$margin + ($y1 + $y2) / 2.0}]]
    set size [list [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]]]
    switch [dict get $pin edge] {
        west  { set x [expr {[lindex $size 0] / 2}] }
        east  { set x [expr {[um $die_width] - [lindex $size 0] / 2}] }
        south { set y [expr {[lindex $size 1] / 2}] }
        north { set y [expr {[um $die_height] - [lindex $size 1] / 2}] }
    }
    if {[catch {place_pin -pin_name $name -layer [dict get $pin layer] -location [list $x $y] \
                    -pin_size $size} message]} {
        miss "$name: top port not placed ($message)"
    }
}

# ----------------------------------------------------------------------------
# Pin access
# ----------------------------------------------------------------------------
# Signals from the flow's lowest signal layer up to the layer under the
# chip's own, so that the block's upper obstructions are tried as well
set chip_layer    TopMetal2
set signal_bottom [lindex $signal_layers 0]
set chip_level    [[$tech findLayer $chip_layer] getRoutingLevel]
set top_level     [expr {$chip_level - 1}]
set signal_top    [[$tech findRoutingLayer $top_level] getName]
set_routing_layers -signal $signal_bottom-$signal_top
puts "NOTE layers: signals on $signal_bottom to $signal_top"

# A pin without access stops the command before any access point is kept,
# so the counts by pin are known only when every pin has one. The router's
# message names the pins that have none.
set access_known [expr {![catch {pin_access} message]}]
if {!$access_known} {
    miss "pin access: the router stopped ($message), so no pin has a count"
}
dict for {name pin} $pins {
    set iterm [$instance findITerm $name]
    dict set pins $name access [expr {$access_known ? [llength [$iterm getPrefAccessPoints]] : "-"}]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Overflow stops the route, and the check fails on it. The route is then
# run again with the overflow allowed, so that every other pin still gets
# its results.
set congestion_report $trial_dir/congestion.rpt
set guide_file $trial_dir/guides.txt
file delete -force $congestion_report
if {[catch {global_route -guide_file $guide_file -congestion_report_file $congestion_report} message]} {
    miss "global route: the router stopped ($message)"
    global_route -guide_file $guide_file -allow_congestion
}

set congested {}
if {[file exists $congestion_report]} {
    set report [open $congestion_report]
    while {[gets $report line] >= 0} {
        if {[regexp {srcs:.*net:(\S+)} $line -> net_name]} { lappend congested $net_name }
    }
    close $report
    if {[file size $congestion_report] > 0 && [llength $congested] == 0} {
        miss "global route: $congestion_report holds overflow on no named net"
    }
}
set congested [lsort -unique $congested]

# Boxes that share area, or that touch with closed set to 1
proc overlaps {a b {closed 0}} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    if {$closed} {
        return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
    }
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

set origin [$instance getBBox]
set dx [$origin xMin]
set dy [$origin yMin]
dict for {name pin} $pins {
    lassign [dict get $pin box] x1 y1 x2 y2
    set pin_box [list [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
    dict set pins $name die_box $pin_box
    set bterm [$block findBTerm $name]
    set port_box {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set port_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    dict set pins $name port_box $port_box
    set guides [[$bterm getNet] getGuides]
    set high {}
    set ends 0
    foreach end_box [list $pin_box $port_box] {
        if {$end_box eq ""} { continue }
        foreach guide $guides {
            set box [$guide getBox]
            if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $end_box 1]} {
                incr ends
                break
            }
        }
    }
    foreach guide $guides {
        set layer [$guide getLayer]
        if {[$layer getRoutingLevel] > $top_level} { lappend high [$layer getName] }
    }
    dict set pins $name guides [llength $guides]
    dict set pins $name guide_ends $ends
    dict set pins $name guide_high [lsort -unique $high]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Eight rounds at most: the abstract routes clean in the first, and a pin
# shut in by the obstruction would keep the router busy for all 64.
set drc_report $trial_dir/drc.rpt
file delete -force $drc_report
if {[catch {detailed_route -output_drc $drc_report -bottom_routing_layer $signal_bottom \
                -top_routing_layer $signal_top -droute_end_iter 8} message]} {
    miss "detailed route: the router stopped ($message)"
}
set violations 0
set violating {}
if {[file exists $drc_report]} {
    set report [open $drc_report]
    while {[gets $report line] >= 0} {
        if {[regexp {^\s*violation type} $line]} { incr violations }
        foreach {- net_name} [regexp -all -inline {net:(\S+)} $line] { dict incr violating $net_name }
    }
    close $report
    if {$violations > 0} {
        miss "detailed route: $violations violations in $drc_report"
    }
} else {
    miss "detailed route: no violation report $drc_report"
}

# ----------------------------------------------------------------------------
# Route shapes
# ----------------------------------------------------------------------------
# Obstructions of the block in die units, by layer
set obstructions {}
foreach shape [$master getObstructions] {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL"} { continue }
    dict lappend obstructions [$layer getName] \
        [list [expr {[$shape xMin] + $dx}] [expr {[$shape yMin] + $dy}] [expr {[$shape xMax] + $dx}] [expr {[$shape yMax] + $dy}]]
}
if {[dict size $obstructions] == 0} {
    miss "lef: no obstruction, so no route shape can be held to one"
}
puts "NOTE obstructions: [join [lmap {layer boxes} $obstructions {format "%s %d" $layer [llength $boxes]}] {, }] rectangles"

# Metal of every wire and via of a net, as {layer x1 y1 x2 y2}
proc net_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $shapes }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            foreach box [$via getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                                    [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# ----------------------------------------------------------------------------
# Results by pin
# ----------------------------------------------------------------------------
dict for {name pin} $pins {
    set net    [[$block findBTerm $name] getNet]
    set shapes [net_shapes $net]
    set faults {}

    if {[dict get $pin access] eq "0"} { lappend faults "no access point" }
    if {[dict get $pin guides] == 0} {
        lappend faults "no global route"
    } elseif {[dict get $pin guide_ends] < 2} {
        lappend faults "global route misses an end"
    }
    if {$name in $congested} { lappend faults "overflow" }
    if {[llength [dict get $pin guide_high]] > 0} { lappend faults "guides on [dict get $pin guide_high]" }
    if {[dict exists $violating $name]} { lappend faults "[dict get $violating $name] route violations" }

    set high {}
    set inside 0
    set at_pin 0
    set at_port 0
    foreach shape $shapes {
        set layer_name [lindex $shape 0]
        set box [lrange $shape 1 4]
        set layer [$tech findLayer $layer_name]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { lappend high $layer_name }
        if {[dict exists $obstructions $layer_name]} {
            foreach obstruction [dict get $obstructions $layer_name] {
                if {[overlaps $box $obstruction]} {
                    incr inside
                    break
                }
            }
        }
        if {$layer_name eq [dict get $pin layer] && [overlaps $box [dict get $pin die_box]]} { set at_pin 1 }
        if {$layer_name eq [dict get $pin layer] && [dict get $pin port_box] ne ""
            && [overlaps $box [dict get $pin port_box]]} { set at_port 1 }
    }
    if {[llength $shapes] == 0} {
        lappend faults "no wire"
    } else {
        if {!$at_pin}  { lappend faults "wire does not reach the block pin" }
        if {!$at_port} { lappend faults "wire does not reach the top port" }
    }
    if {$inside > 0} { lappend faults "$inside route shapes inside the obstruction" }
    if {[llength $high] > 0} { lappend faults "route shapes on [lsort -unique $high]" }

    set length [expr {[$net getWire] eq "NULL" ? 0.0 : [um [[$net getWire] getLength]]}]
    dict set pins $name length $length
    dict set pins $name faults $faults
    if {[llength $faults] > 0} {
        miss "$name: [join $faults {, }]"
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report_file $trial_dir/lef_route.rpt
set report [open $report_file w]
puts $report [format "%-16s %-6s %-10s %7s %7s %10s  %s" pin edge layer access guides wire_um result]
set failed 0
set access_points 0
set wire_length 0.0
dict for {name pin} $pins {
    set faults [dict get $pin faults]
    if {[llength $faults] > 0} { incr failed }
    if {[string is integer [dict get $pin access]]} { incr access_points [dict get $pin access] }
    set wire_length [expr {$wire_length + [dict get $pin length]}]
    puts $report [format "%-16s %-6s %-10s %7s %7d %10.2f  %s" $name [dict get $pin edge] [dict get $pin layer] \
                      [dict get $pin access] [dict get $pin guides] [dict get $pin length] \
                      [expr {[llength $faults] ? [join $faults {, }] : "pass"}]]
}
close $report

puts [format "NOTE route: %d preferred access points, %d route violations, %.0f um of wire" \
          $access_points $violations $wire_length]
puts "NOTE report: $report_file"
if {$misses > 0} {
    puts "LEF-ROUTE-CHECK FAIL: $failed of $pin_count pins, $misses misses"
    exit 1
}
puts "LEF-ROUTE-CHECK PASS: every one of $pin_count pins reached from the die edge"
exit 0
