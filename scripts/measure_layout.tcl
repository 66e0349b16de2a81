# ----------------------------------------------------------------------------
# measure_layout.tcl  Buffer, clock tree and area figures of a layout
# ----------------------------------------------------------------------------
# Run in the router with the options in MEASURE_ARGS, as flow/measures.mk
# gives them.

proc fail {message} {
    puts "measure_layout: FAIL $message"
    exit 1
}

proc plain {name} { string map {\\ {}} $name }

proc leaf {name} { lindex [split [plain $name] /] end }

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------
# A stage file is a DEF, or a list of instance names for the cells that an
# ECO added. Stages come in flow order, and a cell counts for the first
# stage that holds it.
if {![info exists ::env(MEASURE_ARGS)]} { fail "MEASURE_ARGS is not set" }
set arguments $::env(MEASURE_ARGS)
set stages {}
set spare_file ""
set no_spares 0
while {[llength $arguments] > 0} {
    set arguments [lassign $arguments option]
    switch -- $option {
        --db       { set arguments [lassign $arguments db_file] }
        --report   { set arguments [lassign $arguments report_file] }
        --prefixes { set arguments [lassign $arguments prefix_file] }
        --spares   { set arguments [lassign $arguments spare_file] }
        --no-spares { set no_spares 1 }
        --stage {
            set arguments [lassign $arguments stage]
            if {![regexp {^([a-z_]+)=(.+)$} $stage -> stage_name stage_file]} {
                fail "--stage takes NAME=FILE, not '$stage'"
            }
            lappend stages $stage_name $stage_file
        }
        default { fail "unknown option '$option'" }
    }
}
foreach {variable option} {db_file --db report_file --report prefix_file --prefixes} {
    if {![info exists $variable]} { fail "$option is missing" }
}
if {$no_spares && $spare_file ne ""} { fail "--spares and --no-spares exclude each other" }
if {!$no_spares && $spare_file eq ""} { fail "give a spare table with --spares, or --no-spares for a layout without spares" }
foreach file [concat [list $db_file $prefix_file] [expr {$no_spares ? {} : [list $spare_file]}]] {
    if {![file readable $file]} { fail "$file cannot be read" }
}
foreach {stage_name stage_file} $stages {
    if {![file readable $stage_file]} { fail "stage $stage_name: $stage_file cannot be read" }
}

# ----------------------------------------------------------------------------
# Prefix table
# ----------------------------------------------------------------------------
set prefix_order {}
set stream [open $prefix_file]
set line_number 0
while {[gets $stream line] >= 0} {
    incr line_number
    if {[string trim $line] eq "" || [string match #* $line]} { continue }
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![regexp {^[a-z_]+$} [lindex $fields 0]]} {
        fail "$prefix_file:$line_number: expected prefix, cause and commands parted by tabs"
    }
    lassign $fields prefix cause
    set prefix_cause($prefix) $cause
    lappend prefix_order $prefix
}
close $stream
if {[llength $prefix_order] == 0} { fail "$prefix_file holds no prefix" }
foreach needed {hold clkbuf} {
    if {![info exists prefix_cause($needed)]} { fail "$prefix_file has no row for the prefix $needed" }
}

# ----------------------------------------------------------------------------
# Stage files
# ----------------------------------------------------------------------------
# Only the COMPONENTS section of a DEF is read, which ends well before the
# wires of a routed one.
foreach {stage_name stage_file} $stages {
    set stream [open $stage_file]
    set count 0
    if {[string match *.def $stage_file]} {
        set section none
        while {[gets $stream line] >= 0} {
            if {$section eq "none"} {
                if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> declared]} { set section components }
                continue
            }
            if {[string match "END COMPONENTS*" $line]} { set section done; break }
            if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
                if {![info exists first_stage([plain $name])]} { set first_stage([plain $name]) $stage_name }
                incr count
            } elseif {![regexp {^\s*\+|^\s*$} $line]} {
                fail "$stage_file: cannot read the component line '$line'"
            }
        }
        if {$section ne "done"} { fail "$stage_file has no complete COMPONENTS section" }
        if {$count != $declared} { fail "$stage_file declares $declared components and lists $count" }
    } else {
        while {[gets $stream line] >= 0} {
            set name [lindex [split [string trim $line]] 0]
            if {$name eq ""} { continue }
            if {![info exists first_stage([plain $name])]} { set first_stage([plain $name]) $stage_name }
            incr count
        }
    }
    close $stream
    if {$count == 0} { fail "stage $stage_name: $stage_file lists no cell" }
    set stage_count($stage_name) $count
}
set stage_names [dict keys $stages]

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$db_file holds no block" }
set microns [$block getDbUnitsPerMicron]

