source flow/config.tcl
set build $::env(BUILD_DIR)
set handoff $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set_thread_count $threads
file mkdir $handoff
read_db $build/final.odb

# abstract
# the L-shaped die gives the notch a reserved obstruction on every layer, which would close the keypoint pins to the
# chip; this session sets the die to its bounding box, which removes them, and gives the L on the OVERLAP layer
if {$view eq "lef"} {
    set block [ord::get_db_block]
    set notches {}
    foreach obstruction [$block getObstructions] {
        if {[$obstruction isSystemReserved]} {
            set box [$obstruction getBBox]
            lappend notches [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set notches [lsort -unique $notches]
    if {[llength $notches] != 1} {
        error "expected one notch outside the die area, found [llength $notches]"
    }
    lassign [lindex $notches 0] notch_x0 notch_y0 notch_x1 notch_y1
    set die [$block getDieArea]
    lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
    $block setDieArea [odb::new_Rect $die_x0 $die_y0 $die_x1 $die_y1]

    set outline {}
    if {$notch_y0 > $die_y0} {lappend outline [list $die_x0 $die_y0 $die_x1 $notch_y0]}
    if {$notch_y1 < $die_y1} {lappend outline [list $die_x0 $notch_y1 $die_x1 $die_y1]}
    if {$notch_x0 > $die_x0} {lappend outline [list $die_x0 $notch_y0 $notch_x0 $notch_y1]}
    if {$notch_x1 < $die_x1} {lappend outline [list $notch_x1 $notch_y0 $die_x1 $notch_y1]}
    set overlap [[ord::get_db_tech] findLayer OVERLAP]
    foreach rect $outline {
        odb::dbObstruction_create $block $overlap {*}$rect
    }
    write_abstract_lef $handoff/$design.lef
    exit
}

# one corner a session, because with two corners loaded the fast model takes the slow corner's clock-to-output delays
switch $view {
    slow {set libs $slow_libs}
    fast {set libs $fast_libs}
    typ {
        set libs [lmap lib $slow_libs {string map {slow_1p08V_125C typ_1p20V_25C} $lib}]
    }
    default {error "unknown hand-off view $view"}
}
# the ECO database is timed with the updated kit's cell libraries
if {[info exists ::env(HANDOFF_KIT_DIR)]} {
    set libs [lmap lib $libs {
        expr {[string match sg13g2_stdcell_* [file tail $lib]] ? "$::env(HANDOFF_KIT_DIR)/[file tail $lib]" : $lib}
    }]
}
define_corners $view
foreach lib $libs {
    if {![file exists $lib]} {
        error "library $lib not found"
    }
    read_liberty -corner $view $lib
}
set spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : "8_route"}]
read_spef [expr {$view eq "typ" ? "$build/$spef.spef" : "$build/$spef.$view.spef"}]

# functional constraints without the input driver and the derate
# the model would add the driver's delay on clk to every arc, and the chip applies its own derate, so a run-time copy
# of the SDC leaves both out. The copy is written beside the logs, because the package folder holds nothing but the
# package.
set stream [open constraints/func.sdc]
set lines [split [read $stream] \n]
close $stream
set logs $::env(HANDOFF_LOG_DIR)
file mkdir $logs
set sdc $logs/func_$view.sdc
set stream [open $sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)\y}] \n]
close $stream
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# latest arrival at every output under the constraints' load
set load_lines [lsearch -all -inline -regexp $lines {^\s*set_load\y}]
if {[llength $load_lines] != 1
    || ![regexp {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$} [lindex $load_lines 0] -> output_load]} {
    error "constraints/func.sdc does not give one load for all outputs"
}
set latest [dict create]
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    sta::redirect_string_begin
    report_arrival -digits 6 $name
    set arrivals [split [string trim [sta::redirect_string_end]] \n]
    if {![llength $arrivals]} {
        error "no arrival at $name"
    }
    set number {(-?[0-9.]+)}
    set pattern "^\\((\\S+) (\\^|v)\\) r $number:$number f $number:$number\$"
    foreach line $arrivals {
        if {![regexp $pattern [string trim $line] -> clock edge rise_early rise_late fall_early fall_late]} {
            error "arrival at $name not read: $line"
        }
        set start [sta::time_sta_ui [[get_clocks $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]]
        dict set latest [list $name $clock $edge] [dict create \
            cell_rise [expr {$rise_late - $start}] cell_fall [expr {$fall_late - $start}]]
    }
}

