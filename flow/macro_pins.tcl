# macro pins over their slew or capacitance limit on the parasitics now read
# repair leaves these alone while its own estimate of the net is within the limit (runs/r26)
proc kpr_macro_pin_misses {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -verbose
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {![regexp {^Pin (\S+) [\^v] } $line -> name]} continue
        set pin [get_pins $name]
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {$count && ![regexp {Pin } $text]} {
        error "no pin read from the report of $count slew and capacitance misses"
    }
    return [lsort -unique $pins]
}

# a buffer beside each such pin, driving the input pin or the output's loads
proc kpr_buffer_macro_pins {buffer_cell prefix} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set added 0
    foreach pin [kpr_macro_pin_misses] {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isInputSignal]} {
            set loads [list $pin]
        } else {
            set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        }
        insert_buffer -buffer_cell $buffer_cell -net [[$iterm getNet] getName] -load_pins $loads \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name $prefix
        incr added
    }
    return $added
}
