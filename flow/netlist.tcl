source flow/config.tcl
set build $::env(BUILD_DIR)
set_thread_count $threads

foreach lef $lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $build/synth.v
link_design $design

# abc leaves buffers on every long net, and repair after placement sizes them better
remove_buffers

# cell and area report
set counts [dict create logic 0 buffer 0 tie 0 macro 0 flop 0]
set areas [dict create logic 0.0 buffer 0.0 tie 0.0 macro 0.0 flop 0.0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $name]} {
        set kind buffer
    } elseif {[regexp {^sg13g2_tie(hi|lo)$} $name]} {
        set kind tie
    } elseif {[regexp {^sg13g2_s?df} $name]} {
        set kind flop
    } else {
        set kind logic
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set cells [expr {[dict get $counts logic] + [dict get $counts flop] + [dict get $counts buffer] + [dict get $counts tie]}]
set cell_area [expr {[dict get $areas logic] + [dict get $areas flop] + [dict get $areas buffer] + [dict get $areas tie]}]
set report [open $build/synth_area.txt w]
foreach stream [list stdout $report] {
    puts $stream [format "%-28s %8s %14s" group cells area_um2]
    dict for {kind count} $counts {
        puts $stream [format "%-28s %8d %14.1f" $kind $count [dict get $areas $kind]]
    }
    puts $stream [format "%-28s %8d %14.1f" "standard cells" $cells $cell_area]
    puts $stream [format "%-28s %8d %14.1f" "logic and flops" \
        [expr {[dict get $counts logic] + [dict get $counts flop]}] \
        [expr {[dict get $areas logic] + [dict get $areas flop]}]]
}
close $report

write_db $build/1_synth.odb
