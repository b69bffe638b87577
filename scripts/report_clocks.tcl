# late arrival of a rising clock edge at a pin, by corner and clock: {corner {clock seconds}}
proc clock_arrivals {pin} {
    # the path iterator reads arrivals as they stand, so timing is brought up to date first
    sta::worst_slack_cmd max
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
        set time [$path arrival]
        if {![dict exists $found $corner $clock] || $time > [dict get $found $corner $clock]} {
            dict set found $corner $clock $time
        }
    }
    $paths finish
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# skew, insertion delay and macro clock lead at every corner
# flops are the sinks, and every macro's clock pin is compared with the registers of its own bank slice
proc report_clocks {macro_name bank_pattern {file ""}} {
    set_propagated_clock [all_clocks]
    set sinks {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq $macro_name} continue
        dict for {corner clocks} [clock_arrivals $pin] {
            dict for {clock time} $clocks {
                dict lappend sinks [list $corner $clock] [list [get_full_name $cell] $time]
            }
        }
    }

    set lines {}
    lappend lines [format "%-8s %-6s %6s %9s %9s %9s %9s" corner clock sinks min_ns mean_ns max_ns skew_ns]
    foreach key [lsort [dict keys $sinks]] {
        lassign $key corner clock
        set times [lmap entry [dict get $sinks $key] {lindex $entry 1}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        lappend lines [format "%-8s %-6s %6d %9.3f %9.3f %9.3f %9.3f" $corner $clock [llength $times] \
            [expr {$low * 1e9}] [expr {[mean $times] * 1e9}] [expr {$high * 1e9}] [expr {($high - $low) * 1e9}]]
    }

    lappend lines "" [format "%-8s %-40s %11s %11s %9s" corner macro macro_ns slices_ns lead_ns]
    set macros [lmap cell [get_cells -hierarchical -filter "ref_name == $macro_name" *] {get_full_name $cell}]
    foreach macro [lsort -dictionary $macros] {
        if {![regexp {\[(\d+)\]} $macro -> bank]} continue
        set prefix [format $bank_pattern $bank]
        set arrivals [clock_arrivals [sta::find_pin $macro/A_CLK]]
        foreach corner [lsort -unique [lmap key [dict keys $sinks] {lindex $key 0}]] {
            if {![dict exists $arrivals $corner clk]} {
                lappend lines [format "%-8s %-40s %11s" $corner $macro "unclocked"]
                continue
            }
            set slices {}
            foreach entry [dict get $sinks [list $corner clk]] {
                if {[string match $prefix [lindex $entry 0]]} {
                    lappend slices [lindex $entry 1]
                }
            }
            set macro_time [dict get $arrivals $corner clk]
            set slice_time [mean $slices]
            lappend lines [format "%-8s %-40s %11.3f %11.3f %9.3f" $corner $macro [expr {$macro_time * 1e9}] \
                [expr {$slice_time * 1e9}] [expr {($slice_time - $macro_time) * 1e9}]]
        }
    }

    set text [join $lines "\n"]
    puts $text
    if {$file ne ""} {
        set stream [open $file w]
        puts $stream $text
        close $stream
    }
}
