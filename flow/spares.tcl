# ----------------------------------------------------------------------------
# spares.tcl  Spare cells for metal-only ECOs
# ----------------------------------------------------------------------------
# Sourced by the placement and clock tree stages after setup.tcl. A group of
# spares stands at each point of a grid over the standard-cell area. Every
# spare input has a tie cell of its own, one per spare cell and polarity,
# because a tie shared by a group would drive 21 inputs against the kit's
# fanout limit of 8. Every spare and tie name starts with spare_.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set spare_pitch        140.0
set spare_flop         sg13g2_sdfrbpq_1
set spare_tie_low      {sg13g2_tielo L_LO}
set spare_tie_high     {sg13g2_tiehi L_HI}
set spare_cfg_flops    6
set spare_cfg_unit     u_control_registers

#   name     master             inputs tied low
set spare_gates {
    nand2_0  sg13g2_nand2_1     {A B}
    nand2_1  sg13g2_nand2_1     {A B}
    nor2_0   sg13g2_nor2_1      {A B}
    nor2_1   sg13g2_nor2_1      {A B}
    inv_0    sg13g2_inv_1       {A}
    inv_1    sg13g2_inv_1       {A}
    a21oi_0  sg13g2_a21oi_1     {A1 A2 B1}
    mux2_0   sg13g2_mux2_1      {A0 A1 S}
    xor2_0   sg13g2_xor2_1      {A B}
    buf_0    sg13g2_buf_4       {A}
    diode_0  sg13g2_antennanp   {}
}

# Rows of a group from its lower left: the flops first, the gates above
set spare_flop_rows  {{flop_0} {flop_1}}
set spare_gate_rows  {{nand2_0 nand2_1 nor2_0 nor2_1 inv_0 inv_1} {a21oi_0 mux2_0 xor2_0 buf_0 diode_0}}

