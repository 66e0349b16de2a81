# ----------------------------------------------------------------------------
# place.tcl  Global placement, scan stitch and detailed placement
# ----------------------------------------------------------------------------
set flow_stage place
set flow_input floorplan
source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_sdc $::env(SDC_FILE)
set_clock_uncertainty -setup $place_setup_uncertainty [all_clocks]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Integral lanes
# ----------------------------------------------------------------------------
# Each lane's rows, slots and slot gates, with the logic that feeds only
# them, are held in a region of its own, the ten side by side along the
# bottom of the south band. The pixel words go to every lane, and left free
# the placer lined the cells up by pixel bit across all ten lanes, which
# spread each lane over 1.4 mm and gave its slots nets of 0.4 pF (run 18).
# Along the top of the band the regions split the box-sum rows, part above
# and part below, and the routes grew by 1.5 m (run 20). Along the bottom
# the rows stack above them in the order of the data: ready rows,
# vertical-sum rows, datapath. The placer keeps other cells out of the
# regions, so they stop short of the south edge, where the port buffers and
# the reset synchronizers stand.
proc integral_lane_cells {} {
    set block [ord::get_db_block]
    array set seeds {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_bound_unit/g_lane\\\[(\d+)\\\]\.} [$inst getName] -> lane]} {
            lappend seeds($lane) $inst
        }
    }
    array set owner {}
    foreach lane [array names seeds] {
        set stack $seeds($lane)
        array unset seen
        while {[llength $stack] > 0} {
            set inst [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} { continue }
                set net [$iterm getNet]
                if {$net eq "NULL"} { continue }
                foreach source [$net getITerms] {
                    if {![$source isOutputSignal]} { continue }
                    set driver [$source getInst]
                    set master [$driver getMaster]
                    if {[$master isSequential] || [$master isBlock]} { continue }
                    set name [$driver getName]
                    if {[info exists seen($name)]} { continue }
                    set seen($name) 1
                    if {![info exists owner($name)]} {
                        set owner($name) $lane
                    } elseif {$owner($name) ne $lane} {
                        set owner($name) shared
                    }
                    lappend stack $driver
                }
            }
        }
    }
    set result {}
    foreach lane [lsort -integer [array names seeds]] {
        set cells $seeds($lane)
        foreach name [array names owner] {
            if {$owner($name) eq $lane} { lappend cells [$block findInst $name] }
        }
        dict set result $lane $cells
    }
    return $result
}

set regions [layout_regions]
set band [dict get $regions south]
set lane_count 10
set lane_width [expr {([lindex $band 2] - [lindex $band 0]) / $lane_count}]
set lane_low   [expr {[lindex $band 1] + round($lane_band_gap * $dbu)}]
set lane_top   [expr {$lane_low + round($lane_band_height * $dbu)}]
foreach {lane cells} [integral_lane_cells] {
    set region [odb::dbRegion_create $block integral_lane_$lane]
    $region setRegionType $lane_region_type
    set x1 [expr {[lindex $band 0] + $lane * $lane_width}]
    odb::dbBox_create $region $x1 $lane_low [expr {$x1 + $lane_width}] $lane_top
    foreach cell $cells { $region addInst $cell }
}

# ----------------------------------------------------------------------------
# Global placement and scan stitch
# ----------------------------------------------------------------------------
# A first pass for wire length alone gives the flop locations that the
# chains are stitched by; a second pass from there takes in the chains and
# weighs timing.
global_placement -density $place_density

