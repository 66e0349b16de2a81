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

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram [list $sram_large $sram_small] {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}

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

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# The floorplan sets the routing layers once it has made the tracks.
if {$flow_stage ne "floorplan"} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
}

# Wire resistance (kohm/um) and capacitance (pF/um): the kit's fit for
# OpenROAD. Metal1 carries almost no signal wire, so its capacitance is
# kept at a token positive value.
set_layer_rc -layer Metal1 -resistance 8.54576e-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519e-03 -capacitance 1.69121e-04
set_layer_rc -layer Metal3 -resistance 1.54329e-03 -capacitance 1.82832e-04
set_layer_rc -layer Metal4 -resistance 6.31424e-04 -capacitance 1.66454e-04
set_layer_rc -layer Metal5 -resistance 6.84051e-04 -capacitance 8.57431e-05
foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.0e-03
}
set_layer_rc -via TopVia1 -resistance 0.4e-03
set_layer_rc -via TopVia2 -resistance 0.22e-03

# Estimates before routing: signals mostly on Metal2 and Metal3, clocks
# on Metal3 and Metal4
set_wire_rc -signal -resistance 2.07259e-03 -capacitance 1.73072e-04
set_wire_rc -clock  -resistance 2.48603e-03 -capacitance 1.44812e-04

# Cells kept out of repair and resizing
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
