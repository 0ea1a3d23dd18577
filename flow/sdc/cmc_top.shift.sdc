# Top level, scan shift mode

# Both clocks at the shift rate, still asynchronous to each other
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Hold scan_en asserted for the whole shift
set_case_analysis 1 [get_ports scan_en]

# On-chip variation, as in functional mode
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [all_outputs]

# Every port gets a quarter of the shift period outside, against the clock of its domain
# The banks' fill buffers have four entries, so the top bit of each evict entry is tied low inside
# the bank and its timing view gives that output no arc. Hold it low here, or the writeback
# partition's inputs that it drives are left unconstrained.
set_case_analysis 0 [get_pins {u_bank0/evict_entry[2] u_bank1/evict_entry[2] u_bank2/evict_entry[2] u_bank3/evict_entry[2]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports -filter "direction == input" {apb_* scan_in[15]}]
set apb_outputs [get_ports -filter "direction == output" {apb_* scan_out[15]}]
set core_inputs [get_ports -filter "direction == input" {req* bs_* rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports -filter "direction == output" {req* rsp* bs_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$apb -max 2500 [concat $apb_inputs [get_ports preset_n]]
set_input_delay {*}$apb -min 0 [concat $apb_inputs [get_ports preset_n]]
set_output_delay {*}$apb -max 2500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# preset_n also enters a synchronizer in the core domain, where it arrives against pclk. Bound it
# to one shift period, as in functional mode to one core period; hold is meaningless there.
set_max_delay 10000 -ignore_clock_latency -from [get_ports preset_n] -to [get_pins u_config.u_apb_pin_sync.stage1*/D]
set_false_path -hold -from [get_ports preset_n] -to [get_pins u_config.u_apb_pin_sync.stage1*/D]

# Clock crossings keep their functional structure in shift: synchronizer first stages and held
# handshake data, bounded to one shift period; hold is meaningless on them.
set apb_to_core [get_pins {u_config.u_apb_up_sync.stage1*/D u_config.u_table_req_sync.stage1*/D
  u_config.u_clear_req_sync.stage1*/D u_config.u_status_ack_sync.stage1*/D
  u_config.g_table*.enable_q*/D u_config.g_table*.base_q*/D u_config.g_table*.size_q*/D
  u_config.g_table*.inject_q*/D clear_inst*/D clear_base*/D clear_size*/D
  u_config.full_walk_q*/D}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to $apb_to_core
set_false_path -hold -from [get_clocks pclk] -to $apb_to_core
set core_to_apb [get_pins {u_apb.u_core_wait_sync.stage1*/D u_apb.u_table_ack_sync.stage1*/D
  u_apb.u_clear_ack_sync.stage1*/D u_apb.u_status_req_sync.stage1*/D
  u_apb.snap_*/D u_apb.error_q*/D}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to $core_to_apb
set_false_path -hold -from [get_clocks clk] -to $core_to_apb