# ----------------------------------------------------------------------------
# SRAM read registers at their pins
# ----------------------------------------------------------------------------
# The read path from an SRAM's clock through its data output has the least
# room of any. Left to the placer, its registers went up to 1.3 mm toward
# the logic that they feed, and sign-off missed the path by 0.078 ns
# (runs/flow-8.rst). Each register that an SRAM data output drives is put
# just outside the keep-out, in front of its pin, and held there until the
# chains are stitched and the timing-driven pass is done; repair then
# buffers the wires from the registers onward, and detailed placement
# legalizes them.
proc sram_read_registers {} {
    global sram_large sram_small macro_halo row_height
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set moved {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni [list $sram_large $sram_small]} { continue }
        set box [$inst getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach iterm [$inst getITerms] {
            if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} { continue }
            set net [$iterm getNet]
            if {$net eq "NULL"} { continue }
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            # Pins on the edge that faces away from the macro's centre
            if {[$pin yMin] < $centre} {
                set y [expr {[$box yMin] - round(($macro_halo + 2 * $row_height) * $dbu)}]
            } else {
                set y [expr {[$box yMax] + round(($macro_halo + $row_height) * $dbu)}]
            }
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {$cell eq $inst || ![$load isInputSignal]} { continue }
                if {[[$cell getMaster] isSequential]} {
                    $cell setLocation $x $y
                    $cell setPlacementStatus FIRM
                    lappend moved $cell
                }
            }
        }
    }
    return $moved
}
set read_registers [sram_read_registers]
puts "place: [llength $read_registers] SRAM read registers put at their pins"

# ----------------------------------------------------------------------------
# Reset synchronizers at their ports
# ----------------------------------------------------------------------------
# The reset ports carry a budget from the clock's mean arrival like any
# input, and a synchronizer left at the middle of its loads missed it by
# 0.15 ns over 1,250 um of buffered wire from the south edge (run 19). Both
# stages are put just inside the core in front of the port and held there
# through global placement; the reset tree grows from there.
proc reset_synchronizers {} {
    global sync_reset_ports row_height site_width
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set moved {}
    foreach port $sync_reset_ports {
        set bterm [$block findBTerm $port]
        set pin   [$bterm getBBox]
        set x     [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y     [expr {[$core yMin] + round($row_height * $dbu)}]
        set stage [$bterm getNet]
        set step  0
        while {$step < 2} {
            set register ""
            foreach load [$stage getITerms] {
                if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
                    set register [$load getInst]
                }
            }
            if {$register eq ""} { error "place: no synchronizer stage [expr {$step + 1}] behind $port" }
            $register setLocation [expr {$x + round($step * 20 * $site_width * $dbu)}] $y
            $register setPlacementStatus FIRM
            lappend moved $register
            foreach iterm [$register getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set stage [$iterm getNet] }
            }
            incr step
        }
    }
    return $moved
}
set synchronizers [reset_synchronizers]
puts "place: [llength $synchronizers] reset synchronizer stages put at their ports"

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------
source $flow_dir/spares.tcl
set spare_flops [spare_flops_create]

source $flow_dir/scan_stitch.tcl

set options [list -incremental -density $place_density]
if {$place_timing_driven} { lappend options -timing_driven }
global_placement {*}$options
foreach register [concat $read_registers $synchronizers $spare_flops] { $register setPlacementStatus PLACED }

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# Every port gets a buffer of its own at its pin. The constraints hold
# scan_en and scan_mode by case analysis, which buffer_ports skips, so it
# is lifted for this step.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Every tie output goes to a cell of its own next to the load.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# The functional constraints hold scan_en by case analysis, which keeps its
# net out of repair. It is lifted for this step alone, so that scan_en gets
# a buffer tree to every scan-enable pin.
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports $scan_enable_port]

# Setup repair on the placement's wire estimate, with ideal clocks. Synthesis
# sees no wires, so long nets between the units arrive here unbuffered.
repair_timing -setup -setup_margin $place_setup_margin

# ----------------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------------
spare_gates_create

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
spare_gates_fix

