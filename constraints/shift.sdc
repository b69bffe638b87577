source /opt/signoff/sdc.tcl

# clocks
# both clocks shift at 25 MHz and never share a chain
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
# test_mode bypasses the core reset synchronizer and scan_en selects the scan path of every flop
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.015 [all_outputs]

# core clock ports
set core_outside [at_mean_arrival clk]
set core_inputs [get_ports {rst_n tile_valid tile_last tile_data[*] cand_valid cand_data[*] kp_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {tile_ready cand_ready kp_valid kp_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# ahb clock ports
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[7]}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[7]}]
set_input_delay {*}$ahb_outside -max 10.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 10.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# clock domain crossings
# clk and hclk are unrelated in shift too; their chains never meet, and the functional crossings carry no scan data
# rst_n, timed against clk, also resets the AHB side's crossing flops in test mode, and the tester holds it during shift
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
