# exceptions of the frozen check
# the list names what this ECO moved or added to the clock tree, so that it is exactly as wide as the change on every
# rebuild: the swapped flops and the hold cells by their patterns, every other resized start cell that legalization
# moved, and the buffers put beside slow clock sinks. A start cell that moved without a new master is left out, so the
# check fails on it.
set except_patterns {}
set swapped_flops 0
set hold_cells 0
set moved_gates {}
dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set final_master [[$inst getMaster] getName]
    if {$final_master eq $master} continue
    if {[string match {*$_*_} $name]} {
        incr swapped_flops
    } elseif {[string match hold* $name]} {
        incr hold_cells
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $locations $name]} {
        lappend moved_gates $name
    }
}
if {$swapped_flops} {
    lappend except_patterns {*$_*_}
}
if {$hold_cells} {
    lappend except_patterns hold*
}
set clock_buffers {}
foreach inst [$block getInsts] {
    if {[string match eco_clock_slew_* [$inst getName]]} {
        lappend clock_buffers [$inst getName]
    }
}
set except_names [concat $except_patterns [lsort $moved_gates] [lsort $clock_buffers]]

set stream [open $eco/frozen_except.toml w]
puts $stream "# written by eco/eco.tcl (eco/frozen_except.tcl) from the final database of the ECO"
puts $stream "\[frozen\]"
puts $stream "except = \[[join [lmap name $except_names {format {"%s"} $name}] {, }]\]"
close $stream
puts "eco frozen exceptions: [join $except_names] ($swapped_flops swapped flops and $hold_cells hold cells with\
    a new master, [llength $moved_gates] other resized cells moved, [llength $clock_buffers] clock buffers added)"
