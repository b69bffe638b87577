# clock sinks with a slow edge, and buffers beside them; sourced by flow/cts.tcl and eco/eco.tcl

# register clock pins whose edge on the parasitics now read is slower than the flow's clock sink limit, by net
proc kpr_slow_clock_sinks {} {
    set found {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property $pin slew_max] > $::clock_sink_slew_max} {
            dict lappend found [get_nets -of_objects $pin] $pin
        }
    }
    return $found
}

# clock buffers beside the given sinks of a net, each driving at most max_fanout of them (the library's fanout
# limit; one buffer for all 20 slow sinks of a net broke it in runs/r27). The sinks are taken in order along the
# longer side of their bounding box and split into groups of equal size, and each buffer stands at the centre of
# its group. The buffers are named prefix followed by a count from first; the proc returns how many it added.
proc kpr_buffer_clock_sinks {net_name pins buffer_cell prefix first max_fanout} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set placed {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        if {!$found} {
            error "clock sink [get_full_name $pin] has no location"
        }
        lappend placed [list $x $y $pin]
    }
    set xs [lmap item $placed {lindex $item 0}]
    set ys [lmap item $placed {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set placed [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $placed]
    set count [llength $placed]
    set groups [expr {($count + $max_fanout - 1) / $max_fanout}]
    set start 0
    for {set group 0} {$group < $groups} {incr group} {
        set end [expr {($group + 1) * $count / $groups}]
        set members [lrange $placed $start [expr {$end - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach item $members {
            set sum_x [expr {$sum_x + [lindex $item 0]}]
            set sum_y [expr {$sum_y + [lindex $item 1]}]
        }
        set size [llength $members]
        insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins [lmap item $members {lindex $item 2}] \
            -location [list [expr {$sum_x / $size / $units}] [expr {$sum_y / $size / $units}]] \
            -buffer_name $prefix[expr {$first + $group}]
        set start $end
    }
    return $groups
}
