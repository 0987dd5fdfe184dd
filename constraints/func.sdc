set clk_period 6.734
set reg_clk_period 40.0

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan shift and test mode off, since functional operation keeps both pins low.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, which keeps the clock gates and the reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

# source buses
set sources [get_ports {src_data[*] src_valid[*] src_line_start[*] src_frame_start[*]}]
set_input_delay {*}$clk_outside -max 2.9 $sources
set_input_delay {*}$clk_outside -min 0.0 $sources

# composite output
set composite [get_ports {out_video[*] out_key[*] out_valid out_line_start out_frame_start}]
set_output_delay {*}$clk_outside -max 3.2 $composite
set_output_delay {*}$clk_outside -min 0.0 $composite

# register port
set port_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_clk_outside -max 16.0 $port_inputs
set_input_delay {*}$reg_clk_outside -min 0.0 $port_inputs
set port_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_clk_outside -max 16.0 $port_outputs
set_output_delay {*}$reg_clk_outside -min 0.0 $port_outputs

# test and reset pins on clk, at 40% of the period
set core_inputs [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] test_mbist_enable}]
set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $core_inputs
set_input_delay {*}$clk_outside -min 0.0 $core_inputs
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] test_mbist_done test_mbist_fail}]
set_output_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $core_outputs
set_output_delay {*}$clk_outside -min 0.0 $core_outputs

# scan chain 7 on reg_clk
set_input_delay {*}$reg_clk_outside -max [expr {0.4 * $reg_clk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$reg_clk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_clk_outside -max [expr {0.4 * $reg_clk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$reg_clk_outside -min 0.0 [get_ports {scan_out[7]}]

# Bound the register port's crossings to one core period and drop their hold checks. The request and the
# acknowledge pass two-flop synchronizers, and the address, data and read data they qualify are held stable.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# hold does not apply across the asynchronous register port clock
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Bound the acknowledge and the read data into reg_clk to one core period, as above.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# hold does not apply across the asynchronous core clock
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Bound the asynchronous resets and the BIST enable to one period of their own clock and drop their hold and
# removal checks. Each enters through a two-stage synchronizer, and test mode takes the resets straight from the pins.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n test_mbist_enable}]
# hold and removal do not apply to the asynchronous core inputs
set_false_path -hold -from [get_ports {rst_n test_mbist_enable}]
# Bound the register port reset to one reg_clk period, as above.
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
# hold and removal do not apply to the asynchronous register port reset
set_false_path -hold -from [get_ports reg_rst_n]
