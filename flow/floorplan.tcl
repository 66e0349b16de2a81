# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, macros, keep-outs, pins, scan swap and grid
# ----------------------------------------------------------------------------
set flow_stage floorplan
source [file join [file dirname [file normalize [info script]]] setup.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# Metal1 to Metal5 on the cells' own grid: a site wide across, a ninth of a
# row along, so that every cell pin sits on a track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
foreach master [list $sram_large $sram_small] {
    set lef [[ord::get_db] findMaster $master]
    lassign $macro_size($master) width height
    if {[$lef getWidth] != round($width * $dbu) || [$lef getHeight] != round($height * $dbu)} {
        set lef_size [list [expr {[$lef getWidth] / double($dbu)}] [expr {[$lef getHeight] / double($dbu)}]]
        error "floorplan: $master is $lef_size in its LEF, settings say $macro_size($master)"
    }
}

# Stacks run down from the north core edge. Each bottom edge lands on a row
# boundary, so a gap may grow by up to one row over its setting.
proc place_stack {stack side} {
    global core_llx core_lly core_urx core_ury row_height channel_height abut_gap dbu
    set top $core_ury
    foreach {bank orient gap} $stack {
        set inst  [find_macro $bank]
        set size  [list [expr {[[$inst getMaster] getWidth] / double($dbu)}] \
                        [expr {[[$inst getMaster] getHeight] / double($dbu)}]]
        switch $gap {
            channel { set top [expr {$top - $channel_height}] }
            abut    { set top [expr {$top - $abut_gap}] }
        }
        set bottom [expr {$core_lly + [snap_down [expr {$top - [lindex $size 1] - $core_lly}] $row_height]}]
        set left   [expr {$side eq "west" ? $core_llx : $core_urx - [lindex $size 0]}]
        $inst setOrient $orient
        $inst setLocation [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}]
        $inst setPlacementStatus FIRM
        puts [format "macro %-16s %-2s at (%8.2f %8.2f) %s" $bank $orient $left $bottom [$inst getName]]
        set top $bottom
    }
    return $top
}

set west_bottom [place_stack $west_stack west]
set east_bottom [place_stack $east_stack east]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# The rows are cut around every macro by the halo, which also clears the
# back-to-back slots.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Channel mouths: placement blockages across the inner end of every
# channel. Soft blockages were tried first, but the placer put logic into
# them all the same (about 20 cells in each), so these are hard.
set macro_width [lindex $macro_size($sram_large) 0]
set mouths {}
foreach {stack side} [list $west_stack west $east_stack east] {
    set previous {}
    foreach {bank orient gap} $stack {
        set box [[find_macro $bank] getBBox]
        if {$gap eq "channel"} {
            set channel_top    [expr {[$previous yMin] / double($dbu) - $macro_halo}]
            set channel_bottom [expr {[$box yMax] / double($dbu) + $macro_halo}]
            if {$side eq "west"} {
                set inner [expr {$core_llx + $macro_width}]
                lappend mouths [list [expr {$inner - $mouth_depth}] $channel_bottom $inner $channel_top]
            } else {
                set inner [expr {$core_urx - $macro_width}]
                lappend mouths [list $inner $channel_bottom [expr {$inner + $mouth_depth}] $channel_top]
            }
        }
        set previous $box
    }
}
foreach mouth $mouths {
    lassign $mouth x1 y1 x2 y2
    odb::dbBlockage_create $block \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    puts [format "mouth blockage (%.2f %.2f) (%.2f %.2f)" $x1 $y1 $x2 $y2]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Ports by edge, in name order with bus bits in index order
proc port_order {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        return [format "%s %06d" $base $bit]
    }
    return "$name 000000"
}

foreach edge {north south east west} { set edge_ports($edge) {} }
foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set edge {}
    foreach {prefix side} $pin_edges {
        if {[string match "${prefix}*" $name]} { set edge $side; break }
    }
    if {$edge eq ""} { error "floorplan: port $name has no edge" }
    lappend edge_ports($edge) $name
}
foreach edge {north south east west} {
    set sorted {}
    foreach name $edge_ports($edge) { lappend sorted [list [port_order $name] $name] }
    set edge_ports($edge) {}
    foreach pair [lsort -index 0 $sorted] { lappend edge_ports($edge) [lindex $pair 1] }
}

# South edge: AXI to the west of the clocks, scan to the east, core_clk
# nearest the middle. Bus bits of scan_in and scan_out alternate so that
# each chain's ends sit side by side.
set south_axi   [lsearch -all -inline -glob $edge_ports(south) axi_*]
set south_scan  {scan_en scan_mode}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend south_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_order [concat $south_axi {cfg_rst_n cfg_clk core_clk core_rst_n} $south_scan]
if {[lsort $south_order] ne [lsort $edge_ports(south)]} {
    error "floorplan: south ports differ from the planned order"
}
set edge_ports(south) $south_order

# Evenly spread over a span centred at a position, on the layer's tracks
proc spread_pins {names edge center span} {
    global die_width die_height site_width pin_layer_vertical pin_layer_horizontal
    global pin_size_vertical pin_size_horizontal
    set count [llength $names]
    set step  [expr {$span / max($count, 1)}]
    set first [expr {$center - $span / 2.0 + $step / 2.0}]
    set index 0
    foreach name $names {
        set along [expr {$first + $index * $step}]
        set depth [expr {[lindex $pin_size_vertical 1] / 2.0}]
        switch $edge {
            north { set layer $pin_layer_vertical;   set size $pin_size_vertical
                    set location [list [snap_near $along $site_width] [expr {$die_height - $depth}]] }
            south { set layer $pin_layer_vertical;   set size $pin_size_vertical
                    set location [list [snap_near $along $site_width] $depth] }
            west  { set layer $pin_layer_horizontal; set size $pin_size_horizontal
                    set location [list $depth [snap_near $along 0.42]] }
            east  { set layer $pin_layer_horizontal; set size $pin_size_horizontal
                    set location [list [expr {$die_width - $depth}] [snap_near $along 0.42]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        incr index
    }
}

set center_x [expr {$die_width / 2.0}]
spread_pins $edge_ports(north) north $center_x $north_pin_span
spread_pins $edge_ports(south) south $center_x $south_pin_span

# Side pins hang just below each stack's lowest keep-out
set west_top [expr {$west_bottom - $macro_halo - $row_height}]
set east_top [expr {$east_bottom - $macro_halo - $row_height}]
spread_pins $edge_ports(west) west [expr {$west_top - $side_pin_span / 2.0}] $side_pin_span
spread_pins $edge_ports(east) east [expr {$east_top - $side_pin_span / 2.0}] $side_pin_span

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# The kit's cells tie their own wells, so the rows take no tap cells.

# ----------------------------------------------------------------------------
# Scan swap and power grid
# ----------------------------------------------------------------------------
# The swap has to come before the grid is built.
source $flow_dir/scan_swap.tcl
source $flow_dir/pdn.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_design_area
write_db  $results_dir/floorplan.odb
write_def $results_dir/floorplan.def
puts [format "floorplan: %d s" [expr {[clock seconds] - $flow_start}]]
