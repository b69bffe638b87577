# pins over, or within a margin of, their slew or capacitance limit on the parasitics now read: macro pins, or the
# output pins of standard cells
# Repair leaves these alone while its own estimate of the net is within the limit (runs/r26, and a flop output of
# 314 fF against 300 fF on a 1 mm net in runs/r30), and the sign-off's extraction reads an SRAM output a little above
# the flow's own figure (64.24 fF against 64 fF in runs/r28), so a pin within the margin of its limit counts as a
# miss too.
# The report lists the pins with the least slack first and stops after max_count of each kind; the last one listed
# must have more slack than any pin that the margin takes in, or the report is too short to judge.
proc kpr_limit_pin_misses {which margin {max_count 4000}} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -verbose -max_count $max_count -digits 5
    set text [sta::redirect_string_end]
    set pins [dict create]
    set kind ""
    set name ""
    set limit ""
    set value ""
    set listed [dict create slew 0 capacitance 0]
    set last_slack [dict create]
    set widest [dict create slew 0.0 capacitance 0.0]
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance)$} $line -> kind]} continue
        if {[regexp {^Pin (\S+) [\^v] } $line -> name]} {
            set limit ""
            set value ""
            continue
        }
        if {[regexp {^max (slew|capacitance)\s+(\S+)$} $line -> line_kind limit]} continue
        if {[regexp {^(slew|capacitance)\s+(\S+)$} $line -> line_kind value]} continue
        if {[regexp {^Slack\s+(\S+) } $line -> slack]} {
            if {$kind eq "" || $name eq "" || $limit eq "" || $value eq ""} {
                error "macro pin report: a slack without its pin, limit and value: $line"
            }
            dict incr listed $kind
            dict set last_slack $kind $slack
            set pin [get_pins $name]
            set iterm [sta::sta_to_db_pin $pin]
            set is_macro [[[$iterm getInst] getMaster] isBlock]
            if {$which eq "macro" ? $is_macro : !$is_macro && [$iterm isOutputSignal]} {
                if {$limit * $margin > [dict get $widest $kind]} {
                    dict set widest $kind [expr {$limit * $margin}]
                }
                if {$value > $limit * (1.0 - $margin)} {
                    dict set pins [get_full_name $pin] $pin
                }
            }
            set name ""
            continue
        }
    }
    dict for {kind count} $listed {
        if {$count == 0} {
            error "macro pin report: no $kind check read"
        }
        if {$count >= $max_count && [dict get $last_slack $kind] <= [dict get $widest $kind]} {
            error "macro pin report: the $max_count $kind checks listed end at slack [dict get $last_slack $kind],\
                within the margin"
        }
    }
    # sorted by full name, because the buffers are numbered in this order and the order of the pin handles, which
    # are memory addresses, moved with the size of the environment (runs/r36)
    return [lmap name [lsort [dict keys $pins]] {dict get $pins $name}]
}

# a buffer beside each such pin, driving the input pin or the output's loads
# A pin whose net already holds a buffer of this prefix beside it is left alone, so a round never stacks a second
# buffer on the same pin.
proc kpr_buffer_macro_pins {buffer_cell prefix margin} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set added 0
    foreach pin [kpr_limit_pin_misses macro $margin] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set buffered 0
        foreach other [$net getITerms] {
            set master [[$other getInst] getMaster]
            if {[$master getName] eq $buffer_cell && [llength [$net getITerms]] == 2} {
                set buffered 1
            }
        }
        if {$buffered} continue
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isInputSignal]} {
            set loads [list $pin]
        } else {
            set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        }
        insert_buffer -buffer_cell $buffer_cell -net [$net getName] -load_pins $loads \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name $prefix
        incr added
    }
    return $added
}

# a buffer beside each standard-cell output over its limit, driving the loads farther than far_distance (all loads
# when none is that far), so that the long wire moves to a stronger driver
set driver_pin_margin 0.05
set driver_far_distance 100.0
set driver_buffer sg13g2_buf_8
proc kpr_buffer_driver_pins {buffer_cell prefix margin far_distance} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set added 0
    foreach pin [kpr_limit_pin_misses driver $margin] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        set far {}
        foreach load $loads {
            lassign [[sta::sta_to_db_pin $load] getAvgXY] found load_x load_y
            if {abs($load_x - $x) + abs($load_y - $y) > $far_distance * $units} {
                lappend far $load
            }
        }
        if {[llength $far]} {
            set loads $far
        }
        insert_buffer -buffer_cell $buffer_cell -net [$net getName] -load_pins $loads \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name $prefix
        incr added
    }
    return $added
}
