# CLOCKS
create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 1.0 [get_clocks reg_clk]
set_clock_uncertainty -hold 1.0 [get_clocks reg_clk]

# MODE
# Scan is off: the reset synchronizers and the flops' functional inputs are in use.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set clock_ports [get_ports {core_clk reg_clk}]
set data_inputs [get_ports -filter "direction == input" {ring* host* app* reg_in* scan* core_rst_n reg_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# RING PORTS
set ring_inputs [get_ports -filter "direction == input" {ring0_* ring1_*}]
set ring_outputs [get_ports -filter "direction == output" {ring0_* ring1_*}]
set_input_delay {*}$core_outside -max 3.0 $ring_inputs
set_input_delay {*}$core_outside -min 0.0 $ring_inputs
set_output_delay {*}$core_outside -max 3.0 $ring_outputs
set_output_delay {*}$core_outside -min 0.0 $ring_outputs

# HOST AND APPLICATION PORTS
set east_inputs [get_ports -filter "direction == input" {host_* app_*}]
set east_outputs [get_ports -filter "direction == output" {host_* app_*}]
set_input_delay {*}$core_outside -max 3.4 $east_inputs
set_input_delay {*}$core_outside -min 0.0 $east_inputs
set_output_delay {*}$core_outside -max 3.4 $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs

# REGISTER RING
set reg_inputs [get_ports {reg_in_data[*] reg_in_valid}]
set reg_outputs [get_ports {reg_out_data[*] reg_out_valid}]
set_input_delay {*}$reg_outside -max 20.0 $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max 20.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# SCAN PORTS
# Chain 7 holds the reg_clk flops, chains 0 to 6 the core_clk flops.
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 10.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 10.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$reg_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[7]}]

# The core chains' ends carry data only in shift mode, whose period is 40 ns,
# so here they get two core cycles for the 10 ns port budget. Hold stays on
# the launch edge.
set_multicycle_path -setup 2 -from [get_ports {scan_in[*]}] -to [get_clocks core_clk]
set_multicycle_path -hold 1 -from [get_ports {scan_in[*]}] -to [get_clocks core_clk]
set_multicycle_path -setup 2 -from [get_clocks core_clk] -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 1 -from [get_clocks core_clk] -to [get_ports {scan_out[*]}]

# RESETS
# Both resets are asynchronous and reach only the first stage of their reset
# synchronizer here: bound each by one period of its clock, with no hold check.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside 0.0 [get_ports reg_rst_n]
set_max_delay 7.5 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 50.0 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# CROSSINGS
# The mailbox and the configuration cross as held data qualified by a
# synchronized toggle: bound every path by one period of the destination
# clock, with no hold check between unrelated clocks.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
