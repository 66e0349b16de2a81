# ----------------------------------------------------------------------------
# damage_floorplan.tcl  Damaged copy of a layout for the check's self-test
# ----------------------------------------------------------------------------
# Run in OpenROAD: turns window_bank_1 to R180 and moves fill_valid to the
# west edge of CHECK_DEF, and writes the result to DAMAGED_DEF.

set repo [file dirname [file dirname [file normalize [info script]]]]
source $repo/flow/settings.tcl

foreach lef $layout_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# One macro turned over, its outline kept
foreach inst [$block getInsts] {
    if {[regexp {(^|[./])window_bank_1[./]macro$} [$inst getName]]} {
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setLocation $x $y
        $inst setPlacementStatus $status
    }
}

# One north pin moved to the west edge
place_pin -pin_name fill_valid -layer $pin_layer_horizontal -location {0.36 600.0} \
    -pin_size $pin_size_horizontal -force_to_die_boundary

write_def $::env(DAMAGED_DEF)
