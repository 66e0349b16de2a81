# ----------------------------------------------------------------------------
# after_tree.tcl  Reads the functional constraints again after the tree
# ----------------------------------------------------------------------------
# Source this between clock tree synthesis and timing repair. With the tree
# built, the port budgets count from the register nearest the mean clock
# arrival instead of from the ideal clock.
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] func.sdc]
