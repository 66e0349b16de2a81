# ----------------------------------------------------------------------------
# droute.tcl  Detailed routing, fill and timing on extracted wires
# ----------------------------------------------------------------------------
set flow_stage droute
set flow_input groute
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/timing.tcl

# The route starts only from global routes without overflow
set summary [open $reports_dir/groute_route.rpt]
regexp {overflow\s+(\d+)} [read $summary] -> overflow
close $summary
if {$overflow > 0} {
    error "droute: the global routes overflow on $overflow tracks"
}

read_constraints
constraints_after_tree

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
set route_options [list -verbose 1 \
    -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers end]]
set route_start [clock seconds]
detailed_route -output_drc $reports_dir/droute_first_drc.rpt {*}$route_options
puts [format "droute: detailed route in %d s" [expr {[clock seconds] - $route_start}]]

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# One round of electrical, setup and hold repair on the extracted wires,
# whose changes are then routed again. Each corner is timed on the
# extraction scaled by its factor.
# Via resistance per cut (ohm), the technology LEF's own, which sign-off
# extracts with. The estimates set the same values (flow/setup.tcl), and
# the contact's is set here as well.
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set extraction_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/$extraction_rules
extract_parasitics -ext_model_file $extraction_file
write_spef $results_dir/droute_first.spef
read_extraction $results_dir/droute_first.spef
report_corner_slacks droute_first $reports_dir/droute_first_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/droute_first_electrical.rpt

# Rounds of repair on the extracted wires, each routed again and extracted
# anew, until setup holds at every corner or the rounds run out. One round
# left run 16 at -0.139 ns once the vias had the technology LEF's
# resistance, on six endpoints of long wires (runs/flow-11.rst).
set_opt_config -area_per_period $route_area_per_period
for {set round 1} {$round <= $route_eco_rounds} {incr round} {
    set repair_start [clock seconds]
    global_route -start_incremental
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    repair_timing -setup -setup_margin [expr {$round == 1 ? 0.0 : $route_eco_margin}]
    repair_hold
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports_dir/droute_drc.rpt {*}$route_options
    puts [format "droute: repair round %d and route in %d s" $round [expr {[clock seconds] - $repair_start}]]

    extract_parasitics -ext_model_file $extraction_file
    write_spef $results_dir/droute_round.spef
    read_extraction $results_dir/droute_round.spef
    report_corner_slacks droute_round_$round $reports_dir/droute_round_${round}_slack.rpt
    set worst 0.0
    dict for {corner sides} [corner_slacks] {
        set worst [expr {min($worst, [dict get $sides max worst], [dict get $sides min worst])}]
    }
    if {$worst >= 0.0} { break }
}
file delete $results_dir/droute_round.spef

# ----------------------------------------------------------------------------
# Area recovery on extracted wires
# ----------------------------------------------------------------------------
# Cells on paths with slack to spare are sized down and their buffers taken
# out, down to the recovery margin at every corner, once the routed wires
# are known. Before global routing the first route took back what such a
# recovery gave. Hold is repaired again only if the recovery broke it,
# because a repair without misses still pads every narrowly met end.
report_cells droute_before_recovery
set repair_start [clock seconds]
global_route -start_incremental
repair_timing -recover_power $recovery_share -setup_margin $recovery_setup_margin
set hold_worst 1.0
dict for {corner sides} [corner_slacks] {
    set hold_worst [expr {min($hold_worst, [dict get $sides min worst])}]
}
if {$hold_worst < $hold_margin} {
    repair_hold
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports_dir/droute_drc.rpt {*}$route_options
extract_parasitics -ext_model_file $extraction_file
write_spef $results_dir/droute_recovery.spef
read_extraction $results_dir/droute_recovery.spef
file delete $results_dir/droute_recovery.spef
report_corner_slacks droute_recovery $reports_dir/droute_recovery_slack.rpt
puts [format "droute: area recovery and route in %d s, hold %.3f ns before its repair" \
    [expr {[clock seconds] - $repair_start}] $hold_worst]

set violations 0
if {[file exists $reports_dir/droute_drc.rpt]} {
    set drc [open $reports_dir/droute_drc.rpt]
    set violations [regexp -all {violation type:} [read $drc]]
    close $drc
}
set antennas [check_antennas -report_file $reports_dir/droute_antennas.rpt]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db  $results_dir/droute.odb
write_def $results_dir/droute.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $extraction_file
write_spef $results_dir/droute.spef
read_extraction $results_dir/droute.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/droute_electrical.rpt

# Routed length of each net against the span of its pins; the nets that
# the route took furthest round are listed
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set detours {}
set wire_length 0.0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} { continue }
    set length [expr {[$wire getLength] / double($dbu)}]
    set wire_length [expr {$wire_length + $length}]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    lappend detours [list [expr {$length - $span}] $length $span [$net getName]]
}
set detour_report [open $reports_dir/droute_detours.rpt w]
puts $detour_report [format "%10s %10s %10s  %s" extra_um routed_um span_um net]
foreach item [lrange [lsort -real -decreasing -index 0 $detours] 0 $detour_count-1] {
    lassign $item extra length span name
    puts $detour_report [format "%10.0f %10.0f %10.0f  %s" $extra $length $span $name]
}
close $detour_report

# Pins over a slew, capacitance or fanout limit at any corner
set electrical [open $reports_dir/droute_electrical.rpt]
set electrical_violations [regexp -all {\(VIOLATED\)} [read $electrical]]
close $electrical

set summary [open $reports_dir/droute_route.rpt w]
puts $summary [format "%-20s %8d" violations $violations]
puts $summary [format "%-20s %8d" antenna_violations $antennas]
puts $summary [format "%-22s %6d" electrical_violations $electrical_violations]
puts $summary [format "%-20s %8.0f" wire_length_um $wire_length]
close $summary

report_corner_slacks droute $reports_dir/droute_slack.rpt
report_clock_trees $reports_dir/droute_clocks.rpt
report_paths droute
report_cells droute
puts [format "droute: %d s" [expr {[clock seconds] - $flow_start}]]
