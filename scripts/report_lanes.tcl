# ----------------------------------------------------------------------------
# report_lanes.tcl  Spread of the box-sum registers by integral lane
# ----------------------------------------------------------------------------
# Run in OpenROAD with RESULTS_DIR and STAGE. Lists the middle 80% of each
# group's register places in um.
set flow_stage lanes
set flow_input $::env(STAGE)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
array set xs {}
array set ys {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set group ""
    if {[regexp {^u_bound_unit/g_lane\[(\d+)\]\.(one_row|two_rows|three_rows)} $name -> lane]} {
        set group "lane $lane rows"
    } elseif {[regexp {^u_bound_unit/g_lane\[(\d+)\]\.g_slot\[(\d+)\]\.four_rows} $name -> lane slot]} {
        set group "lane $lane slot $slot"
    } elseif {[regexp {^u_bound_unit/integral_word\[(\d+)\]} $name]} {
        set group "integral words"
    } elseif {[regexp {^u_bound_unit/ready_rows\[(\d+)\]} $name -> bit]} {
        set group "ready row [expr {$bit / 800}] lane [expr {($bit % 800) / 80}]"
    } elseif {[regexp {^u_bound_unit/g_row\[\d+\]\.sums\[(\d+)\]} $name -> bit]} {
        set group "vertical rows lane [expr {$bit / 80}]"
    }
    if {$group eq ""} { continue }
    set box [$inst getBBox]
    lappend xs($group) [expr {[$box xMin] / $dbu}]
    lappend ys($group) [expr {[$box yMin] / $dbu}]
}
if {[array size xs] == 0} { error "lanes: no box-sum register found in $flow_input" }

proc share {values part} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {int($part * ([llength $sorted] - 1))}]]
}

set report [open $results_dir/reports/${flow_input}_lanes.rpt w]
puts $report [format "%-28s %6s %13s %13s" group registers x_um y_um]
foreach group [lsort -dictionary [array names xs]] {
    puts $report [format "%-28s %6d %6d..%-6d %6d..%-6d" $group [llength $xs($group)] \
        [share $xs($group) 0.1] [share $xs($group) 0.9] [share $ys($group) 0.1] [share $ys($group) 0.9]]
}
close $report
puts "lanes: $flow_input, [array size xs] groups"
