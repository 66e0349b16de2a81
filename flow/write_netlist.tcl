# ----------------------------------------------------------------------------
# write_netlist.tcl  Netlist of the routed layout, logic cells only
# ----------------------------------------------------------------------------
set flow_stage netlist
set flow_input droute
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Fill, decap and antenna cells carry no logic and have no function in the
# libraries, so they are left out. Tie cells stay: they drive constants.
set physical_only {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^sg13g2_(fill_|decap_|antennanp)} [$cell getName]]} {
            lappend physical_only [$cell getName]
        }
    }
}

set netlist $results_dir/final.v
write_verilog -remove_cells $physical_only $netlist

# Count what went, for the log
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical_only} { incr left_out }
}
puts [format "netlist: %d instances, %d physical-only left out, %s" \
    [llength [[ord::get_db_block] getInsts]] $left_out $netlist]
