# corners of the implementation flow
# the flow times each corner as the sign-off does: the same Liberty views, and wire capacitance at the kit flow's RC
# spread (slow with maximum RC, fast with minimum RC), which the sign-off applies by scaling the extracted
# capacitance of each corner (the SPEF's C_UNIT)

# reads both corners' Liberty and sets the per-corner wire RC for placement and global-route estimates
proc kpr_corners {} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
    kpr_wire_rc
}

# the platform's correlated layer and wire RC, with the capacitance scaled for each corner
proc kpr_wire_rc {} {
    set stream [open $::rc_script]
    set text [read $stream]
    close $stream
    set commands 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[lindex $line 0] ni {set_layer_rc set_wire_rc}} {
            error "unexpected line in $::rc_script: $line"
        }
        dict for {corner scale} $::corner_cap_scale {
            set words $line
            set at [lsearch -exact $words -capacitance]
            if {$at >= 0} {
                lset words [expr {$at + 1}] [expr {[lindex $words [expr {$at + 1}]] * $scale}]
            }
            {*}$words -corner $corner
        }
        incr commands
    }
    if {$commands == 0} {
        error "no RC settings read from $::rc_script"
    }
}

# extracts the routed block, writes the nominal SPEF and one copy for each corner with its capacitance unit
# scaled, and reads each copy for its corner
proc kpr_extract {build name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $build/$name.spef
    dict for {corner scale} $::corner_cap_scale {
        set in [open $build/$name.spef]
        set out [open $build/$name.$corner.spef w]
        set found 0
        while {[gets $in line] >= 0} {
            if {!$found && [regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
                set line "*C_UNIT $scale PF"
                set found 1
            }
            puts $out $line
        }
        close $in
        close $out
        if {!$found} {
            error "no *C_UNIT 1 PF line in $build/$name.spef"
        }
        read_spef -corner $corner $build/$name.$corner.spef
    }
}

# congestion report of the global router
# the router keeps the report's file name as a pointer into the Tcl string that it was given, not as a copy, and
# every later route of the session writes its report there: the incremental updates under the repairs and the
# reroutes of antenna repair. A name given on the global_route command line is freed when the command returns, so
# r30 to r32 left reports under names of reused memory in the working directory. A name held in a global array
# lives as long as the session; the last one named takes the reports of every later route.
proc kpr_congestion_report {path} {
    if {![info exists ::kpr_congestion_files($path)]} {
        set ::kpr_congestion_files($path) $path
    }
    grt::set_congestion_report_file $::kpr_congestion_files($path)
}

# files that a session leaves in its working directory
# every result goes under the build folder; the names of files that appeared in the working directory during a
# session are written to a report, one a line, and the sign-off targets fail on a report that is missing or not empty
proc kpr_workdir_files {} {
    return [lsort [glob -nocomplain -directory [pwd] -tails * .*]]
}
proc kpr_workdir_report {before path} {
    set stray {}
    foreach name [kpr_workdir_files] {
        if {$name ni $before} {
            lappend stray $name
        }
    }
    set stream [open $path w]
    foreach name $stray {
        puts $stream $name
    }
    close $stream
    puts "files left in the working directory: [llength $stray]"
}

# antenna repair on the routed wires
# each round inserts diodes where the routed wires break the ratio, then routes the changed nets again; the
# global route's few overflowing edges would otherwise stop the router (DRT-0352)
proc kpr_antenna_rounds {build name} {
    kpr_congestion_report $build/${name}_antenna_congestion.rpt
    for {set round 0} {$round < $::antenna_iterations} {incr round} {
        if {![check_antennas]} break
        repair_antennas $::antenna_cell -ratio_margin $::antenna_margin -allow_congestion
        detailed_route -output_drc $build/${name}_drc.rpt -verbose 1
    }
    check_antennas -report_file $build/${name}_antennas.rpt
}

# timing of a routed stage on its extracted parasitics
proc kpr_routed_reports {build name} {
    kpr_extract $build $name
    report_slack $build/slack_$name.txt
    report_clocks $::macro_name $::bank_slice_pattern $build/clocks_$name.txt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/${name}_timing.txt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build/${name}_timing.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/${name}_timing.txt
}