proc kind_of {master} {
    set name [$master getName]
    if {[$master isBlock]} { return macro }
    switch -glob -- $name {
        sg13g2_sdfrbp*  { return scan_flop }
        sg13g2_dfrbp*   { return flop }
        sg13g2_dlhq* -
        sg13g2_dllr* -
        sg13g2_dlhr* -
        sg13g2_dfrb* -
        sg13g2_sdfb*    { return flop }
        sg13g2_slgcp* -
        sg13g2_lgcp*    { return clock_gate }
        sg13g2_buf_*    { return buffer }
        sg13g2_inv_*    { return inverter }
        sg13g2_dlygate* { return delay }
        sg13g2_tie*     { return tie }
        sg13g2_antenna* { return diode }
    }
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { return logic }
    }
    return fill
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

set instance_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![info exists master_kind($master)]} {
        set master_kind($master) [kind_of $master]
        set master_area($master) [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
    }
    set kind $master_kind($master)
    incr kind_count($kind)
    if {$kind ne "fill"} { incr instance_count }
}
if {$instance_count == 0} { fail "$db_file holds no cell" }
foreach kind {scan_flop buffer} {
    if {![info exists kind_count($kind)]} { fail "$db_file holds no cell of the kind $kind" }
}
foreach kind {scan_flop flop clock_gate buffer inverter delay tie diode macro logic fill} {
    if {![info exists kind_count($kind)]} { set kind_count($kind) 0 }
}
set flop_count [expr {$kind_count(scan_flop) + $kind_count(flop)}]

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# Every input port is walked through buffers, inverters, delay cells and
# clock gates (CLK to GCLK), and those that reach a flop clock pin are the
# clock roots. The walk of a data port ends at its first logic cell.
proc walk_clock {port} {
    global block master_kind
    upvar 1 walk_cells cells walk_sinks sinks walk_gated gated walk_leaves leaves walk_other other
    foreach table {cells sinks gated leaves} {
        array unset $table
        array set $table {}
    }
    set other {}
    set queue [list [[$block findBTerm $port] getNet] NULL]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net gate]
        set ends 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            incr loads
            set inst [$iterm getInst]
            set kind $master_kind([$inst getMaster])
            set pin [[$iterm getMTerm] getName]
            if {$kind in {buffer inverter delay} || ($kind eq "clock_gate" && $pin eq "CLK")} {
                if {[info exists cells($inst)]} { continue }
                set cells($inst) $kind
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend queue $next [expr {$kind eq "clock_gate" ? $inst : $gate}]
                }
            } elseif {$kind in {scan_flop flop} && $pin eq "CLK"} {
                incr ends
                set sinks($inst) flop
                if {$gate ne "NULL"} { set gated($inst) $gate }
            } elseif {$kind eq "macro"} {
                incr ends
                set sinks($inst,$pin) macro
            } else {
                incr ends
                lappend other "[plain [$inst getName]]/$pin"
            }
        }
        if {$ends > 0 && [driver_of $net] ne "NULL"} { incr leaves($loads) }
    }
}

set clock_ports {}
array set tree_cell {}
array set gated {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} { continue }
    set port [$bterm getName]
    walk_clock $port
    set flops [llength [lsearch -all [array get walk_sinks] flop]]
    if {$flops == 0} { continue }
    lappend clock_ports $port
    set sink_count($port,flop) $flops
    set sink_count($port,macro) 0
    foreach {key what} [array get walk_sinks] {
        if {$what eq "flop"} { set clock_of($key) $port } else { incr sink_count($port,macro) }
    }
    set sink_count($port,other) [llength $walk_other]
    foreach inst [array names walk_cells] { set tree_cell($inst) [list $port $walk_cells($inst)] }
    array set gated [array get walk_gated]
    foreach {loads nets} [array get walk_leaves] { set leaf_histogram($port,$loads) $nets }
    foreach sink [lrange $walk_other 0 9] { lappend other_sinks $sink }
}
if {[llength $clock_ports] == 0} { fail "no input port reaches a flop clock pin" }
set clocked [array size clock_of]
if {$clocked == 0} { fail "no flop is reached from a clock port" }

