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

# functional constraints without the input driver
# the model would add the driver's delay on clk to every arc, so a run-time copy of the SDC leaves it out. The copy
# is written beside the logs, because the package folder holds nothing but the package.
set stream [open constraints/func.sdc]
set lines [split [read $stream] \n]
close $stream
set logs $::env(HANDOFF_LOG_DIR)
file mkdir $logs
set sdc $logs/func_$view.sdc
set stream [open $sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\y}] \n]
close $stream
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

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
set stream [open $model w]
puts -nonewline $stream $text
close $stream
