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

# shared ties
# repair_tie_fanout gives every load a tie cell of its own: 8,582 sg13g2_tiehi on the r30 placement, most of them
# on the reset pins of flops without reset, and 72,800 um2 with the sg13g2_tielo cells. Once the loads are placed,
# each tie takes the loads of its nearest neighbours within tie_share_radius, up to tie_fanout loads.
proc kpr_tie_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc kpr_share_ties {master_name output fanout radius} {
    set block [ord::get_db_block]
    set reach [expr {round($radius * [$block getDbUnitsPerMicron])}]
    set grid [dict create]
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        # a tie that drives a port stays as it is (scan_out before stitching)
        set net [[$inst findITerm $output] getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} continue
        lassign [$inst getLocation] x y
        dict lappend grid [list [expr {$x / $reach}] [expr {$y / $reach}]] $inst
        lappend ties $inst
    }
    set removed [dict create]
    foreach tie $ties {
        if {[dict exists $removed $tie]} continue
        set net [[$tie findITerm $output] getNet]
        if {$net eq "NULL"} continue
        lassign [$tie getLocation] x y
        set column [expr {$x / $reach}]
        set row [expr {$y / $reach}]
        set neighbours {}
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
                if {![dict exists $grid $key]} continue
                foreach other [dict get $grid $key] {
                    if {$other eq $tie || [dict exists $removed $other]} continue
                    lassign [$other getLocation] other_x other_y
                    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                    if {$distance <= $reach} {
                        lappend neighbours [list $distance $other]
                    }
                }
            }
        }

        # nearest first, while the loads stay within the fanout
        set loads [llength [kpr_tie_loads $net]]
        foreach pair [lsort -integer -index 0 $neighbours] {
            set other [lindex $pair 1]
            set other_net [[$other findITerm $output] getNet]
            set other_loads [expr {$other_net eq "NULL" ? {} : [kpr_tie_loads $other_net]}]
            if {$loads + [llength $other_loads] > $fanout} continue
            foreach iterm $other_loads {
                $iterm disconnect
                $iterm connect $net
            }
            incr loads [llength $other_loads]
            dict set removed $other 1
            odb::dbInst_destroy $other
            if {$other_net ne "NULL"} {
                odb::dbNet_destroy $other_net
            }
        }

        # a tie left without loads serves nothing
        if {$loads == 0} {
            dict set removed $tie 1
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }
    puts "shared ties: [llength $ties] $master_name cells, [dict size $removed] removed"
}
kpr_share_ties {*}$tie_low $tie_fanout $tie_share_radius
kpr_share_ties {*}$tie_high $tie_fanout $tie_share_radius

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
