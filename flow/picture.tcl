# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of a stage from its DEF
# ----------------------------------------------------------------------------
# Run in OpenROAD with QT_QPA_PLATFORM=offscreen; PICTURE_DEF names the
# DEF, PICTURE_PNG the image and PICTURE_WIDTH its width in pixels.

source [file join [file dirname [file normalize [info script]]] settings.tcl]

foreach lef $layout_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Cells and macros alone by default: wires and supply stripes would hide the
# placement at this scale. With PICTURE_WIRES set to 1 the signal wires of
# Metal2 to Metal5 are drawn too, and the supply stripes still left out.
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    set shown [expr {$wires && $layer in {Metal2 Metal3 Metal4 Metal5}}]
    lappend options -display_option [list Layers/$layer $shown]
}
lappend options -display_option {Nets/Power false}
lappend options -display_option {Nets/Ground false}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