# Legalization moves some cells by up to 150 um, and a small driver left on
# the longer wire missed setup by up to 3 ns in the first placements of
# commit e180656. Electrical and setup repair run once more on the legal
# placement, which is then legalized again.
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Timing at the slow corner: worst slack, the ten worst paths, and the
# running-best loop from its held register
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3                               > $reports_dir/place_timing.rpt
report_tns -digits 3                                           >> $reports_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $reports_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    >> $reports_dir/place_timing.rpt
set best_registers {}
foreach register [all_registers -cells] {
    foreach pattern $running_best_registers {
        if {[string match $pattern [get_full_name $register]]} { lappend best_registers $register }
    }
}
if {[llength $best_registers] > 0} {
    report_checks -path_delay max -from $best_registers -fields {slew cap fanout} -digits 3 \
        > $reports_dir/place_running_best.rpt
} else {
    puts "place: no register matches $running_best_registers"
}

# Cell count by kind
array set kind_count {}
array set kind_area  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    switch -regexp -- $name {
        {^RM_IHPSG13}      { set kind macro }
        {^sg13g2_sdf}      { set kind scan_flop }
        {^sg13g2_df}       { set kind flop }
        {^sg13g2_(buf|inv)_} { set kind buffer_inverter }
        {^sg13g2_tie}      { set kind tie }
        {^sg13g2_.*gcp}    { set kind clock_gate }
        default            { set kind logic }
    }
    incr kind_count($kind)
    set kind_area($kind) [expr {[info exists kind_area($kind)] ? $kind_area($kind) : 0.0}]
    set kind_area($kind) [expr {$kind_area($kind) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set cells [open $reports_dir/place_cells.rpt w]
set total 0
foreach kind [lsort [array names kind_count]] {
    puts $cells [format "%-16s %8d %12.0f um2" $kind $kind_count($kind) $kind_area($kind)]
    incr total $kind_count($kind)
}
puts $cells [format "%-16s %8d" total $total]
close $cells
puts "place: $total instances"

# Utilization by region: cell area over the row area that each region holds
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {max(0, min($ax2, $bx2) - max($ax1, $bx1)) * max(0, min($ay2, $by2) - max($ay1, $by1))}
}

set regions [layout_regions]

set utilization [open $reports_dir/place_regions.rpt w]
puts $utilization [format "%-16s %12s %12s %7s" region rows_um2 cells_um2 util]
array set unit_area {}
foreach {region box} $regions {
    set row_area 0.0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        set row_area [expr {$row_area + [overlap $box [list [$rbox xMin] [$rbox yMin] [$rbox xMax] [$rbox yMax]]]}]
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { continue }
        set ibox [$inst getBBox]
        set area [overlap $box [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]]
        set cell_area [expr {$cell_area + $area}]
        if {$area > 0} {
            set unit layout
            regexp {^(u_[^./]+)[./]} [$inst getName] -> unit
            set key $unit,$region
            set unit_area($key) [expr {([info exists unit_area($key)] ? $unit_area($key) : 0) + $area}]
        }
    }
    set row_area  [expr {$row_area / $dbu / $dbu}]
    set cell_area [expr {$cell_area / $dbu / $dbu}]
    puts $utilization [format "%-16s %12.0f %12.0f %6.1f%%" $region $row_area $cell_area \
        [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]]
}

# Where each unit's cells went (um2), buffers of the layout under its own name
set region_names [dict keys $regions]
puts $utilization ""
puts $utilization [format "%-20s %s" unit [join [lmap region $region_names {format %14s $region}] " "]]
set units [lsort -unique [lmap key [array names unit_area] {lindex [split $key ,] 0}]]
foreach unit $units {
    set row {}
    foreach region $region_names {
        set key $unit,$region
        lappend row [format %14.0f [expr {[info exists unit_area($key)] ? $unit_area($key) / $dbu / $dbu : 0}]]
    }
    puts $utilization [format "%-20s %s" $unit [join $row " "]]
}
close $utilization

write_db  $results_dir/place.odb
write_def $results_dir/place.def
puts [format "place: %d s" [expr {[clock seconds] - $flow_start}]]