# timing model
set model $handoff/${design}_$view.lib
write_timing_model -library_name ${design}_$view -cell_name $design $model

# the writer leaves off the semicolon that the Liberty syntax requires after the cell area, and it gives the supply
# ports as signal inputs; they are dropped, as in the kit's cell libraries
set stream [open $model]
set text [read $stream]
close $stream
regsub {(\n\s*area : [0-9.]+) *\n} $text "\\1;\n" text
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        set pattern [format {\n\s*pin\("%s"\) \{[^{}]*\}} [$bterm getName]]
        regsub $pattern $text "" text
    }
}

# clock-to-output arcs at the constraints' load
# the writer offsets each table from an arrival that does not fit the table's load axis (r35's arcs at 15 fF were 5 to
# 39 ps late), so every table keeps its slope and is shifted to give the latest arrival at that load. Outputs get no
# capacitance, because the arcs already carry the block's own net and OpenSTA would add it to the chip's load again.
if {![regexp {capacitive_load_unit \(1,pF\);} $text]} {
    error "$model is not in pF"
}
set found {}
set lines {}
set pin ""
set related ""
set type ""
set direction ""
set table ""
foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
        set type ""
        set direction ""
    }
    regexp {^\s*direction : (\w+);} $line -> direction
    if {$direction eq "output"} {
        regsub {^(\s*capacitance : )[0-9.]+;$} $line {\10.0000;} line
    }
    regexp {^\s*related_pin : "([^"]+)";} $line -> related
    regexp {^\s*timing_type : (\w+);} $line -> type
    if {$type in {rising_edge falling_edge} && [regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
        set key [list $pin $related [expr {$type eq "rising_edge" ? "^" : "v"}]]
        if {![dict exists $latest $key]} {
            error "the model has an arc from $related to $pin, which has no arrival"
        }
        set index {}
    } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]*)"\);} $line -> words]} {
        set index [lmap word [split $words ,] {string trim $word}]
    } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head words tail]} {
        set values [lmap word [split $words ,] {string trim $word}]
        if {[llength $index] < 2 || [llength $index] != [llength $values]} {
            error "$table of $pin is not a table over the load"
        }
        set segment [expr {[llength $index] - 2}]
        for {set i 0} {$i < [llength $index] - 2} {incr i} {
            if {$output_load <= [lindex $index [expr {$i + 1}]]} {
                set segment $i
                break
            }
        }
        lassign [lrange $index $segment [expr {$segment + 1}]] x0 x1
        lassign [lrange $values $segment [expr {$segment + 1}]] y0 y1
        set at_load [expr {$y0 + ($y1 - $y0) * ($output_load - $x0) / ($x1 - $x0)}]
        set shift [expr {[dict get $latest $key $table] - $at_load}]
        set line $head[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]$tail
        lappend found [concat $key $table]
        set table ""
    } elseif {$table ne "" && [regexp {^\s*\}} $line]} {
        error "$table of $pin has no values"
    }
    lappend lines $line
}
foreach key [dict keys $latest] {
    foreach table {cell_rise cell_fall} {
        if {[lsearch -exact $found [concat $key $table]] < 0} {
            error "the model has no $table arc from [lindex $key 1] to [lindex $key 0]"
        }
    }
}
set stream [open $model w]
puts -nonewline $stream [join $lines \n]
close $stream
puts "[dict size $latest] clock-to-output arcs set to their latest arrival at $output_load pF"
