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
# single cuts keep the Metal5 pads of these stacks small, since horizontal signals over the macros have only Metal5
define_pdn_grid -name sram -macro -cells $macro_name -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1} -max_rows 1 -max_columns 1

# a strap that only grazes the end of a macro supply stripe gets no via, and the warning for each is noise
suppress_message PDN 110

pdngen

# shapes on the manufacturing grid
# a single cut centred in a strap's overlap with the end of a macro stripe can fall between grid points, so those
# vias move to the grid point below and their Metal5 patches grow to the grid points around them
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set snapped 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set type [$box getWireShapeType]
            if {[$box isVia]} {
                lassign [$box getViaXY] x y
                if {$x % $grid == 0 && $y % $grid == 0} continue
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                odb::dbSBox_create $swire $via [expr {$x / $grid * $grid}] [expr {$y / $grid * $grid}] $type
            } else {
                set x0 [$box xMin]
                set y0 [$box yMin]
                set x1 [$box xMax]
                set y1 [$box yMax]
                if {$x0 % $grid == 0 && $y0 % $grid == 0 && $x1 % $grid == 0 && $y1 % $grid == 0} continue
                odb::dbSBox_create $swire [$box getTechLayer] [expr {$x0 / $grid * $grid}] [expr {$y0 / $grid * $grid}] \
                    [expr {($x1 + $grid - 1) / $grid * $grid}] [expr {($y1 + $grid - 1) / $grid * $grid}] $type
            }
            odb::dbSBox_destroy $box
            incr snapped
        }
    }
}
puts "power shapes moved onto the grid: $snapped"

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build/4_pdn.odb
