# worst and total negative slack, setup and hold, at every corner
proc report_slack {{file ""}} {
    set lines [list [format "%-8s %12s %12s %12s %12s" corner setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns]]
    foreach corner [get_scenes *] {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach side {max min} {
            lappend figures [expr {min(0.0, [sta::worst_slack_scene $scene $side]) * 1e9}]
            lappend figures [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
        }
        lappend lines [format "%-8s %12.3f %12.3f %12.3f %12.3f" $corner {*}$figures]
    }
    set text [join $lines "\n"]
    puts $text
    if {$file ne ""} {
        set stream [open $file w]
        puts $stream $text
        close $stream
    }
}
