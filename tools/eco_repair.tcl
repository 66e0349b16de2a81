# ----------------------------------------------------------------------------
# eco_repair.tcl  Router's own repair options of the ECO stage
# ----------------------------------------------------------------------------
# Sourced by flow/eco.tcl. laypnr's repair_timing moves cells and places a
# crowded die again unless told not to; the ECO keeps every start cell
# where it stands. -remap rebuilds cones of logic, which the new running
# sum needs, since synthesis left it a ripple adder under its relaxed clock.
set eco_setup_options [list -remap -skip_cell_moves -skip_placing_again]
set eco_hold_options  [list -hold_missed_only -skip_cell_moves -skip_placing_again]
