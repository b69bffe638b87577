# macro clock lead on routed parasitics
# routing brings the bank slices 0.3 to 0.4 ns closer to the macro clocks than the placement estimate of the clock
# tree stage (runs/r38), so the repair rounds set the lead again on the extraction that they read

# a change must bring a lead this much nearer the target, so that a lead near the edge of the tolerance does not
# swing by one buffer each round
set macro_lead_gain_min 0.02

# clock arrival of each macro clock pin and the mean arrival of its bank slice at the slow corner, in seconds
proc kpr_macro_leads {} {
    set slices {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq $::macro_name} continue
        if {![regexp {^g_bank\[(\d+)\]\.u_bank\.} [get_full_name $cell] -> bank]} continue
        set arrivals [clock_arrivals $pin]
        if {[dict exists $arrivals slow clk]} {
            dict lappend slices $bank [dict get $arrivals slow clk]
        }
    }
    set leads {}
    foreach macro [get_cells -hierarchical -filter "ref_name == $::macro_name" *] {
        set name [get_full_name $macro]
        if {![regexp {^g_bank\[(\d+)\]\.} $name -> bank]} {
            error "no bank index in macro name $name"
        }
        set arrivals [clock_arrivals [sta::find_pin $name/$::macro_clock_pin]]
        if {![dict exists $arrivals slow clk] || ![dict exists $slices $bank]} {
            error "no slow clk arrival at the clock pin or the slice of bank $bank"
        }
        dict set leads $bank [list [dict get $arrivals slow clk] [mean [dict get $slices $bank]]]
    }
    if {[dict size $leads] == 0} {
        error "no macro of $::macro_name found"
    }
    return [lsort -integer -stride 2 $leads]
}

# buffer beside the macro clock pin of a bank and the delay buffers before it, from the trunk side, found by the
# names that the clock tree stage gave their nets; the pin buffer is "" once a round has taken it out
proc kpr_macro_branch {bank} {
    set block [ord::get_db_block]
    set net [$block findNet macro_clock_$bank]
    if {$net eq "NULL"} {
        error "no net macro_clock_$bank"
    }
    set pin_buffer ""
    set driver [[$net getFirstOutput] getInst]
    if {[string match macro_clock_buffer_* [$driver getName]]} {
        set pin_buffer $driver
        set net [[$driver findITerm A] getNet]
    }
    set delays {}
    while {[string match macro_clock_delay_${bank}_* [$net getName]]} {
        set driver [[$net getFirstOutput] getInst]
        set delays [linsert $delays 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match macro_clock_repeater_${bank}_* [$driver getName]]} {
        error "branch of bank $bank does not start at a repeater: [$driver getName] drives [$net getName]"
    }
    return [list $pin_buffer $delays]
}

proc kpr_stage_delay {inst} {
    set name [$inst getName]
    set input [dict get [clock_arrivals [sta::find_pin $name/A]] slow clk]
    set output [dict get [clock_arrivals [sta::find_pin $name/X]] slow clk]
    return [expr {$output - $input}]
}

