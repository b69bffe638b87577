source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name hclk -period 16.666 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
# test_mode and scan_en are static 0 in functional operation; the flow leaves scan_en free so that shift paths get repaired
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::kpr_scan_free]} {
    # scan_en is held at 0 by the SoC in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.015 [all_outputs]

# tile port
set core_outside [at_mean_arrival clk]
set tile_inputs [get_ports {tile_valid tile_last tile_data[*]}]
set_input_delay {*}$core_outside -max 3.3 $tile_inputs
set_input_delay {*}$core_outside -min 0.0 $tile_inputs
set_output_delay {*}$core_outside -max 3.3 [get_ports tile_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports tile_ready]

# candidate port
set cand_inputs [get_ports {cand_valid cand_data[*]}]
set_input_delay {*}$core_outside -max 3.75 $cand_inputs
set_input_delay {*}$core_outside -min 0.0 $cand_inputs
set_output_delay {*}$core_outside -max 3.75 [get_ports cand_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports cand_ready]

# keypoint port
set_input_delay {*}$core_outside -max 4.2 [get_ports kp_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports kp_ready]
set kp_outputs [get_ports {kp_valid kp_data[*]}]
set_output_delay {*}$core_outside -max 4.2 $kp_outputs
set_output_delay {*}$core_outside -min 0.0 $kp_outputs

# ahb-lite port
# hresetn is released synchronously to hclk by the SoC, so it is timed like the other AHB inputs
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$ahb_outside -max 7.5 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$ahb_outside -max 7.5 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# scan ports
# chains 0 to 6 shift on clk and chain 7 on hclk; a quarter of each clock's period lies outside the block
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 2.084 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 2.084 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$ahb_outside -max 4.167 [get_ports {scan_in[7]}]
set_input_delay {*}$ahb_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ahb_outside -max 4.167 [get_ports {scan_out[7]}]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports {scan_out[7]}]

# core reset
# rst_n is asynchronous and enters a two-flop synchronizer, so only its delay to the first stage is bounded
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# clk and hclk are asynchronous; every crossing ends in a synchronizer or a held, qualified register, so its delay is
# bounded to the faster period instead of being timed against an edge
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
