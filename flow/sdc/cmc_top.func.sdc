# Top level, functional mode

# Core and APB clocks, asynchronous to each other
create_clock -name clk -period 943 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Hold scan enable low in functional operation (shift mode holds it high)
set_case_analysis 0 [get_ports scan_en]

# On-chip variation. The SRAMs inside the partitions have only a typical view, so they get twice
# the cells' derate when the top is timed flat; on the partitions' abstracts they are not seen.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]

# Every input is driven by a BUFx4, clocks included; outputs see the specification's loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [all_outputs]
set_load 8 [get_ports -filter "direction == output" bs_*]

# The banks' fill buffers have four entries, so the top bit of each evict entry is tied low inside
# the bank and its timing view gives that output no arc. Hold it low here, or the writeback
# partition's inputs that it drives are left unconstrained.
set_case_analysis 0 [get_pins {u_bank0/evict_entry[2] u_bank1/evict_entry[2] u_bank2/evict_entry[2] u_bank3/evict_entry[2]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Request and response ports, from and to the adjacent slice
set request_inputs [get_ports -filter "direction == input" req*]
set request_outputs [get_ports -filter "direction == output" {req* rsp*}]
set_input_delay {*}$core -max 380 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 380 $request_outputs
set_output_delay {*}$core -min 0 $request_outputs

# Backing store, one fabric tile away
set store_inputs [get_ports -filter "direction == input" bs_*]
set store_outputs [get_ports -filter "direction == output" bs_*]
set_input_delay {*}$core -max 470 $store_inputs
set_input_delay {*}$core -min 0 $store_inputs
set_output_delay {*}$core -max 470 $store_outputs
set_output_delay {*}$core -min 0 $store_outputs

# APB, against pclk
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan ports carry data when scan_en is low. Chain 15 is the pclk chain, and scan_en
# reaches flops of both clocks.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 380 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 380 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max 380 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 380 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]
set_input_delay {*}$core -max 380 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$apb -max 380 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]

# The flow's repairs hold the core-domain inputs 20 ps ahead of their minimum delay. Sign-off
# measures them against the mean clock arrival of the top's own registers, and flat timing
# against that of every register, the partitions' too, which came 16 to 20 ps earlier in run 049.
if {[info exists ::input_hold_margin_ps]} {
  set_input_delay {*}$core -min [expr {-$::input_hold_margin_ps}] [concat $request_inputs $store_inputs $core_scan_inputs]
}

# Resets are asynchronous at the pins and enter only two-stage synchronizers, preset_n one in each
# domain.
# Bound the wire to the first stage to one period of its clock; hold is meaningless there.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_core_reset_sync.stage1*/D]
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_core_reset_sync.stage1*/D]
set_max_delay 10000 -ignore_clock_latency -from [get_ports preset_n] -to [get_pins u_apb_reset_sync.stage1*/D]
set_false_path -hold -from [get_ports preset_n] -to [get_pins u_apb_reset_sync.stage1*/D]
set_max_delay 943 -ignore_clock_latency -from [get_ports preset_n] -to [get_pins u_config.u_apb_pin_sync.stage1*/D]
set_false_path -hold -from [get_ports preset_n] -to [get_pins u_config.u_apb_pin_sync.stage1*/D]

# The backing-store port's valid register also takes rst_n, to withdraw a waiting request at the
# first edge after the pin falls. The pin is asynchronous there too, so it gets the same
# one-period bound as the synchronizer input.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins bs_req_valid*/D]
set_false_path -hold -from [get_ports rst_n] -to [get_pins bs_req_valid*/D]

# APB to core: the toggle requests and the APB reset level enter two-stage synchronizers, and
# the instance table and clear command are held stable from before the toggle until it is
# acknowledged. A bound of one core period keeps the data ahead of the synchronized toggle and
# the skew between synchronizer inputs under a cycle; hold is meaningless on held data.
set apb_to_core [get_pins {u_config.u_apb_up_sync.stage1*/D u_config.u_table_req_sync.stage1*/D
  u_config.u_clear_req_sync.stage1*/D u_config.u_status_ack_sync.stage1*/D
  u_config.g_table*.enable_q*/D u_config.g_table*.base_q*/D u_config.g_table*.size_q*/D
  u_config.g_table*.inject_q*/D clear_inst*/D clear_base*/D clear_size*/D
  u_config.full_walk_q*/D}]
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to $apb_to_core
set_false_path -hold -from [get_clocks pclk] -to $apb_to_core

# Core to APB: the acknowledge and status toggles and the core reset level enter two-stage
# synchronizers, and the status word is held stable until acknowledged. The same bound of one
# core period applies, for the same reason.
set core_to_apb [get_pins {u_apb.u_core_wait_sync.stage1*/D u_apb.u_table_ack_sync.stage1*/D
  u_apb.u_clear_ack_sync.stage1*/D u_apb.u_status_req_sync.stage1*/D
  u_apb.snap_*/D u_apb.error_q*/D}]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to $core_to_apb
set_false_path -hold -from [get_clocks clk] -to $core_to_apb
