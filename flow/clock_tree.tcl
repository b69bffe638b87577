# clock tree built level by level from the registers up
# Every level buffers all loads of a net in groups of at most the fanout, so every register of a clock passes the
# same kinds of stage in the same order.

# splits placed items {x y payload} into groups of at most size, by halving along the longer side of their box
proc kpr_split_groups {items size} {
    set count [llength $items]
    if {$count <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set groups [expr {($count + $size - 1) / $size}]
    set first [expr {$size * (($groups + 1) / 2)}]
    if {$first >= $count} {
        set first [expr {$count / 2}]
    }
    return [concat [kpr_split_groups [lrange $items 0 [expr {$first - 1}]] $size] \
        [kpr_split_groups [lrange $items $first end] $size]]
}

# input pins of a net as placed items, in the order of their names, those of the given masters left out
proc kpr_net_loads {net skip_masters} {
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $skip_masters} continue
        lassign [$iterm getAvgXY] found x y
        lappend items [list $x $y [$inst getName]/[[$iterm getMTerm] getName]]
    }
    return [lsort -index 2 $items]
}

# one level of buffers on a net, each at the centre of its group of loads or at the given point; returns the
# new buffers' names
proc kpr_buffer_level {net_name items buffer_cell prefix size {at {}}} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set names {}
    set index 0
    foreach group [kpr_split_groups $items $size] {
        set sum_x 0.0
        set sum_y 0.0
        foreach item $group {
            set sum_x [expr {$sum_x + [lindex $item 0]}]
            set sum_y [expr {$sum_y + [lindex $item 1]}]
        }
        set members [llength $group]
        set location [list [expr {$sum_x / $members / $units}] [expr {$sum_y / $members / $units}]]
        if {[llength $at]} {
            set location [lmap value $at {expr {double($value) / $units}}]
        }
        set pins [lmap item $group {sta::find_pin [lindex $item 2]}]
        set buffer [insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins $pins -location $location \
            -buffer_name ${prefix}_$index -net_name ${prefix}_$index]
        lappend names [get_full_name $buffer]
        incr index
    }
    return $names
}

# levels below a net, built from the leaves up; each level is {name cell size place}, where place is centre (the
# centre of each group) or driver (beside the net's driver, and left out over a single load)
proc kpr_branch_levels {net_name items levels prefix} {
    set block [ord::get_db_block]
    set names {}
    foreach level $levels {
        lassign $level name cell size place
        set at {}
        if {$place eq "driver"} {
            if {[llength $items] == 1} continue
            lassign [[[$block findNet $net_name] getFirstOutput] getAvgXY] found x y
            set at [list $x $y]
        }
        set names [kpr_buffer_level $net_name $items $cell ${prefix}_$name $size $at]
        set inputs [lmap name $names {string cat $name /A}]
        set items [lmap item [kpr_net_loads [$block findNet $net_name] {}] {
            expr {[lindex $item 2] in $inputs ? $item : [continue]}
        }]
    }
    return $names
}

# trees below the clock gates, each gate first moved to the centre of its registers
proc kpr_build_gate_trees {gate_master gate_output levels} {
    set block [ord::get_db_block]
    set index 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {[[$inst getMaster] getName] ne $gate_master} continue
        set net [[$inst findITerm $gate_output] getNet]
        set items [kpr_net_loads $net {}]
        set count [llength $items]
        set x [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / double($count))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double($count))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        kpr_branch_levels [$net getName] $items $levels clktree_gate$index
        incr index
    }
    return $index
}

