# ----------------------------------------------------------------------------
# func.sdc  Functional mode constraints of motion_estimator
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Both clocks come from one source with rising edges aligned, so every path
# between them is timed as an ordinary single-cycle path.
create_clock -name core_clk -period  6.45 -waveform {0  3.225} [get_ports core_clk]
create_clock -name cfg_clk  -period 12.90 -waveform {0  6.450} [get_ports cfg_clk]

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
# Scan enable is low in functional operation, so every flop loads its data.
set_case_analysis 0 [get_ports scan_en]
# Scan mode is low, so the resets come through their synchronizers.
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.010                         [all_outputs]
set_max_fanout   8                             [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Outside delays count from the mean clock arrival at the registers. Before
# the clock tree is built this is the clock itself.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg  [at_mean_arrival cfg_clk]

# Window fill, north edge
set_input_delay  {*}$core -max 4.20 [get_ports {fill_valid fill_data*}]
set_input_delay  {*}$core -min 0.00 [get_ports {fill_valid fill_data*}]
set_output_delay {*}$core -max 4.20 [get_ports fill_ready]
set_output_delay {*}$core -min 0.00 [get_ports fill_ready]

# Current macroblock, west edge
set_input_delay  {*}$core -max 2.60 [get_ports {cur_valid cur_data*}]
set_input_delay  {*}$core -min 0.00 [get_ports {cur_valid cur_data*}]
set_output_delay {*}$core -max 2.60 [get_ports cur_ready]
set_output_delay {*}$core -min 0.00 [get_ports cur_ready]

# Result, east edge
set_input_delay  {*}$core -max 2.90 [get_ports res_ready]
set_input_delay  {*}$core -min 0.00 [get_ports res_ready]
set_output_delay {*}$core -max 2.90 [get_ports {res_valid res_data*}]
set_output_delay {*}$core -min 0.00 [get_ports {res_valid res_data*}]

# Register access, south edge
set axi_inputs  [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb*
                            axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp*
                            axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay  {*}$cfg  -max 6.45 $axi_inputs
set_input_delay  {*}$cfg  -min 0.00 $axi_inputs
set_output_delay {*}$cfg  -max 6.45 $axi_outputs
set_output_delay {*}$cfg  -min 0.00 $axi_outputs

# Resets, south edge
# Each reset feeds only the first stage of its own synchronizer, next to the
# south pins, so it is given the widest outside share of its clock. The
# outside reset logic may then sit anywhere on the chip.
set_input_delay  {*}$core -max 4.20 [get_ports core_rst_n]
set_input_delay  {*}$core -min 0.00 [get_ports core_rst_n]
set_input_delay  {*}$cfg  -max 6.45 [get_ports cfg_rst_n]
set_input_delay  {*}$cfg  -min 0.00 [get_ports cfg_rst_n]

# Scan ports, south edge
# The chains are not used in this mode, but the last register of each chain
# still drives its output pin. Half a core period keeps them constrained
# without asking anything of the layout.
set_input_delay  {*}$core -max 3.20 [get_ports scan_in*]
set_input_delay  {*}$core -min 0.00 [get_ports scan_in*]
set_output_delay {*}$core -max 3.20 [get_ports scan_out*]
set_output_delay {*}$core -min 0.00 [get_ports scan_out*]
