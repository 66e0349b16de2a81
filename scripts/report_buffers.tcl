# ----------------------------------------------------------------------------
# report_buffers.tcl  Repair buffers of a stage by region and unit
# ----------------------------------------------------------------------------
# Run in OpenROAD with RESULTS_DIR and STAGE (place, cts, groute or droute).
set flow_stage buffers
set flow_input $::env(STAGE)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

set block [ord::get_db_block]
set regions [layout_regions]

proc region_of {inst} {
    global regions
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {name area} $regions {
        lassign $area x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { return $name }
    }
    return other
}

# Clock nets are those the tree builder named
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && [string match clknet* [[$iterm getNet] getName]]} { return 1 }
    }
    return 0
}

# Counts by kind, region and unit. Synthesis names its cells _N_, and the
# repairs name theirs by purpose and number (rebuffer123, hold45).
array set count {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} { continue }
    if {![regexp {(^|/)([a-z][a-z_]*)[0-9]+$} [$inst getName] -> separator purpose]} { continue }
    if {[drives_clock $inst]} { continue }
    set kind [expr {$purpose eq "hold" || [string match sg13g2_dlygate* $master] ? "hold" : "repair"}]
    set unit top
    regexp {^(u_[a-z_]+)/} [$inst getName] -> unit
    set region [region_of $inst]
    incr count($kind,region,$region)
    incr count($kind,unit,$unit)
    incr count($kind,all,all)
}

foreach kind {repair hold} {
    if {![info exists count($kind,all,all)]} { set count($kind,all,all) 0 }
}

set report [open $results_dir/reports/${flow_input}_buffers.rpt w]
foreach kind {repair hold} {
    puts $report [format "%-8s %-6s %-22s %7d" $kind all all $count($kind,all,all)]
    foreach side {region unit} {
        foreach key [lsort [array names count "$kind,$side,*"]] {
            puts $report [format "%-8s %-6s %-22s %7d" $kind $side [lindex [split $key ,] 2] $count($key)]
        }
    }
}
close $report
puts "buffers: $flow_input, $count(repair,all,all) repair and $count(hold,all,all) hold buffers"
