source flow/config.tcl
source flow/corners.tcl
source scripts/report_clocks.tcl
source scripts/report_slack.tcl
set build $::env(BUILD_DIR)
set_thread_count $threads
read_db $build/6_stitch.odb

kpr_corners
read_sdc $flow_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $repair_dont_use

# macro clock pins off the tree
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins [$inst findITerm $macro_clock_pin]
    }
}
foreach pin $macro_pins {
    $pin disconnect
}

# clock tree
# dummy loads stop the tree builder with CTS-0118 once a second corner is loaded, so the tree goes without them
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -dont_use_dummy_load -repair_clock_nets

# clock buffers over the fanout limit
# the tree builder gives a small gated net one root buffer for all its sinks (16 on some landing-register gates),
# so the sinks are split by position into groups of the cluster size, each behind a copy of the buffer
set splits 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $iterm]
        }
    }
    if {[llength $loads] <= $clock_cluster_size} continue
    set loads [lsort -integer -index 0 $loads]
    for {set first $clock_cluster_size} {$first < [llength $loads]} {incr first $clock_cluster_size} {
        set group [lrange $loads $first [expr {$first + $clock_cluster_size - 1}]]
        set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$first]
        set group_net [odb::dbNet_create $block [$net getName]_split$first]
        $group_net setSigType CLOCK
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        [$copy findITerm X] connect $group_net
        set sum_x 0
        set sum_y 0
        foreach load $group {
            set iterm [lindex $load 1]
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $group_net
        }
        $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $copy setPlacementStatus PLACED
        incr splits
    }
}
puts "clock buffers added for the fanout limit: $splits"
detailed_placement

# constraints against the built tree
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# bank slice arrival at the slow corner
set slice_times {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![regexp {^g_bank\[(\d+)\]\.u_bank\.} $name -> bank]} continue
    set arrivals [clock_arrivals $pin]
    if {[dict exists $arrivals slow clk]} {
        dict lappend slice_times $bank [dict get $arrivals slow clk]
    }
}
dict for {bank times} $slice_times {
    puts [format "bank %d slices %d mean clock %.3f ns" $bank [llength $times] [expr {[mean $times] * 1e9}]]
}

# ungated tree nets
set tree_loads {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm X] getNet]
        }
    }
    dict set tree_loads $net $loads
}
set candidates {}
foreach net [dict keys $tree_loads] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set arrivals [clock_arrivals $pin]
    if {![dict exists $arrivals slow clk]} continue
    lassign [$driver getAvgXY] found x y
    lappend candidates [list $net [dict get $arrivals slow clk] $x $y]
}

# macro clocks on an early branch
# each macro clock pin gets a buffer of its own beside the pin, fed from the ungated tree net that gives the macro
# the planned lead over its bank slice; the read data then has that much more time to the landing register
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach pin $macro_pins {
    set macro [$pin getInst]
    regexp {g_bank\\?\[(\d+)} [$macro getName] -> bank
    set target [expr {[mean [dict get $slice_times $bank]] - $macro_clock_lead * 1e-9}]
    lassign [$pin getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$bank]
    set clock_net [odb::dbNet_create $block macro_clock_$bank]
    [$buffer findITerm X] connect $clock_net
    $pin connect $clock_net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set offset 0.15e-9
    set tried {}
    set best {}
    for {set attempt 0} {$attempt < $macro_clock_tries} {incr attempt} {
        set ranked {}
        set reach $macro_clock_reach
        while {![llength $ranked] && $reach < 1e4} {
            foreach candidate $candidates {
                lassign $candidate net time x y
                if {$net in $tried || [dict get $tree_loads $net] >= $clock_cluster_size} continue
                set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}]
                if {$distance > $reach} continue
                lappend ranked [list [expr {abs($time + $offset - $target)}] $net $time]
            }
            set reach [expr {2 * $reach}]
        }
        if {![llength $ranked]} break
        lassign [lindex [lsort -real -index 0 $ranked] 0] miss net time
        lappend tried $net
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set arrival [dict get [clock_arrivals [sta::find_pin [$macro getName]/$macro_clock_pin]] slow clk]
        set error [expr {abs($arrival - $target)}]
        if {![llength $best] || $error < [lindex $best 0]} {
            set best [list $error $net]
        }
        if {$error < $macro_clock_tolerance * 1e-9} break
        set offset [expr {$arrival - $time}]
        [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect [lindex $best 1]
    dict incr tree_loads [lindex $best 1]
    puts [format "bank %d macro clock from %s, %.3f ns off the planned lead" $bank [[lindex $best 1] getName] \
        [expr {[lindex $best 0] * 1e9}]]
}
detailed_placement

# clock sink slew
# a tree net whose far sinks see a slow edge first gets a larger driver; if that is not enough, a buffer beside
# the slow sinks drives them
source flow/clock_sinks.tcl
proc slow_clock_sinks {} {
    estimate_parasitics -placement
    return [kpr_slow_clock_sinks]
}
set upsized 0
set inserted 0
for {set round 0} {$round < 3} {incr round} {
    set slow_sinks [slow_clock_sinks]
    if {![dict size $slow_sinks]} break
    dict for {sta_net pins} $slow_sinks {
        set net [sta::sta_to_db_net $sta_net]
        set net_name [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set at [lsearch -exact $clock_buffers $master]
        if {$at >= 0 && $round == 0} {
            set larger [expr {$at + 1 < [llength $clock_buffers] ? [lindex $clock_buffers $at+1] : $clock_root_buffer}]
            replace_cell [$inst getName] $larger
            incr upsized
            continue
        }
        incr inserted [kpr_buffer_clock_sinks $net_name $pins [lindex $clock_buffers end] clock_slew_buffer_${round}_ \
            $inserted $cell_fanout_limit]
    }
    detailed_placement
}
set slow_sinks [slow_clock_sinks]
puts "clock sink slew: $upsized drivers upsized, $inserted buffers inserted,\
    [llength [concat {*}[dict values $slow_sinks]]] sinks still over $clock_sink_slew_max ns"
estimate_parasitics -placement
report_clocks $macro_name $bank_slice_pattern $build/clocks_cts_tree.txt
report_slack

# timing repair
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_clocks $macro_name $bank_slice_pattern $build/clocks_cts.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $build/cts_timing.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build/cts_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/cts_timing.txt
report_slack $build/slack_cts.txt
report_design_area

write_db $build/7_cts.odb
