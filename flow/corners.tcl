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

# antenna repair on the routed wires
# each round inserts diodes where the routed wires break the ratio, then routes the changed nets again; the
# global route's few overflowing edges would otherwise stop the router (DRT-0352)
proc kpr_antenna_rounds {build name} {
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
