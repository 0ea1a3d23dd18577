# Writeback partition, functional mode

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan enable low in functional operation (shift mode holds it high)
set_case_analysis 0 [get_ports scan_en]

# On-chip variation; the park buffer has only a typical view, so it gets twice the cells' derate
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile*]

# Port drive and load: a top-level BUFx4 drives every input, the clock too, and each output sees
# one top register
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [all_outputs]

# Port budgets, from the floorplan. The far banks' buses run about 250 um from this partition.
# A top register (SDFHx1, about 100 ps clock to output at SS with the 5% derate) drives that
# wire on M4 and M6, repeated by BUFx4 every 62 um: four stages of about 50 ps, 200 ps in all.
# Bus and configuration ports therefore get 300 ps outside. The backing-store registers sit in
# the strip right under the south edge, about 20 um away: one BUFx4 stage after the register,
# 150 ps. The minimum is the nearest context, taken as no delay.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set bus_budget 300
set store_budget 150

# Evict bus in, fill bus out
set bus_inputs [get_ports -filter "direction == input" {fill_* evict_*}]
set bus_outputs [get_ports -filter "direction == output" {fill_* evict_*}]
set_input_delay {*}$outside -max $bus_budget $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max $bus_budget $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# Clear control and error status, from the configuration logic in the west corner region
set config_inputs [get_ports -filter "direction == input" cfg_*]
set config_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$outside -max $bus_budget $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max $bus_budget $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# Backing-store requests out and responses in, through the strip under the partition
set store_inputs [get_ports -filter "direction == input" {req_* rsp_*}]
set store_outputs [get_ports -filter "direction == output" {req_* rsp_*}]
set_input_delay {*}$outside -max $store_budget $store_inputs
set_input_delay {*}$outside -min 0 $store_inputs
set_output_delay {*}$outside -max $store_budget $store_outputs
set_output_delay {*}$outside -min 0 $store_outputs

# The top synchronizes the core reset, so it is a data input here
set_input_delay {*}$outside -max $bus_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports carry data when scan_en is low
set_input_delay {*}$outside -max $bus_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $bus_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
