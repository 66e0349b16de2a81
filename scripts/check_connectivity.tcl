# ----------------------------------------------------------------------------
# check_connectivity.tcl  Routed signal nets and supply pins of every cell
# ----------------------------------------------------------------------------
# Run in OpenROAD with RESULTS_DIR set, on the routed database. A signal net
# with two pins or more and no wire, or a cell or macro supply pin on no
# supply net, is a miss, and any miss exits 1. CONNECTIVITY_DAMAGE=1 first
# strips the wire of one net and unhooks one supply pin, which the check
# must fail.
set flow_stage connectivity_check
set flow_input droute
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Damage for the self-test
# ----------------------------------------------------------------------------
if {[info exists ::env(CONNECTIVITY_DAMAGE)] && $::env(CONNECTIVITY_DAMAGE) eq "1"} {
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
            odb::dbWire_destroy [$net getWire]
            puts "damage: wire of [$net getName] removed"
            break
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { continue }
        set cut 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
                $iterm disconnect
                puts "damage: [$inst getName]/[[$iterm getMTerm] getName] unhooked"
                set cut 1
                break
            }
        }
        if {$cut} { break }
    }
}

# ----------------------------------------------------------------------------
# Signal nets
# ----------------------------------------------------------------------------
set misses 0
set checked 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} { continue }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} { continue }
    incr checked
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {$checked == 0} {
    incr misses
    puts "MISS nets: no signal net with two pins found"
} elseif {[llength $unrouted] > 0} {
    incr misses
    puts "MISS nets: [llength $unrouted] of $checked without a wire, first [lrange [lsort $unrouted] 0 4]"
} else {
    puts "PASS nets: every one of $checked signal nets with two pins or more is routed"
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
set supply_pins 0
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { continue }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {$supply_pins == 0} {
    incr misses
    puts "MISS supply: no supply pin found"
} elseif {[llength $loose] > 0} {
    incr misses
    puts "MISS supply: [llength $loose] of $supply_pins supply pins on no supply net, first [lrange [lsort $loose] 0 4]"
} else {
    puts "PASS supply: every one of $supply_pins supply pins is on a supply net"
}

if {$misses > 0} {
    puts "CONNECTIVITY-CHECK FAIL: $misses misses"
    exit 1
}
puts "CONNECTIVITY-CHECK PASS"
exit 0
