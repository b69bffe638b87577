source flow/config.tcl
source flow/corners.tcl
set build $::env(BUILD_DIR)
set_thread_count $threads
read_db $build/4_pdn.odb
kpr_corners
read_sdc $flow_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $repair_dont_use

# ties
repair_tie_fanout -separation $tie_separation -max_fanout $tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation $tie_separation -max_fanout $tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]

# channel density
# each channel holds its pair's bank slices, so its density is capped to leave room for hold buffers and pin access
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
foreach west $macros {
    set west_box [$west getBBox]
    foreach east $macros {
        set east_box [$east getBBox]
        set gap [expr {[$east_box xMin] - [$west_box xMax]}]
        if {[$east_box yMin] != [$west_box yMin]} continue
        if {$gap < $channel_width_min * $units || $gap > 2 * $channel_width * $units} continue
        create_blockage -max_density $channel_density -region [list \
            [expr {double([$west_box xMax]) / $units}] [expr {double([$west_box yMin]) / $units}] \
            [expr {double([$east_box xMin]) / $units}] [expr {double([$west_box yMax]) / $units}]]
    }
}

# global placement
# timing-driven, so that the placer weights the nets of the worst paths and keeps the repair's buffers of its
# timing iterations; with -skip_io the placer ran neither its timing nor its routability mode, and the routed block
# had single-fanout nets of 120 fF on its worst paths (runs/r23)
global_placement -density $place_density -routability_driven -timing_driven

# the detailed placer treats every blockage as hard, so the channel caps end with global placement
foreach blockage [$block getBlockages] {
    if {![$blockage isSystemReserved]} {
        odb::dbBlockage_destroy $blockage
    }
}

# port buffers and electrical repair
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# setup repair
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

# slow corner timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $build/place_timing.txt
report_checks -path_delay min -group_path_count 5 >> $build/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/place_timing.txt
report_worst_slack -max
report_wns
report_tns
report_design_area

write_db $build/5_place.odb
write_def $build/5_place.def
