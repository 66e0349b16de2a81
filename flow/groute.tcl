# ----------------------------------------------------------------------------
# groute.tcl  Global routing, repair on its wires and antenna repair
# ----------------------------------------------------------------------------
set flow_stage groute
set flow_input cts
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/timing.tcl

read_constraints
constraints_after_tree

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow is allowed here so that the stage still writes its reports; the
# detailed route refuses a database that has any. The router writes its
# congestion report only where there is congestion, so an old one is
# deleted before each route.
set route_start [clock seconds]
file delete $reports_dir/groute_congestion.rpt
global_route -congestion_report_file $reports_dir/groute_congestion.rpt -allow_congestion -verbose
puts [format "groute: first route in %d s" [expr {[clock seconds] - $route_start}]]

estimate_parasitics -global_routing
report_corner_slacks groute_first $reports_dir/groute_first_slack.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# The incremental route after a repair can send some nets the long way
# round the channels, so a second round repairs what that cost.
set repair_start [clock seconds]
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
    global_route -start_incremental
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    repair_timing -setup -setup_margin $route_setup_margin
    repair_hold
    detailed_placement
    file delete $reports_dir/groute_congestion.rpt
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    report_corner_slacks groute_round_$round $reports_dir/groute_round_${round}_slack.rpt
}
puts [format "groute: repair in %d s" [expr {[clock seconds] - $repair_start}]]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set repair_start [clock seconds]
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
set antennas [check_antennas -report_file $reports_dir/groute_antennas.rpt]
puts [format "groute: antenna repair in %d s, %d violations left" \
    [expr {[clock seconds] - $repair_start}] $antennas]
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Overflow is summed from the congestion report, which the router writes
# only when some gcell edge is over its capacity
set overflow 0
set edges    0
if {[file exists $reports_dir/groute_congestion.rpt]} {
    set congestion [open $reports_dir/groute_congestion.rpt]
    foreach {all over} [regexp -all -inline {congestion:(\d+)} [read $congestion]] {
        incr overflow $over
        incr edges
    }
    close $congestion
}
set summary [open $reports_dir/groute_route.rpt w]
puts $summary [format "%-20s %8d" overflow $overflow]
puts $summary [format "%-20s %8d" congested_edges $edges]
puts $summary [format "%-20s %8d" antenna_violations $antennas]
close $summary

estimate_parasitics -global_routing
report_corner_slacks groute $reports_dir/groute_slack.rpt
report_clock_trees $reports_dir/groute_clocks.rpt
report_paths groute
report_cells groute

write_guides $results_dir/groute.guide
write_db  $results_dir/groute.odb
write_def $results_dir/groute.def
puts [format "groute: %d s" [expr {[clock seconds] - $flow_start}]]
