source flow/config.tcl
source scripts/report_clocks.tcl
source scripts/report_slack.tcl
set build $::env(BUILD_DIR)
set_thread_count $threads
read_db $build/8_route.odb

# corners
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $flow_sdc
source $rc_script
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# extracted timing of the routed block
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/9_repair_before.spef
read_spef $build/9_repair_before.spef
report_slack $build/slack_repair_before.txt

# repair on the routed database
# unchanged cells are locked, so only new and resized cells move in legalization
set block [ord::get_db_block]
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]
        }]]
    }
    return $pins
}
set pins_before [net_pins $block]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental -allow_congestion
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# every wire is routed again from the global route guides
# after a repair the detailed router misreads its own off-grid access to the macro and port pins on some nets
# (DRT-1010), so the wires are destroyed and the guides kept
set dirty 0
dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        incr dirty
    }
}
puts "repair changed $changed instances and $dirty nets"
global_route -end_incremental -allow_congestion
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_connect

# detailed route
set_thread_count $route_threads
detailed_route -output_drc $build/repair_drc.rpt -verbose 1

# antenna repair on the routed wires
# each round inserts diodes where the routed wires break the ratio, then routes the changed nets again
for {set round 0} {$round < $antenna_iterations} {incr round} {
    if {![check_antennas]} break
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $build/repair_drc.rpt -verbose 1
}
check_antennas -report_file $build/repair_antennas.rpt
write_db $build/9_repair.odb

# routed timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/9_repair.spef
read_spef $build/9_repair.spef
report_slack $build/slack_repair.txt
report_clocks $macro_name $bank_slice_pattern $build/clocks_repair.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/repair_timing.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build/repair_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/repair_timing.txt
