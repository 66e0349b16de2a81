# ----------------------------------------------------------------------------
# pdn.tcl  Power grid of motion_estimator
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
# The SRAM array supply joins the periphery supply.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Metal1 rails under the rows, TopMetal1 stripes over the whole core as
# the block's supply pins. Nothing is drawn on TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top_layer -starts_with POWER
add_pdn_stripe  -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer $supply_top_layer -width $top_stripe_width \
    -pitch $top_stripe_pitch -offset $top_stripe_offset
add_pdn_connect -grid core -layers [list Metal1 $supply_top_layer]

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# Metal5 stripes across each macro's upright Metal4 supply pins, tied up to
# the TopMetal1 stripes that pass over it.
define_pdn_grid -name sram -macro -cells "^(${sram_large}|${sram_small})\$" \
    -voltage_domains CORE -starts_with POWER -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width $sram_stripe_width \
    -pitch $sram_stripe_pitch -offset [expr {$sram_stripe_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $supply_top_layer]

pdngen
