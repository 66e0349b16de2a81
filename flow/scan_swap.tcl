# ----------------------------------------------------------------------------
# scan_swap.tcl  Swap every flop for its scan twin
# ----------------------------------------------------------------------------
# The router has no scan commands, so the swap is done on the database: each
# flop is rebuilt from its twin under the same name with the same nets. The
# scan inputs stay open until the chains are stitched after placement.

set block [ord::get_db_block]
set db    [ord::get_db]

# Synchronizer first stages take their D pin straight from a reset port.
# They stay plain flops, so that no chain can end on one.
set first_stages {}
foreach port $sync_reset_ports {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "D" && [info exists scan_twin($master)]} {
            lappend first_stages [[$iterm getInst] getName]
        }
    }
}
puts "scan swap: synchronizer first stages kept [lsort $first_stages]"

set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $enable_net
}

# Flops whose reset pin is open get a tie-high of their own net
set reset_tie_net NULL

set flops {}
foreach inst [$block getInsts] {
    if {[info exists scan_twin([[$inst getMaster] getName])]
        && [$inst getName] ni $first_stages} {
        lappend flops $inst
    }
}

foreach inst $flops {
    set name   [$inst getName]
    set twin   [$db findMaster $scan_twin([[$inst getMaster] getName])]
    set wiring {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend wiring [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $wiring {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable_net

    set reset [$scan findITerm RESET_B]
    if {[$reset getNet] eq "NULL"} {
        if {$reset_tie_net eq "NULL"} {
            set reset_tie_net [odb::dbNet_create $block scan_reset_tie]
            set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_reset_tie]
            [$tie findITerm L_HI] connect $reset_tie_net
        }
        $reset connect $reset_tie_net
    }
}

puts "scan swap: [llength $flops] flops swapped"