# ----------------------------------------------------------------------------
# Repair cells by cause and stage
# ----------------------------------------------------------------------------
set cause_order {}
foreach prefix $prefix_order {
    if {$prefix_cause($prefix) ni $cause_order} { lappend cause_order $prefix_cause($prefix) }
}
set prefix_pattern "^([join $prefix_order |])(\[0-9\]+|_.*)$"
set column_names [concat $stage_names none]
set unattributed {}

proc count_cell {row inst} {
    global first_stage stages table unattributed
    set name [plain [$inst getName]]
    set stage none
    if {[info exists first_stage($name)]} {
        set stage $first_stage($name)
    } elseif {[llength $stages] > 0} {
        lappend unattributed $name
    }
    incr table($row,$stage)
    incr table($row,all)
}

set hold_buffers {}
set resized_delays 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind $master_kind($master)
    set name [leaf [$inst getName]]
    if {[info exists tree_cell($inst)]} {
        if {$kind eq "clock_gate"} { continue }
        if {[regexp $prefix_pattern $name -> prefix] && $prefix_cause($prefix) eq "clock tree"} {
            count_cell "clock tree" $inst
        } else {
            count_cell "clock tree, flow or ECO" $inst
        }
        continue
    }
    if {$kind eq "tie"}   { count_cell "tie" $inst; continue }
    if {$kind eq "diode"} { count_cell "antenna diode" $inst; continue }
    if {$kind ni {buffer inverter delay}} { continue }
    if {[regexp $prefix_pattern $name -> prefix]} {
        count_cell $prefix_cause($prefix) $inst
        if {$prefix eq "hold"} {
            lappend hold_buffers $inst
            incr hold_master([[$inst getMaster] getName])
        } elseif {$kind eq "delay"} {
            incr resized_delays
        }
    } elseif {[regexp {^_[0-9]+_$} $name]} {
        count_cell "synthesis" $inst
    } else {
        count_cell "other names" $inst
    }
}
if {[llength $unattributed] > 0} {
    fail "[llength $unattributed] cells are in no stage given, among them [lrange [lsort $unattributed] 0 4]"
}
set hold_count [llength $hold_buffers]

# ----------------------------------------------------------------------------
# Hold buffers on scan paths
# ----------------------------------------------------------------------------
# Each scan data input is traced back through buffers, inverters and delay
# cells. The path counts when it starts at a flop output, and every hold
# buffer on it counts once however many inputs it feeds.
array set scan_hold {}
set fed_inputs 0
set scan_inputs 0
set other_starts 0
foreach inst [$block getInsts] {
    if {$master_kind([$inst getMaster]) ne "scan_flop"} { continue }
    set iterm [$inst findITerm SCD]
    if {$iterm eq "NULL"} { fail "[plain [$inst getName]] has no SCD pin" }
    incr scan_inputs
    set net [$iterm getNet]
    set on_path {}
    set start other
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { break }
        set source [$driver getInst]
        set kind $master_kind([$source getMaster])
        if {$kind in {scan_flop flop}} { set start flop; break }
        if {$kind ni {buffer inverter delay}} { break }
        if {[regexp {^hold[0-9]+$} [leaf [$source getName]]]} { lappend on_path $source }
        set net [input_net $source]
    }
    if {$start ne "flop"} {
        incr other_starts
        continue
    }
    if {[llength $on_path] > 0} {
        incr fed_inputs
        foreach buffer $on_path { set scan_hold($buffer) 1 }
    }
}
if {$scan_inputs == 0} { fail "no scan data input found" }
set scan_hold_count [array size scan_hold]

