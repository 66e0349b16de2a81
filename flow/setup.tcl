# ----------------------------------------------------------------------------
# setup.tcl  Libraries, layers and design read of every stage
# ----------------------------------------------------------------------------
# The stage script sets flow_stage, and for a later stage flow_input (the
# database of the stage before), then sources this file.

set flow_start [clock seconds]
set flow_dir   [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $flow_threads

set design       motion_estimator
set results_dir  $::env(RESULTS_DIR)
set reports_dir  $results_dir/reports
file mkdir $reports_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

foreach lef $layout_lefs { read_lef $lef }

# Slow corner only: placement is judged there
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram [list $sram_large $sram_small] {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {$flow_stage eq "floorplan"} {
    read_verilog $::env(SYNTH_NETLIST)
    link_design $design
} else {
    read_db $results_dir/$flow_input.odb
}

# SRAM banks are found by their wrapper's instance name under either
# hierarchy separator; each name must match exactly one SRAM.
proc find_macro {bank} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]
            && [regexp "(^|\[./\])${bank}\[./\]macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "$bank matches [llength $found] macros"
    }
    return [lindex $found 0]
}

# Regions of the floorplan in database units: the center column between
# the stacks, the south band under them, the pocket under the shorter
# stack, and each channel between facing pin edges, named by stack and
# counted from the north.
proc layout_regions {} {
    global west_stack east_stack macro_halo
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set halo  [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    set west_inner [$core xMin]
    set east_inner [$core xMax]
    set west_low   [$core yMax]
    set east_low   [$core yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        if {[$box xMin] == [$core xMin]} {
            set west_inner [expr {max($west_inner, [$box xMax])}]
            set west_low   [expr {min($west_low, [$box yMin])}]
        } else {
            set east_inner [expr {min($east_inner, [$box xMin])}]
            set east_low   [expr {min($east_low, [$box yMin])}]
        }
    }

    set band_top [expr {min($west_low, $east_low) - $halo}]
    set regions {}
    dict set regions center [list [expr {$west_inner + $halo}] $band_top [expr {$east_inner - $halo}] [$core yMax]]
    dict set regions south  [list [$core xMin] [$core yMin] [$core xMax] $band_top]
    if {$west_low - $halo > $band_top} {
        dict set regions west_pocket [list [$core xMin] $band_top [expr {$west_inner + $halo}] [expr {$west_low - $halo}]]
    }
    if {$east_low - $halo > $band_top} {
        dict set regions east_pocket [list [expr {$east_inner - $halo}] $band_top [$core xMax] [expr {$east_low - $halo}]]
    }
    foreach {stack side} [list $west_stack west $east_stack east] {
        set number 0
        foreach {bank orient gap} $stack {
            set inst [find_macro $bank]
            if {$gap eq "channel"} {
                set x1 [expr {$side eq "west" ? [$core xMin] : $east_inner - $halo}]
                set x2 [expr {$side eq "west" ? $west_inner + $halo : [$core xMax]}]
                dict set regions ${side}_channel_$number \
                    [list $x1 [[$inst getBBox] yMax] $x2 [[$previous getBBox] yMin]]
                incr number
            }
            set previous $inst
        }
    }
    return $regions
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# The floorplan sets the routing layers once it has made the tracks.
if {$flow_stage ne "floorplan"} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
}

# ----------------------------------------------------------------------------
# Wire estimates
# ----------------------------------------------------------------------------
# Estimates by layer, in kohm/um and pF/um. The resistance is that of the
# kit's extraction rules at the minimum width, which the routed stage and
# sign-off extract with. The open flow's IHP platform gives 1.4 to 12
# times these, in a fit made with the vias at a tenth of the technology
# LEF's resistance, so its wires likely carry the vias' share
# (runs/flow-12.rst). The capacitance is fitted to the first routed
# extraction of run 35 over its 13,471 nets of 200 um or more by
# scripts/fit_layer_capacitance.py (runs/flow-15.rst). The platform's fit
# gave Metal5 0.086 fF/um where the routed nets have 0.137, so the global
# route read the long nets of the bound unit 0.5 ns faster than routing. The
# tree builder prices clock wires by these values too: with the platform's,
# it planned core_clk 0.26 ns later at the slow corner than routing made
# it, and cfg_clk, balanced against the plan, ended 0.315 ns after it.
set layer_estimates {
    Metal1  0.6875e-03  1.30470e-04
    Metal2  0.44e-03    1.58733e-04
    Metal3  0.44e-03    1.64662e-04
    Metal4  0.44e-03    1.27471e-04
    Metal5  0.44e-03    1.36747e-04
}

# Via resistance per cut (kohm): the technology LEF's, as sign-off's
# extraction takes them
set via_estimates {
    Via1     20.0e-03
    Via2     20.0e-03
    Via3     20.0e-03
    Via4     20.0e-03
    TopVia1   4.0e-03
    TopVia2   2.2e-03
}

# Signal and clock wires before global routing, per um: the platform's fit.
# Run 22's routed extraction gives 1.72 ohm and 0.161 fF per routed um of
# signal net, and 2.46 ohm and 0.129 fF of clock net, vias included. The
# clock values move no estimate of this flow, since clock wires are priced
# by layer: run 37, with them scaled to run 35's routed clock nets, made
# run 36's layout exactly (runs/flow-15.rst).
set signal_wire_estimate {2.07259e-03 1.73072e-04}
set clock_wire_estimate  {2.48603e-03 1.44812e-04}

# Each corner's capacitance is scaled by its extraction factor, as the
# routed stage and sign-off scale the extracted wires
proc set_wire_estimates {factor args} {
    global layer_estimates via_estimates signal_wire_estimate clock_wire_estimate
    foreach {layer resistance capacitance} $layer_estimates {
        set_layer_rc {*}$args -layer $layer -resistance $resistance \
            -capacitance [expr {$capacitance * $factor}]
    }
    foreach {via resistance} $via_estimates {
        set_layer_rc {*}$args -via $via -resistance $resistance
    }
    lassign $signal_wire_estimate resistance capacitance
    set_wire_rc {*}$args -signal -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    lassign $clock_wire_estimate resistance capacitance
    set_wire_rc {*}$args -clock -resistance $resistance -capacitance [expr {$capacitance * $factor}]
}

# Placement is judged at the slow corner alone
set_wire_estimates [dict get $extraction_scale slow]

# Every port keeps a buffer of its own through all repairs
if {$flow_stage ni {floorplan netlist}} {
    set_opt_config -keep_port_buffers 1
}

# Cells kept out of repair and resizing
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
