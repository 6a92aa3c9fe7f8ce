# CLOCKS
# The tester shifts both domains at 25 MHz through their own clock ports.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.2 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk reg_clk}]

# MODE
# Shift: every flop takes its scan input, the reset synchronizers are bypassed
# and the clock gates are open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# CORE CLOCK PORTS
# Every port but the register ring's and chain 7's ends is timed against
# core_clk. The reset reaches the flops' clear pins directly here.
set reg_inputs [get_ports {reg_in_data[*] reg_in_valid reg_rst_n scan_in[7]}]
set reg_outputs [get_ports {reg_out_data[*] reg_out_valid scan_out[7]}]
set core_inputs [get_ports -filter "direction == input" {ring* host* app* core_rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports -filter "direction == output" {ring* host* app* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# REGISTER RING CLOCK PORTS
set_input_delay {*}$reg_outside -max 10.0 $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max 10.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# CROSSINGS
# Chains never mix clocks. What still crosses is the mailbox, the configuration
# and each reset's copy in the other domain: bound every path by one shift
# period, with no hold check between the two clocks.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
