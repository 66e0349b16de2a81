# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of a stage from its DEF
# ----------------------------------------------------------------------------
# Run in OpenROAD with QT_QPA_PLATFORM=offscreen; PICTURE_DEF names the
# DEF, PICTURE_PNG the image and PICTURE_WIDTH its width in pixels.

source [file join [file dirname [file normalize [info script]]] settings.tcl]

foreach lef $layout_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Cells and macros alone: wires and supply stripes would hide the placement
# at this scale.
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
