# rdo_ranker constraints, scan shift mode

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Every scan flop shifts in this mode
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses both reset synchronizers, so that the pins control the resets directly
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays carry 10% each way
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports in_ready]
set_load 10 [get_ports {out_valid out_last out_pair[*] out_data[*]}]
set_load 6 [get_ports {reg_ack reg_rdata[*]}]
set_load 6 [get_ports scan_out[*]]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# Prediction input
set in_inputs [get_ports {in_valid in_last in_data[*]}]
set_input_delay {*}$core_outside -max 470 $in_inputs
set_input_delay {*}$core_outside -min 0 $in_inputs
set_output_delay {*}$core_outside -max 470 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# Ranking output
set out_outputs [get_ports {out_valid out_last out_pair[*] out_data[*]}]
set_input_delay {*}$core_outside -max 590 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set_output_delay {*}$core_outside -max 590 $out_outputs
set_output_delay {*}$core_outside -min 0 $out_outputs

# Register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 1800 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 1800 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Scan ports, 30% of their clock's period. Chain 16 runs on the register clock.
# The functional ports keep their function-mode budgets.
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 3000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$reg_outside -max 3000 [get_ports scan_in[16]]
set_input_delay {*}$reg_outside -min 0 [get_ports scan_in[16]]
set_output_delay {*}$reg_outside -max 3000 [get_ports scan_out[16]]
set_output_delay {*}$reg_outside -min 0 [get_ports scan_out[16]]

# Reset pins, asynchronous into their two-flop synchronizers. The zero input delay only
# gives each pin an arrival for its bound.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$reg_outside 0 [get_ports rst_reg_n]
# The core reset pin reaches every register in test mode, and is bounded by one shift period
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_core_n]
# The core reset pin is asynchronous, so its paths have no hold check
set_false_path -hold -from [get_ports rst_core_n]
# The register reset pin reaches every register in test mode, and is bounded by one shift period
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_reg_n]
# The register reset pin is asynchronous, so its paths have no hold check
set_false_path -hold -from [get_ports rst_reg_n]

# Register port crossings, each bounded by one core period
set request_launch [get_cells u_regs.u_port.core_req_reg]
set request_capture [get_cells u_regs.u_req_sync.first_stage]
set held_launch [get_cells {u_regs.u_port.held_write_reg u_regs.u_port.held_addr* u_regs.u_port.held_wdata*}]
set ack_launch [get_cells u_regs.u_file.core_ack_reg]
set ack_capture [get_cells u_regs.u_ack_sync.first_stage]
set read_launch [get_cells u_regs.u_file.read_data*]
# The request level enters the core through a two-flop synchronizer, so it gets a bound instead of a clock relation
set_max_delay -ignore_clock_latency 1081 -from $request_launch -to $request_capture
# The request level enters the core through a two-flop synchronizer, so it has no hold check
set_false_path -hold -from $request_launch -to $request_capture
# The access fields are held while the synchronized request is high and are sampled after it
set_max_delay -ignore_clock_latency 1081 -from $held_launch -to [get_clocks clk_core]
# The access fields are held while the core samples them, so they have no hold check
set_false_path -hold -from $held_launch -to [get_clocks clk_core]
# The acknowledge level returns through a two-flop synchronizer, so it gets a bound instead of a clock relation
set_max_delay -ignore_clock_latency 1081 -from $ack_launch -to $ack_capture
# The acknowledge level returns through a two-flop synchronizer, so it has no hold check
set_false_path -hold -from $ack_launch -to $ack_capture
# Read data is held from before the acknowledge rises until the next read completes
set_max_delay -ignore_clock_latency 1081 -from $read_launch -to [get_clocks clk_reg]
# Read data is held while the register side samples it, so it has no hold check
set_false_path -hold -from $read_launch -to [get_clocks clk_reg]
