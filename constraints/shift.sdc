# ----------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints of motion_estimator
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Both clocks shift at 50 MHz from the same source, edges aligned.
create_clock -name core_clk -period 20.00 -waveform {0 10.000} [get_ports core_clk]
create_clock -name cfg_clk  -period 20.00 -waveform {0 10.000} [get_ports cfg_clk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is high, so every flop loads the one before it in its chain.
set_case_analysis 1 [get_ports scan_en]
# Scan mode is high, so the resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.010                         [all_outputs]
set_max_fanout   8                             [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg  [at_mean_arrival cfg_clk]

# Scan chains, south edge
# The chain on cfg_clk is timed against core_clk too: in this mode both
# clocks have one waveform and their trees are balanced to each other.
set_input_delay  {*}$core -max 10.00 [get_ports scan_in*]
set_input_delay  {*}$core -min  0.00 [get_ports scan_in*]
set_output_delay {*}$core -max 10.00 [get_ports scan_out*]
set_output_delay {*}$core -min  0.00 [get_ports scan_out*]

# Resets, south edge
# With scan mode high each reset drives its domain's registers directly.
set_input_delay  {*}$core -max  4.20 [get_ports core_rst_n]
set_input_delay  {*}$core -min  0.00 [get_ports core_rst_n]
set_input_delay  {*}$cfg  -max  6.45 [get_ports cfg_rst_n]
set_input_delay  {*}$cfg  -min  0.00 [get_ports cfg_rst_n]

# Functional ports keep their outside delays, since their surroundings do
# not change with the mode.
set_input_delay  {*}$core -max  4.20 [get_ports {fill_valid fill_data*}]
set_input_delay  {*}$core -min  0.00 [get_ports {fill_valid fill_data*}]
set_output_delay {*}$core -max  4.20 [get_ports fill_ready]
set_output_delay {*}$core -min  0.00 [get_ports fill_ready]

set_input_delay  {*}$core -max  2.60 [get_ports {cur_valid cur_data*}]
set_input_delay  {*}$core -min  0.00 [get_ports {cur_valid cur_data*}]
set_output_delay {*}$core -max  2.60 [get_ports cur_ready]
set_output_delay {*}$core -min  0.00 [get_ports cur_ready]

set_input_delay  {*}$core -max  2.90 [get_ports res_ready]
set_input_delay  {*}$core -min  0.00 [get_ports res_ready]
set_output_delay {*}$core -max  2.90 [get_ports {res_valid res_data*}]
set_output_delay {*}$core -min  0.00 [get_ports {res_valid res_data*}]

set axi_inputs  [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb*
                            axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp*
                            axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay  {*}$cfg  -max  6.45 $axi_inputs
set_input_delay  {*}$cfg  -min  0.00 $axi_inputs
set_output_delay {*}$cfg  -max  6.45 $axi_outputs
set_output_delay {*}$cfg  -min  0.00 $axi_outputs
