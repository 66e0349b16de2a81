# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of motion_estimator with gatesyn
# ----------------------------------------------------------------------------
# Run as: gatesyn tools/synth.tcl; every input comes from the environment that
# tools/tools.mk exports.

set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The standard cells come first, since the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# Without the technology LEF the wire estimate falls back on the Liberty's
# wire-load model, which doubles the area of a block this size.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef       $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef       $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef       $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Scan flops are swapped in by the layout flow, so none are mapped here. The
# rest follow the kit's flow. The clock gate cell is barred from inference
# only; the instances in the clock_gate wrapper stay.
set_dont_use {
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their polarity and their names, and none is merged or
# dropped for being constant, so that sign-off can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Every module keeps its place in the hierarchy for the per-unit report;
# logic is still optimised across the borders.
set_keep_hierarchy -all -across

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
set read_options [list -top $top]
foreach folder $::env(SYNTH_INCLUDE) { lappend read_options -include $folder }
foreach value  $::env(SYNTH_PARAMS)  { lappend read_options -parameter $value }
read_rtl {*}$read_options {*}$::env(SYNTH_FILES)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# The scan bypass of each reset synchronizer must stay apart from the logic
# it feeds. Merged into that logic, it lets the raw reset ports reach every
# register in timing, since case analysis on scan_mode can no longer cut it.
set synchronizers [get_cells * -filter "ref_name == reset_sync"]
set reset_outputs [get_pins -of_objects $synchronizers -filter "direction == output"]
set reset_nets    [get_nets -of_objects $reset_outputs]
if {[llength $reset_outputs] != 2} {
    error "expected the outputs of two reset synchronizers, found [llength $reset_outputs]"
}
puts "reset outputs kept: [lmap pin $reset_outputs {get_full_name $pin}]"
set_dont_touch $reset_nets

# Synthesis does not carry case analysis through logic, so it would still
# time the raw reset ports through the bypass, which scan_mode = 0 closes in
# this mode. This exception is for synthesis alone and is not in the SDC.
set_false_path -from [get_ports {core_rst_n cfg_rst_n}] -through $reset_outputs

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# One draw, from the seed that the make include passes
synthesize -seed $::env(SYNTH_SEED) -stages $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out/$top.v
write_register_record $out/registers.tsv

report_results                   > $out/results.rpt
report_cell_usage                > $out/area_by_module.rpt
report_cell_usage -flat          > $out/area.rpt
report_estimate                  > $out/estimate.rpt
report_checks -path_count 40     > $out/timing.rpt
report_checks -path_count 400 -format end > $out/endpoints.rpt

# Worst path into the registers of each unit
set units {}
foreach cell [get_cells */*] {
    set name [get_full_name $cell]
    dict set units [string range $name 0 [string first / $name]-1] 1
}
set path_report $out/timing_by_unit.rpt
file delete $path_report
foreach unit [lsort [dict keys $units]] {
    set ends [get_pins -quiet $unit/*/D]
    if {[llength $ends]} { report_checks -to $ends >> $path_report }
}
report_check_types -violators    > $out/checks.rpt
report_self_check                > $out/self_check.rpt
