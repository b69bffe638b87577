source flow/config.tcl
set build $::env(BUILD_DIR)
set work $::env(SPREAD_DIR)
set mode $::env(SPREAD_MODE)
set_thread_count $threads
file mkdir $work
read_db $build/final.odb

# one corner as the hand-off view of that corner loads it
# one corner a session, because with two corners loaded the arrivals mix their delays
set corner $::env(SPREAD_CORNER)
switch $corner {
    slow {set libs $slow_libs}
    fast {set libs $fast_libs}
    typ {
        set libs [lmap lib $slow_libs {string map {slow_1p08V_125C typ_1p20V_25C} $lib}]
    }
    default {error "unknown corner $corner"}
}
if {[info exists ::env(HANDOFF_KIT_DIR)]} {
    set libs [lmap lib $libs {
        expr {[string match sg13g2_stdcell_* [file tail $lib]] ? "$::env(HANDOFF_KIT_DIR)/[file tail $lib]" : $lib}
    }]
}
define_corners $corner
foreach lib $libs {
    if {![file exists $lib]} {
        error "library $lib not found"
    }
    read_liberty -corner $corner $lib
}
set spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : "8_route"}]
set spef_file [expr {$corner eq "typ" ? "$build/$spef.spef" : "$build/$spef.$corner.spef"}]
read_spef $spef_file

# mode constraints without the derate and the input driver
# the hand-off models carry neither, so the run-time copy leaves both out; the lines are applied later in the
# session for the sign-off's view of the same arrivals
set constraints constraints/$mode.sdc
set stream [open $constraints]
set lines [split [read $stream] \n]
close $stream
set pattern {^\s*(set_driving_cell|set_timing_derate)\y}
set signoff_lines [lsearch -all -inline -regexp $lines $pattern]
foreach command {set_driving_cell set_timing_derate} {
    if {[lsearch -regexp $signoff_lines "^\\s*$command\\y"] < 0} {
        error "$constraints has no $command line"
    }
}
set sdc $work/output_spread_${mode}_$corner.sdc
set stream [open $sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines $pattern] \n]
close $stream
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# arrivals at every output port bit
set names {}
foreach port [all_outputs] {
    lappend names [get_full_name $port]
}
set names [lsort -dictionary $names]
if {![llength $names]} {
    error "no output ports in $build/final.odb"
}

set path $work/output_arrivals_${mode}_$corner.txt
set report [open $path w]
puts $report "database $build/final.odb"
puts $report "spef $spef_file"
puts $report "libraries [join $libs { }]"
puts $report "mode $mode $constraints"
puts $report "corner $corner"
foreach clock [all_clocks] {
    set rise [sta::time_sta_ui [$clock time rise]]
    set fall [sta::time_sta_ui [$clock time fall]]
    puts $report [format "clock %s rise %.4f fall %.4f" [get_name $clock] $rise $fall]
}

proc report_arrivals {report view names} {
    puts $report "view $view"
    foreach name $names {
        set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $name]]]
        if {$value in {0 1}} {
            puts $report "port $name constant $value"
            continue
        }
        puts $report "port $name"
        sta::redirect_string_begin
        report_arrival -digits 5 $name
        foreach line [split [string trim [sta::redirect_string_end]] \n] {
            puts $report "  $line"
        }
    }
}

report_arrivals $report handoff $names

# sign-off view: the derate and the driver of the mode's constraints
foreach line $signoff_lines {
    uplevel #0 $line
}
report_arrivals $report signoff $names
close $report
puts "arrivals of [llength $names] output ports in mode $mode at the $corner corner written to $path"
