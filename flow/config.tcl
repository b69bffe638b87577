set design dundalk_kpr

# kit
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_name RM_IHPSG13_1P_512x64_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set lefs [list $tech_lef $cell_dir/lef/sg13g2_stdcell.lef $sram_dir/lef/$macro_name.lef]
# the standard-cell views are the flow platform's, which the sign-off times; the kit's libs.ref views are a later
# revision and slower on the solver paths (runs/r16). The SRAM views are the kit's, whose output capacitance limit
# is in the library's units
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${macro_name}_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${macro_name}_fast_1p32V_m55C.lib]
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
# wire capacitance of each corner against the nominal extraction, the kit flow's RC spread that the sign-off uses
set corner_cap_scale {slow 1.12 fast 0.88}
set site CoreSite
set threads 4

# synthesis
set clock_period_ps 8333
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
# the repairs after synthesis leave out sg13g2_buf_1: as a fanout buffer on the solver's and the gather's long
# operand wires it took 0.4 to 0.5 ns a stage on the worst routed paths (runs/r23), and the late kit update bans it
set repair_dont_use [concat $dont_use sg13g2_buf_1]
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set pass_buffer {sg13g2_buf_2 A X}

# scan replacement
set scan_flops {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en

# floorplan
set macro_area 1501024
set utilization 0.53
set aspect_ratio 1.5
# the core outline fixed at RTL freeze (runs/r10), from the netlist of that run at the starting utilization; a later
# netlist changes the utilization over it, not the outline
set core_width 3012.96
set core_height 2007.18
set core_margin 10.08
set channel_width 100.0
set channel_width_min 80.0
set macro_halo 10.0
set macro_back_gap 4.8
set south_arm_scales {2 1 0}
set west_arm_scales {4 3}
# a routing obstruction of this width runs inside each outer die edge on the top routing layer: in r27 the ECO's
# detailed route left a TopMetal1 jog whose shape reached 0.34 um past the east edge (runs/r27)
set edge_keepout_layer TopMetal1
set edge_keepout 1.0
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_pitch_tracks 4
set notch_pin_offset 20.0
set notch_pin_reach 150.0
set west_pins {clk rst_n tile_* cand_*}
set notch_pins {kp_*}
set south_pins {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* test_mode scan_*}

# power grid
set top_layer TopMetal1
set free_supply_layer Metal5
set rail_width 0.44
set strap_width 5.0
set strap_spacing 5.0
set strap_pitch 60.0
set strap_offset 10.0

# placement
set place_density 0.62
set utilization_max 0.60
set channel_density 60
set tie_separation 5.0
set tie_fanout 8
set tie_share_radius 40.0
set max_routing_layer TopMetal1
set min_routing_layer Metal2
set flow_sdc constraints/flow.sdc

# scan stitching
set scan_chains {clk {0 1 2 3 4 5 6} hclk {7}}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_buffer sg13g2_buf_4
set scan_reset_port rst_n
set sync_first_stage_pattern {stage1}
set scan_two_opt_window 200
set scan_gate_step 100.0

# clock tree
# the library's fanout limit of 8 binds the clock nets too; the levels above the gates keep one load free
set clock_fanout 8
set clock_upper_fanout 7
set clock_gate_cell sg13g2_slgcp_1
set clock_leaf_cell sg13g2_buf_4
set clock_middle_cell sg13g2_buf_8
set clock_driver_cell sg13g2_buf_8
set clock_stand_cell sg13g2_buf_2
set clock_upper_cells {sg13g2_buf_8 sg13g2_buf_16}
set clock_trunk_cell sg13g2_buf_16
set clock_trunk_step 500
# each tree buffer takes the first cell whose load limit (pF) covers its pins and wire, at the platform's clock
# wire capacitance (pF/um)
set clock_size_ladder {sg13g2_buf_2 0.015 sg13g2_buf_4 0.040 sg13g2_buf_8 0.090 sg13g2_buf_16 {}}
set clock_wire_cap 0.000145
set clock_balance_cell sg13g2_buf_4
set clock_balance_stage 0.1
# sg13g2_buf_1 is left out of the repairs on clock nets because the late kit update bans it
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set macro_clock_pin A_CLK
set macro_clock_lead 0.7
set macro_clock_buffer sg13g2_buf_8
set macro_clock_repeater sg13g2_buf_8
set macro_clock_delay_buffer sg13g2_buf_2
set macro_clock_stage 0.15
set macro_clock_tolerance 0.05
set bank_slice_pattern {g_bank\[%d\].u_bank.*}
set hold_margin 0.05
set setup_margin 0.15
set repair_utilization 70
# electrical repair keeps this share of each slew and capacitance limit free, for the detailed route's detours and
# for the typical corner, whose SRAM input slew limit is 80% of the slow corner's
set repair_slew_margin 20
set repair_cap_margin 20
# after routing, a macro pin within this share of its slew or capacitance limit gets a buffer beside it
# (flow/macro_pins.tcl), since the sign-off's extraction reads SRAM outputs up to 0.4% above the flow's (runs/r28)
set macro_pin_margin 0.1
# clock sink slew at the slow corner above which a clock net gets a buffer near its far sinks; the typical corner's
# limit is 150 ps, and slow-corner clock slews run about 1.4 times the typical ones
set clock_sink_slew_max 0.18
# the standard-cell library's default_max_fanout, which a buffer beside slow clock sinks keeps to
set cell_fanout_limit 8

# routing
set track_pitch_x 0.48
set track_pitch_y 0.42
set route_congestion_iterations 2
set route_layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.0 Metal5 0.0 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 30
set route_threads 8

# finishing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set cell_gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set sram_gds $sram_dir/gds/$macro_name.gds
set klayout_tech $platform_dir/sg13g2.lyt
set klayout_map $platform_dir/sg13g2.map
