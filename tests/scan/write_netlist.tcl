# ----------------------------------------------------------------------------
# write_netlist.tcl  Stitched netlist of a layout database
# ----------------------------------------------------------------------------
# Runs in the router on LAYOUT_DB and writes NETLIST_OUT. Cells without
# logic (fill, decap, antenna) are left out.

read_db $::env(LAYOUT_DB)

set block [ord::get_db_block]
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^sg13g2_(fill|decap|antenna)} $master]} { lappend physical_only $master }
}

write_verilog -remove_cells $physical_only $::env(NETLIST_OUT)
puts "write_netlist: [llength [$block getInsts]] instances, left out: $physical_only"
