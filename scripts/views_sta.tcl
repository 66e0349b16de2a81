# ----------------------------------------------------------------------------
# views_sta.tcl  Hand-off constraints timed in a plain timing session
# ----------------------------------------------------------------------------
# Run in OpenSTA with VIEWS_DIR, VIEW_CORNER, VIEW_MODE and, for port
# timing, VIEW_SPEF set. Reads only the corner's kit libraries, the routed
# netlist and the hand-off constraints. Every line the session cannot read
# ends it with an error. Without VIEW_SPEF the session only reads the
# constraints and reports the worst paths.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set design    motion_estimator
set views_dir $::env(VIEWS_DIR)
set corner    $::env(VIEW_CORNER)
set mode      $::env(VIEW_MODE)
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

foreach {name cells srams} $corners {
    if {$name ne $corner} { continue }
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    foreach sram [list $sram_large $sram_small] {
        read_liberty $kit/sg13g2_sram/lib/${sram}_$srams.lib
    }
}
read_verilog $views_dir/$design.v
link_design $design
read_sdc -echo $views_dir/${design}_${mode}_$corner.sdc

set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]

if {![info exists ::env(VIEW_SPEF)]} {
    check_setup -verbose
    puts "plain: $mode constraints of $design read at the $corner corner"
    exit
}

# ----------------------------------------------------------------------------
# Port slack on the extracted layout
# ----------------------------------------------------------------------------
# Parasitics scaled for the corner, as sign-off reads them
set factor [dict get $extraction_scale $corner]
set spef $::env(VIEW_SPEF)
if {$factor != 1.0} {
    set spef $views_dir/plain_$corner.spef
    exec python3 [file join [file dirname [file normalize [info script]]] scale_spef.py] $factor $::env(VIEW_SPEF) $spef
}
read_spef $spef
if {$factor != 1.0} { file delete $spef }

# Worst path of one port and one side, with its other clock; empty if none
proc port_path {port side delay} {
    set ends [find_timing_paths $side $port -path_delay $delay]
    if {[llength $ends] == 0} { return {} }
    set end [lindex $ends 0]
    set clock [get_property $end [expr {$side eq "-from" ? "endpoint_clock" : "startpoint_clock"}]]
    return [list [sta::time_sta_ui [$end slack]] $clock]
}

set out [open $views_dir/port_slack_handoff_$corner.csv w]
puts $out "port,clock,setup_ns,hold_ns"
set port_clock {}
foreach name [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    if {$name in $clock_ports} { continue }
    set port [get_ports $name]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set row [list $name -]
    foreach delay {max min} {
        set found [port_path $port $side $delay]
        if {$found eq ""} { lappend row - ; continue }
        lassign $found slack clock
        dict set port_clock $name [get_name $clock]
        lset row 1 [get_name $clock]
        lappend row [format %.4f $slack]
    }
    puts $out [join $row ,]
}
close $out

# ----------------------------------------------------------------------------
# Port timing as the Liberty view gives it
# ----------------------------------------------------------------------------
# With every port delay at 0 against its clock and no uncertainty, an
# input's setup and hold requirement and an output's clock-to-output are
# read off the slack. The view's setup and hold arcs carry the block's
# derates and its clock-to-output arcs none, so the inputs are timed with
# the constraints' derates and the outputs without them.
set_clock_uncertainty 0 [all_clocks]
dict for {name clock} $port_clock {
    if {[get_property [get_ports $name] direction] eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $name]
    } else {
        set_output_delay 0 -clock $clock [get_ports $name]
    }
}

# The outputs' load as the constraints set it
set constraints [open $views_dir/${design}_${mode}_$corner.sdc]
if {![regexp -line {^\s*set_load\s+([0-9.]+)\s} [read $constraints] -> load]} { error "plain: no set_load in the constraints" }
close $constraints

# Slack of the worst path of one port and one side, with the delay of the
# driving cell at the data port and at the clock port in that path. The
# Liberty view leaves the drivers out, so the comparison takes them off.
proc port_timing {port side delay clock_port} {
    with_output_to_variable text [list report_checks $side $port -path_delay $delay -format full_clock_expanded -digits 6]
    if {![regexp {([-0-9.]+)\s+slack} $text -> slack]} { return {} }
    set drivers [dict create [get_full_name $port] 0.0 [get_full_name $clock_port] 0.0]
    foreach {-> increment name} [regexp -all -inline -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+(\S+) \(in\)} $text] {
        if {[dict exists $drivers $name]} { dict set drivers $name $increment }
    }
    return [list $slack [dict get $drivers [get_full_name $clock_port]] [dict get $drivers [get_full_name $port]]]
}

set out [open $views_dir/port_timing_$corner.csv w]
puts $out "port,clock,arc,value_ns,clock_slew_ns,data_slew_ns,load_pf,clock_driver_ns,data_driver_ns"

# Setup and hold of the inputs, derated
dict for {name clock} $port_clock {
    set port [get_ports $name]
    if {[get_property $port direction] ne "input"} { continue }
    set period [get_property [get_clocks $clock] period]
    set clock_port [lindex [get_property [get_clocks $clock] sources] 0]
    set clock_slew [get_property $clock_port slew_max]
    set data_slew [get_property $port slew_max]
    foreach {arc delay} {setup max hold min} {
        set found [port_timing $port -from $delay $clock_port]
        if {$found eq ""} { continue }
        lassign $found slack clock_driver data_driver
        set value [expr {$arc eq "setup" ? $period - $slack : -$slack}]
        puts $out [format "%s,%s,%s,%.4f,%.4f,%.4f,,%.4f,%.4f" $name $clock $arc $value \
            $clock_slew $data_slew $clock_driver $data_driver]
    }
}

# Clock to output, nominal
unset_timing_derate
dict for {name clock} $port_clock {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} { continue }
    set period [get_property [get_clocks $clock] period]
    set clock_port [lindex [get_property [get_clocks $clock] sources] 0]
    set clock_slew [get_property $clock_port slew_max]
    foreach {arc delay} {clock_to_output_max max clock_to_output_min min} {
        set found [port_timing $port -to $delay $clock_port]
        if {$found eq ""} { continue }
        lassign $found slack clock_driver
        set value [expr {$delay eq "max" ? $period - $slack : $slack}]
        puts $out [format "%s,%s,%s,%.4f,%.4f,,%s,%.4f," $name $clock $arc $value $clock_slew $load $clock_driver]
    }
}
close $out
puts "plain: port slack and timing of $design at the $corner corner"