# ----------------------------------------------------------------------------
# Free standard-cell area
# ----------------------------------------------------------------------------
# Keep-outs in database units: each SRAM with its halo, the placement
# blockages of the channel mouths and the integral-lane regions
proc spare_keepouts {} {
    global macro_halo
    set block [ord::get_db_block]
    set halo  [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach region [$block getRegions] {
        if {![string match integral_lane_* [$region getName]]} { continue }
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc spare_overlaps {box boxes} {
    lassign $box x1 y1 x2 y2
    foreach other $boxes {
        lassign $other ox1 oy1 ox2 oy2
        if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} { return 1 }
    }
    return 0
}

# Lower left of the free spot nearest to (x, y) that holds a box of the
# given width over the given number of whole rows, searched ring by ring
proc spare_free_spot {x y width rows keepouts} {
    global site_width row_height
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set site  [expr {round($site_width * $dbu)}]
    set pitch [expr {round($row_height * $dbu)}]
    if {![info exists ::spare_row_spans]} {
        foreach row [$block getRows] {
            set box [$row getBBox]
            lappend ::spare_row_spans([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
        }
        set ::spare_row_base [tcl::mathfunc::min {*}[array names ::spare_row_spans]]
    }
    set base  $::spare_row_base
    set row0  [expr {round(($y - $base) / double($pitch))}]
    set col0  [expr {round($x / double($site))}]
    set step  10
    for {set ring 0} {$ring <= 40} {incr ring} {
        set best {}
        for {set dy [expr {-$ring}]} {$dy <= $ring} {incr dy} {
            if {abs($dy) == $ring} {
                set offsets {}
                for {set dx [expr {-$ring}]} {$dx <= $ring} {incr dx} { lappend offsets $dx }
            } else {
                set offsets [list [expr {-$ring}] $ring]
            }
            foreach dx $offsets {
                set left [expr {($col0 + $dx * $step) * $site}]
                set low  [expr {$base + ($row0 + $dy) * $pitch}]
                set ok 1
                for {set row 0} {$row < $rows && $ok} {incr row} {
                    set key [expr {$low + $row * $pitch}]
                    set ok 0
                    if {![info exists ::spare_row_spans($key)]} { break }
                    foreach span $::spare_row_spans($key) {
                        if {[lindex $span 0] <= $left && $left + $width <= [lindex $span 1]} { set ok 1 }
                    }
                }
                if {!$ok} { continue }
                if {[spare_overlaps [list $left $low [expr {$left + $width}] [expr {$low + $rows * $pitch}]] $keepouts]} {
                    continue
                }
                set distance [expr {hypot($left + $width / 2 - $x, $low + $rows * $pitch / 2 - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $left $low] }
            }
        }
        if {$best ne ""} { return [lrange $best 1 2] }
    }
    error "spares: no free spot near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
}

proc spare_row_orient {y} {
    return [lindex [lindex $::spare_row_spans($y) 0] 2]
}

# ----------------------------------------------------------------------------
# Group grid
# ----------------------------------------------------------------------------
# Points of a grid centred on the core. A point inside a keep-out is
# skipped, and the others take the nearest spot that holds a whole group.
proc spare_group_spots {} {
    global spare_pitch
    if {[info exists ::spare_spots]} { return $::spare_spots }
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set pitch [expr {round($spare_pitch * $dbu)}]
    set keepouts [spare_keepouts]
    set width  [spare_rows_width [concat $::spare_flop_rows $::spare_gate_rows]]
    set height [expr {[llength $::spare_flop_rows] + [llength $::spare_gate_rows]}]

    set columns [expr {int(([$core dx]) / $pitch)}]
    set lines   [expr {int(([$core dy]) / $pitch)}]
    set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
    set y0 [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]
    set spots {}
    set group 0
    set skipped 0
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + $column * $pitch}]
            set y [expr {$y0 + $line * $pitch}]
            if {[spare_overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $keepouts]} {
                incr skipped
                continue
            }
            set spot [spare_free_spot $x $y $width $height $keepouts]
            lappend spots [format g%03d $group] {*}$spot
            incr group
        }
    }
    puts "spares: $group groups on a $columns x $lines grid of $spare_pitch um, $skipped points in keep-outs"
    set ::spare_spots $spots
    return $spots
}

# Width of the widest row of a layout, each cell with its ties
proc spare_rows_width {rows} {
    set widest 0
    foreach row $rows {
        set width 0
        foreach name $row { incr width [spare_slot_width $name] }
        set widest [expr {max($widest, $width)}]
    }
    return $widest
}

proc spare_slot_width {name} {
    global spare_gates spare_flop spare_tie_low spare_tie_high
    set db  [ord::get_db]
    set tie [[$db findMaster [lindex $spare_tie_low 0]] getWidth]
    if {[string match flop_* $name]} {
        return [expr {[[$db findMaster $spare_flop] getWidth] + 2 * $tie}]
    }
    lassign [dict get [spare_gate_table] $name] master low
    return [expr {[[$db findMaster $master] getWidth] + ([llength $low] > 0 ? $tie : 0)}]
}

proc spare_gate_table {} {
    set table {}
    foreach {name master low} $::spare_gates { dict set table $name [list $master $low] }
    return $table
}

# ----------------------------------------------------------------------------
# Cells and ties
# ----------------------------------------------------------------------------
# A tie of the given kind beside a spare, on a net of its own to the pins.
# The net takes another name than the tie, because a netlist reader that
# keeps cells and nets in one name space refuses the pair.
proc spare_tie {inst pins kind} {
    set block [ord::get_db_block]
    lassign [expr {$kind eq "lo" ? $::spare_tie_low : $::spare_tie_high}] master output
    set name "[$inst getName]_tie_$kind"
    set tie  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net  [odb::dbNet_create $block "[$inst getName]_[expr {$kind eq "lo" ? "low" : "high"}]"]
    [$tie findITerm $output] connect $net
    foreach pin $pins { [$inst findITerm $pin] connect $net }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    return $tie
}

# Places the cells of one row from its left end, each followed by its ties
proc spare_place_row {cells x y} {
    set orient [spare_row_orient $y]
    foreach cell $cells {
        $cell setOrient $orient
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr x [[$cell getMaster] getWidth]
    }
}

proc spare_flop {name clock_net enable_net} {
    set block [ord::get_db_block]
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $::spare_flop] $name]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SCE] connect $enable_net
    set low  [spare_tie $flop D lo]
    set high [spare_tie $flop RESET_B hi]
    return [list $flop $low $high]
}

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------
# Created before the chains are stitched, so that each joins the chain of
# its clock. They stay free until the tree is built and legalized, because
# the tree builder stops at a dont_touch flop. The cells are returned, to
# be held through the timing-driven pass.
proc spare_flops_create {} {
    global spare_flop_rows spare_cfg_flops spare_cfg_unit scan_enable_port row_height
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set pitch  [expr {round($row_height * $dbu)}]
    set enable [[$block findBTerm $scan_enable_port] getNet]
    set core   [[$block findBTerm core_clk] getNet]
    set cfg    [[$block findBTerm cfg_clk] getNet]
    set created {}

    foreach {group x y} [spare_group_spots] {
        set row_y $y
        foreach row $spare_flop_rows {
            set cells {}
            foreach name $row {
                lappend cells {*}[spare_flop spare_${group}_$name $core $enable]
            }
            spare_place_row $cells $x $row_y
            lappend created {*}$cells
            incr row_y $pitch
        }
    }

    # cfg_clk spares beside the register interface's own cfg_clk flops
    set xs {}
    set ys {}
    foreach iterm [$cfg getITerms] {
        set inst [$iterm getInst]
        if {[string match $spare_cfg_unit/* [$inst getName]]} {
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] == 0} { error "spares: no $spare_cfg_unit cell on cfg_clk" }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set across [expr {($spare_cfg_flops + 1) / 2}]
    set width  [expr {$across * [spare_slot_width flop_0]}]
    lassign [spare_free_spot $x $y $width 2 [spare_keepouts]] left low
    for {set row 0} {$row < 2} {incr row} {
        set cells {}
        for {set column 0} {$column < $across} {incr column} {
            set index [expr {$row * $across + $column}]
            if {$index >= $spare_cfg_flops} { break }
            lappend cells {*}[spare_flop spare_cfg_flop_$index $cfg $enable]
        }
        spare_place_row $cells $left [expr {$low + $row * $pitch}]
        lappend created {*}$cells
    }

    foreach cell $created { $cell setPlacementStatus FIRM }
    puts [format "spares: %d flops on core_clk, %d on cfg_clk near (%.1f, %.1f)" \
        [expr {[llength [spare_group_spots]] / 3 * [llength [join $spare_flop_rows]]}] \
        $spare_cfg_flops [expr {$left / double($dbu)}] [expr {$low / double($dbu)}]]
    return $created
}

# ----------------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------------
# Created on the timing-driven placement, above each group's flops, with
# their ties. They are dont_touch at once, so that no repair sizes, buffers
# or removes them, and detailed placement legalizes them.
proc spare_gates_create {} {
    global spare_flop_rows spare_gate_rows row_height
    set block [ord::get_db_block]
    set pitch [expr {round($row_height * [$block getDbUnitsPerMicron])}]
    set table [spare_gate_table]
    set count 0
    foreach {group x y} [spare_group_spots] {
        set row_y [expr {$y + [llength $spare_flop_rows] * $pitch}]
        foreach row $spare_gate_rows {
            set cells {}
            foreach name $row {
                lassign [dict get $table $name] master low
                set gate [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${group}_$name]
                lappend cells $gate
                if {[llength $low] > 0} { lappend cells [spare_tie $gate $low lo] }
                $gate setDoNotTouch 1
                incr count
            }
            spare_place_row $cells $x $row_y
            incr row_y $pitch
        }
    }
    puts "spares: $count gates in [expr {[llength [spare_group_spots]] / 3}] groups"
}

# The gates and every tie are fixed once legal
proc spare_gates_fix {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && ![regexp {flop_\d+$} [$inst getName]]} {
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
            incr count
        }
    }
    puts "spares: $count gates and ties fixed"
}

# ----------------------------------------------------------------------------
# Fixing the flops
# ----------------------------------------------------------------------------
proc spare_flop_cells {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_.*flop_\d+$} [$inst getName]]} { lappend flops $inst }
    }
    return $flops
}

# Once the tree hangs them on its leaves and they are legal, the flops are
# fixed and kept from repair and area recovery. Free flops cannot be
# dont_touch, since the scan enable's buffer tree must reach them, and the
# placement's repair can upsize one on a long chain wire. Such a flop is
# set back to the spare kind, which is narrower and so stays legal,
# and a later repair buffers its wire instead.
proc spare_flops_fix {} {
    set flop_master [[ord::get_db] findMaster $::spare_flop]
    set flops [spare_flop_cells]
    foreach flop $flops {
        if {[$flop getMaster] ne $flop_master} {
            puts "spares: [$flop getName] set back from [[$flop getMaster] getName] to $::spare_flop"
            $flop setDoNotTouch 0
            $flop swapMaster $flop_master
        }
        $flop setPlacementStatus FIRM
        $flop setDoNotTouch 1
    }
    puts "spares: [llength $flops] flops fixed"
}
