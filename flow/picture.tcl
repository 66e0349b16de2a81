# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of a stage from its DEF
# ----------------------------------------------------------------------------
# Run in OpenROAD with QT_QPA_PLATFORM=offscreen; PICTURE_DEF names the
# DEF, PICTURE_PNG the image and PICTURE_WIDTH its width in pixels.

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram [list $sram_large $sram_small] {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros alone: wires and supply stripes would hide the placement
# at this scale.
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