# changes that bring each lead off the target by more than the tolerance back to it:
# {bank {lead change predicted}}, change being the number of delay buffers to add (negative to remove), or pin
# A late branch loses delay buffers from the pin end, each taking its own delay with it, and an early one gains
# buffers of the mean delay of its own or of the stage setting.
# A late branch without delay buffers loses the buffer beside the pin (change pin), and its last repeater drives
# the pin. In r38 bank 0 had no delay buffer and stayed 0.1 ns late, and the largest cell beside the pin made it
# later still, since its input loads the last 450 um of the branch.
proc kpr_macro_lead_plan {} {
    set target [expr {$::macro_clock_lead * 1e-9}]
    set tolerance [expr {$::macro_clock_tolerance * 1e-9}]
    set gain_min [expr {$::macro_lead_gain_min * 1e-9}]
    set plan {}
    dict for {bank times} [kpr_macro_leads] {
        lassign $times macro slices
        set lead [expr {$slices - $macro}]
        set error [expr {$lead - $target}]
        if {abs($error) <= $tolerance} continue
        lassign [kpr_macro_branch $bank] pin_buffer delays
        if {$pin_buffer eq ""} continue
        set stage_delays [lmap inst $delays {kpr_stage_delay $inst}]
        set best 0
        set best_lead $lead
        if {$error < 0 && ![llength $delays]} {
            set best pin
            set best_lead [expr {$lead + [kpr_stage_delay $pin_buffer]}]
        } elseif {$error < 0} {
            set gain 0.0
            for {set count 1} {$count <= [llength $delays]} {incr count} {
                set gain [expr {$gain + [lindex $stage_delays end-[expr {$count - 1}]]}]
                if {abs($lead + $gain - $target) < abs($best_lead - $target)} {
                    set best -$count
                    set best_lead [expr {$lead + $gain}]
                }
            }
        } else {
            set stage [expr {[llength $stage_delays] ? [mean $stage_delays] : $::macro_clock_stage * 1e-9}]
            set best [expr {int(round($error / $stage))}]
            set best_lead [expr {$lead - $best * $stage}]
        }
        if {$best ne "0" && abs($best_lead - $target) < abs($error) - $gain_min} {
            dict set plan $bank [list $lead $best $best_lead]
        }
    }
    return $plan
}

# carries out the plan; returns the number of instances added or removed
proc kpr_macro_lead_apply {plan} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set edits 0
    dict for {bank entry} $plan {
        lassign $entry lead change predicted
        lassign [kpr_macro_branch $bank] pin_buffer delays
        set pin_name [$pin_buffer getName]

        # buffer beside the pin out
        # The last repeater drives the clock net of the macro in its place, and a diode goes beside the macro pin
        # as beside the macro's signal inputs, because the net now reaches the pin over the whole last hop.
        if {$change eq "pin"} {
            set input_net [[$pin_buffer findITerm A] getNet]
            set driver [$input_net getFirstOutput]
            set clock_net [$block findNet macro_clock_$bank]
            odb::dbInst_destroy $pin_buffer
            $driver disconnect
            odb::dbNet_destroy $input_net
            $driver connect $clock_net
            foreach iterm [$clock_net getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    lassign [$iterm getAvgXY] found x y
                }
            }
            set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::antenna_cell] macro_antenna_clock_$bank]
            [$diode findITerm A] connect $clock_net
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            incr edits 2
            puts [format "macro clock lead of bank %d: %.3f ns, buffer beside the pin taken out for %.3f ns" $bank \
                [expr {$lead * 1e9}] [expr {$predicted * 1e9}]]
            continue
        }

        # delay buffers out from the pin end
        for {set count 0} {$count < -$change} {incr count} {
            set inst [lindex $delays end-$count]
            set input_net [[$inst findITerm A] getNet]
            set output_net [[$inst findITerm X] getNet]
            foreach iterm [$output_net getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $input_net
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output_net
            incr edits
        }

        # delay buffers in beside the pin
        lassign [[$pin_buffer findITerm A] getAvgXY] found x y
        for {set count 0} {$count < $change} {incr count} {
            set index [expr {[llength $delays] + $count}]
            set net [[$pin_buffer findITerm A] getNet]
            insert_buffer -buffer_cell $::macro_clock_delay_buffer -net [$net getName] \
                -load_pins [list [sta::find_pin $pin_name/A]] \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                -buffer_name macro_clock_delay_${bank}_$index -net_name macro_clock_delay_${bank}_$index
            incr edits
        }
        puts [format "macro clock lead of bank %d: %.3f ns, %+d delay buffers for %.3f ns" $bank [expr {$lead * 1e9}] \
            $change [expr {$predicted * 1e9}]]
    }
    return $edits
}