# ----------------------------------------------------------------------------
# Spare table
# ----------------------------------------------------------------------------
set spare_names {}
if {!$no_spares} {
    set stream [open $spare_file]
    set header [gets $stream]
    if {$header ne [join {name cell role group x_um y_um ties} \t]} {
        fail "$spare_file: the header must be name, cell, role, group, x_um, y_um, ties parted by tabs"
    }
    set line_number 1
    while {[gets $stream line] >= 0} {
        incr line_number
        if {[string trim $line] eq ""} { continue }
        set fields [split $line \t]
        if {[llength $fields] != 7} { fail "$spare_file:$line_number: expected 7 fields, found [llength $fields]" }
        lassign $fields name cell role group x y ties
        if {$role ni {spare_gate spare_flop tie diode}} { fail "$spare_file:$line_number: unknown role '$role'" }
        if {![string is double -strict $x] || ![string is double -strict $y]} {
            fail "$spare_file:$line_number: the place '$x $y' is not a number pair"
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { fail "$spare_file:$line_number: $name is not in the layout" }
        if {[[$inst getMaster] getName] ne $cell} {
            fail "$spare_file:$line_number: $name is a [[$inst getMaster] getName], not a $cell"
        }
        lappend spare_names $name
        foreach tie [split $ties ,] {
            set tie [string trim $tie]
            if {$tie eq "" || $tie eq "-"} { continue }
            if {[$block findInst $tie] eq "NULL"} { fail "$spare_file:$line_number: the tie cell $tie is not in the layout" }
            lappend spare_names $tie
        }
    }
    close $stream
    set spare_names [lsort -unique $spare_names]
    if {[llength $spare_names] == 0} { fail "$spare_file lists no spare cell" }
}

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
# Cell area as sign-off counts it: every cell in the rows with a signal pin,
# so fill cells and the SRAMs are left out.
foreach spare $spare_names { set is_spare($spare) 1 }
foreach group {scan_flop flop buffer clock_tree clock_gate hold other spare} {
    set area($group) 0.0
    set cells($group) 0
}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind $master_kind($master)
    if {$kind in {fill macro}} { continue }
    set cell_area [expr {$cell_area + $master_area($master)}]
    incr cell_count
    if {[info exists is_spare([plain [$inst getName]])]} {
        set group spare
    } elseif {$kind eq "clock_gate"} {
        set group clock_gate
    } elseif {[info exists tree_cell($inst)]} {
        set group clock_tree
    } elseif {$kind in {scan_flop flop}} {
        set group $kind
    } elseif {$kind in {buffer inverter delay}} {
        set group [expr {[regexp {^hold[0-9]+$} [leaf [$inst getName]]] ? "hold" : "buffer"}]
    } else {
        set group other
    }
    set area($group) [expr {$area($group) + $master_area($master)}]
    incr cells($group)
}
set logic_area [expr {$cell_area - $area(spare)}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set out [open $report_file w]
proc line {args} { puts $::out [join $args ""] }
set figures {}
proc figure {name value} { lappend ::figures [format "figure %-32s %s" $name $value] }
proc rule {title} {
    puts $::out ""
    puts $::out [string repeat - 76]
    puts $::out $title
    puts $::out [string repeat - 76]
}

line "layout   [file normalize $db_file]"
line "block    [$block getName], $instance_count cells and macros without fill"
foreach {stage_name stage_file} $stages {
    line [format "stage    %-8s %s (%d cells)" $stage_name [file normalize $stage_file] $stage_count($stage_name)]
}
line "spares   [expr {$no_spares ? "none (--no-spares)" : [file normalize $spare_file]}]"

rule "1. Hold buffers"
line [format "%-44s %8d" "hold repair buffers (named hold)" $hold_count]
foreach master [lsort [array names hold_master]] {
    line [format "  %-42s %8d" $master $hold_master($master)]
}
line [format "%-44s %8d" "delay cells under other names" $resized_delays]
line [format "%-44s %8d" "hold buffers and every delay cell" [expr {$hold_count + $resized_delays}]]
figure hold_buffers $hold_count
figure delay_cells_other_names $resized_delays

rule "2. Hold buffers on scan paths (flop Q to SCD)"
line [format "%-44s %8d" "hold buffers on those paths" $scan_hold_count]
line [format "%-44s %8d" "scan data inputs fed through a hold buffer" $fed_inputs]
line [format "%-44s %8d" "scan data inputs" $scan_inputs]
line [format "%-44s %8d" "scan data inputs not fed from a flop" $other_starts]
figure scan_hold_buffers $scan_hold_count
figure scan_inputs_behind_hold $fed_inputs

rule "3. Repair cells by cause and stage"
set rows [concat $cause_order {"clock tree, flow or ECO" tie "antenna diode" synthesis "other names"}]
set header [format "%-26s" cause]
foreach column [concat $column_names all] { append header [format " %8s" $column] }
line $header
foreach row $rows {
    set text [format "%-26s" $row]
    foreach column [concat $column_names all] {
        append text [format " %8d" [expr {[info exists table($row,$column)] ? $table($row,$column) : 0}]]
    }
    line $text
    if {$row eq "hold"} {
        foreach column $stage_names {
            figure hold_buffers_$column [expr {[info exists table(hold,$column)] ? $table(hold,$column) : 0}]
        }
    }
    regsub -all {[^a-z]+} [string tolower $row] _ key
    figure repair_[string trim $key _] [expr {[info exists table($row,all)] ? $table($row,all) : 0}]
}
line "Synthesis and other names are listed for completeness and are no repair."

rule "4. Clock tree"
set tree_total 0
foreach port [lsort $clock_ports] {
    array unset by_master
    array set by_master {inverter 0 delay 0 clock_gate 0}
    foreach inst [array names tree_cell] {
        lassign $tree_cell($inst) root kind
        if {$root ne $port} { continue }
        if {$kind eq "buffer"} { incr by_master([[$inst getMaster] getName]) } else { incr by_master($kind) }
    }
    line "$port"
    foreach master [lsort -dictionary [array names by_master sg13g2_*]] {
        line [format "  %-42s %8d" $master $by_master($master)]
        incr tree_total $by_master($master)
    }
    line [format "  %-42s %8d" "inverters" $by_master(inverter)]
    line [format "  %-42s %8d" "delay cells" $by_master(delay)]
    line [format "  %-42s %8d" "clock gates" $by_master(clock_gate)]
    incr tree_total [expr {$by_master(inverter) + $by_master(delay)}]
    foreach what {flop macro other} {
        set value [expr {[info exists sink_count($port,$what)] ? $sink_count($port,$what) : 0}]
        line [format "  %-42s %8d" "sinks, $what" $value]
        figure clock_sinks_${port}_$what $value
    }
    set histogram "  leaf fanout (loads:nets)"
    foreach key [lsort -dictionary [array names leaf_histogram $port,*]] {
        append histogram " [lindex [split $key ,] 1]:$leaf_histogram($key)"
    }
    line $histogram
}
array unset by_master
set named_tree 0
foreach inst [array names tree_cell] {
    lassign $tree_cell($inst) root kind
    if {$kind eq "clock_gate"} { incr by_master(gate); continue }
    incr by_master([[$inst getMaster] getName])
    if {[regexp $prefix_pattern [leaf [$inst getName]] -> prefix] && $prefix_cause($prefix) eq "clock tree"} {
        incr named_tree
        incr named_master([[$inst getMaster] getName])
    }
}
line [format "%-44s %8d" "clock network buffers and inverters" $tree_total]
line [format "%-44s %8d" "of them built by the tree builder" $named_tree]
foreach master [lsort -dictionary [array names named_master]] {
    line [format "  %-42s %8d" $master $named_master($master)]
    regsub {^sg13g2_} $master {} short
    figure tree_$short $named_master($master)
}
line [format "%-44s %8d" "clock gates" [expr {[info exists by_master(gate)] ? $by_master(gate) : 0}]]
line [format "%-44s %8d" "flops" $flop_count]
line [format "%-44s %8d" "flops behind a clock gate" [array size gated]]
figure clock_network_cells $tree_total
figure tree_buffers $named_tree
figure clock_gates [expr {[info exists by_master(gate)] ? $by_master(gate) : 0}]
figure flops $flop_count
figure gated_flops [array size gated]
if {[info exists other_sinks]} {
    line "Other clock loads: [lrange $other_sinks 0 9]"
}

rule "5. Standard-cell area"
line [format "%-44s %8d %14.3f" "cells in rows with a signal pin" $cell_count $cell_area]
line [format "%-44s %8d %14.3f" "spare cells and their ties" $cells(spare) $area(spare)]
line [format "%-44s %8s %14.3f" "cell area less spares" "" $logic_area]
line ""
line [format "%-44s %8s %14s" kind cells um2]
foreach {group label} {scan_flop "scan flops" flop "flops without scan" buffer "buffers, inverters, delay cells"
                       clock_tree "clock buffers" clock_gate "clock gates" hold "hold buffers"
                       other "other logic and ties"} {
    line [format "%-44s %8d %14.3f" $label $cells($group) $area($group)]
}
line "The clock buffers include those of the SRAM clock pins and the cfg_clk delay."
figure cell_area_um2 [format %.3f $cell_area]
figure spare_area_um2 [format %.3f $area(spare)]
figure logic_area_um2 [format %.3f $logic_area]
figure cells $cell_count

rule "Figures"
foreach text $figures {
    puts $out $text
    puts $text
}
close $out
puts "measure_layout: report in $report_file"
