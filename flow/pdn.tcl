source flow/config.tcl
set build $::env(BUILD_DIR)
set_thread_count $threads
read_db $build/3_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# the TopMetal1 straps are the block's supply pins, since TopMetal2 belongs to the chip grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macro supply
# upright macros turn their Metal4 stripes east-west, so the straps drop onto them with stacked vias and Metal5
# stays free for signals over the macros
define_pdn_grid -name sram -macro -cells $macro_name -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

# a strap that only grazes the end of a macro supply stripe gets no via, and the warning for each is noise
suppress_message PDN 110

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build/4_pdn.odb