# registers without a gate, the levels above the gates and the trunk from the pin
proc kpr_build_clock {port gate_master free_levels upper_cells upper_size trunk_cell trunk_step} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set root [[$block findBTerm $port] getNet]
    set root_name [$root getName]

    kpr_branch_levels $root_name [kpr_net_loads $root [list $gate_master]] $free_levels clktree_${port}_free

    set level 0
    while {[llength [set items [kpr_net_loads $root {}]]] > 1} {
        set cell [lindex $upper_cells [expr {min($level, [llength $upper_cells] - 1)}]]
        kpr_buffer_level $root_name $items $cell clktree_${port}_upper$level $upper_size
        incr level
    }

    lassign [[$block findBTerm $port] getFirstPinLocation] found pin_x pin_y
    lassign [lindex $items 0] root_x root_y load
    set distance [expr {(abs($root_x - $pin_x) + abs($root_y - $pin_y)) / double($units)}]
    # rounded, not ceiled: a root 17 um past three steps took a fourth repeater and 0.2 ns on every register
    set repeaters [expr {max(1, int(round($distance / $trunk_step)))}]
    for {set index $repeaters} {$index >= 1} {incr index -1} {
        set share [expr {double($index - 1) / $repeaters}]
        set x [expr {($pin_x + ($root_x - $pin_x) * $share) / $units}]
        set y [expr {($pin_y + ($root_y - $pin_y) * $share) / $units}]
        set repeater [insert_buffer -buffer_cell $trunk_cell -net $root_name -load_pins [list [sta::find_pin $load]] \
            -location [list $x $y] -buffer_name clktree_${port}_trunk_$index -net_name clktree_${port}_trunk_$index]
        set load [get_full_name $repeater]/A
    }
    puts "clock $port: $level levels above the gates, $repeaters trunk repeaters over [format %.0f $distance] um"
}

# buffer size by load
# Each tree buffer takes the smallest size whose limit covers its load: the input pins plus the wire, estimated
# from the half perimeter of the net's pins.
proc kpr_size_tree_buffers {pattern ladder wire_cap} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $pattern $name]} continue
        set net [[$inst findITerm X] getNet]
        set load 0.0
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
            if {![$iterm isInputSignal]} continue
            set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
            if {![info exists ::kpr_pin_caps($key)]} {
                set ::kpr_pin_caps($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
            }
            set load [expr {$load + $::kpr_pin_caps($key)}]
        }
        set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
        set load [expr {$load + $length * $wire_cap}]
        foreach {cell limit} $ladder {
            if {$limit eq "" || $load <= $limit} break
        }
        if {$cell ne [[$inst getMaster] getName]} {
            replace_cell $name $cell
            incr changed
        }
    }
    return $changed
}

# middle of the arrivals of the registers below a net at the slow corner
proc kpr_register_span {net port} {
    set times {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[string match sg13g2_buf_* [$master getName]]} {
                lappend pending [[$load findITerm X] getNet]
            } elseif {[$load findITerm GCLK] ne "NULL"} {
                lappend pending [[$load findITerm GCLK] getNet]
            } elseif {![$master isBlock]} {
                set found [clock_arrivals [sta::find_pin [$load getName]/[[$iterm getMTerm] getName]]]
                if {[dict exists $found slow $port]} {
                    lappend times [dict get $found slow $port]
                }
            }
        }
    }
    if {![llength $times]} {
        error "no register below [$net getName]"
    }
    set times [lsort -real $times]
    return [expr {([lindex $times 0] + [lindex $times end]) / 2.0}]
}

# delay buffers on the early branches of an upper level
# A buffer of the level whose registers arrive at least one stage before those of the level's latest buffer gets
# that many delay buffers in series at its input, beside it.
proc kpr_delay_level {port level delay_cell stage} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set spans {}
    foreach inst [$block getInsts] {
        if {![string match clktree_${port}_upper${level}_* [$inst getName]]} continue
        dict set spans [$inst getName] [kpr_register_span [[$inst findITerm X] getNet] $port]
    }
    set latest [tcl::mathfunc::max {*}[dict values $spans]]
    set added 0
    foreach name [lsort [dict keys $spans]] {
        set count [expr {int(([dict get $spans $name] - $latest) / -$stage)}]
        lassign [[[$block findInst $name] findITerm A] getAvgXY] found x y
        set load [sta::find_pin $name/A]
        for {set index 0} {$index < $count} {incr index} {
            set net [get_full_name [get_nets -of_objects $load]]
            set buffer [insert_buffer -buffer_cell $delay_cell -net $net -load_pins [list $load] \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                -buffer_name clktree_${port}_delay${level}_$added -net_name clktree_${port}_delay${level}_$added]
            set load [sta::find_pin [get_full_name $buffer]/A]
            incr added
        }
    }
    puts [format "clock %s upper level %d: %d delay buffers, latest registers at %.3f ns" $port $level $added \
        [expr {$latest * 1e9}]]
}
