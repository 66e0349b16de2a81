# ----------------------------------------------------------------------------
# views.tcl  Hand-off views of the routed block
# ----------------------------------------------------------------------------
# VIEW_KIND is either "abstract" (LEF and pin list) or "timing" (Liberty of
# the corner VIEW_CORNER). Each corner's timing view is written in a session
# of its own, with that corner's libraries alone, since with several
# corners loaded a view takes delays from the wrong one.
set flow_stage views
set flow_input droute
source [file join [file dirname [file normalize [info script]]] setup.tcl]

set views_dir $results_dir/views
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Abstract and pin list
# ----------------------------------------------------------------------------
if {$::env(VIEW_KIND) eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set pins [open $views_dir/${design}_pins.csv w]
    puts $pins "port,direction,edge,layer,x_um,y_um"
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
        if {[$bterm getSigType] in {POWER GROUND}} { continue }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set edge [expr {
                    $y <= [$die yMin] + $dbu ? "south" :
                    $y >= [$die yMax] - $dbu ? "north" :
                    $x <= [$die xMin] + $dbu ? "west"  : "east"}]
                puts $pins [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] \
                    [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
                    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
        }
    }
    close $pins
    puts "views: abstract and pin list of $design"
    exit
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------
# setup.tcl has read the slow libraries, which give the cells their pins
# and functions; another corner's libraries are read over them and give
# the delays.
set corner $::env(VIEW_CORNER)
if {$corner ni [dict keys $extraction_scale]} { error "views: no corner $corner" }
foreach {name cells srams} $corners {
    if {$name ne $corner || $name eq "slow"} { continue }
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    foreach sram [list $sram_large $sram_small] {
        read_liberty $kit/sg13g2_sram/lib/${sram}_$srams.lib
    }
}

# The chip drives and loads the ports itself, so the constraints are read
# without the block's own port driver and load
set constraints [open $::env(SDC_FILE)]
set view_sdc $views_dir/${design}_${corner}_view.sdc
set filtered [open $view_sdc w]
foreach line [split [read $constraints] \n] {
    if {![regexp {^\s*(set_driving_cell|set_load)\M} $line]} { puts $filtered $line }
}
close $filtered
close $constraints
read_sdc $view_sdc
set_propagated_clock [all_clocks]
file delete $view_sdc

# Parasitics scaled for the corner, as sign-off reads them
set factor [dict get $extraction_scale $corner]
set spef $results_dir/droute.spef
if {$factor != 1.0} {
    set spef $views_dir/droute_$corner.spef
    exec python3 [file join $flow_dir .. scripts scale_spef.py] $factor $results_dir/droute.spef $spef
}
read_spef $spef
if {$factor != 1.0} { file delete $spef }

write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
puts "views: timing of $design at the $corner corner"
