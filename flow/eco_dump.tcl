# ----------------------------------------------------------------------------
# eco_dump.tcl  Flat connectivity of a synthesized netlist for the ECO
# ----------------------------------------------------------------------------
# Reads ECO_NETLIST, links it flat and writes every instance, pin and port
# with its net to ECO_DUMP, for scripts/eco_patch.py.
source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $flow_threads

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach lef $layout_lefs { read_lef $lef }
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram [list $sram_large $sram_small] {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

read_verilog $::env(ECO_NETLIST)
link_design motion_estimator

set block [ord::get_db_block]
set dump  [open $::env(ECO_DUMP) w]

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $dump [list port [$bterm getName] [$bterm getIoType] \
        [expr {$net eq "NULL" ? "" : [$net getName]}]]
}

set instances 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $dump [list inst [$inst getName] [$master getName] [expr {[$master isBlock] ? "macro" : "cell"}]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        puts $dump [list pin [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]]
    }
    incr instances
}
close $dump
puts "eco dump: $instances instances from $::env(ECO_NETLIST)"
