# usage: CORNER=slow|typ|fast CLOCK_TREE_SPEF=8_route [CLOCK_TREE_KIT_DIR=dir] openroad -exit scripts/report_clock_tree.tcl
# writes $BUILD_DIR/clock_tree_$CORNER.tsv for scripts/clock_tree_summary.py
# one corner a session, because a second corner's libraries change the first one's clock latencies
source flow/config.tcl
source scripts/report_clocks.tcl
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set spef $::env(CLOCK_TREE_SPEF)
set_thread_count $threads
read_db $build/final.odb

# libraries and parasitics of the corner
switch $corner {
    slow {set libs $slow_libs}
    fast {set libs $fast_libs}
    typ {
        set libs [lmap lib $slow_libs {string map {slow_1p08V_125C typ_1p20V_25C} $lib}]
    }
    default {error "unknown corner $corner"}
}
# the ECO database is timed with the updated kit's cell libraries, as its hand-off views are
if {[info exists ::env(CLOCK_TREE_KIT_DIR)] && $::env(CLOCK_TREE_KIT_DIR) ne ""} {
    set libs [lmap lib $libs {
        expr {[string match sg13g2_stdcell_* [file tail $lib]] ? "$::env(CLOCK_TREE_KIT_DIR)/[file tail $lib]" : $lib}
    }]
}
define_corners $corner
foreach lib $libs {
    if {![file exists $lib]} {
        error "library $lib not found"
    }
    read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
# the parasitics are read before func.sdc, which picks its port delay reference from the clock arrivals as it is
# read. Picked on unloaded wires, the reference was 31 ps early at the fast corner of r38 and every input hold 30 ps low.
read_spef [expr {$corner eq "typ" ? "$build/$spef.spef" : "$build/$spef.$corner.spef"}]
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set output $build/clock_tree_$corner.tsv
set stream [open $output.new w]
puts $stream [join [list corner $corner $build/final.odb $spef] \t]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc microns {value} {
    return [format %.1f [expr {double($value) / $::units}]]
}
proc nanoseconds {value} {
    return [format %.4f [expr {$value * 1e9}]]
}

# regions of the floorplan
# the re-entrant corner is the core corner under the notch, and each arm is the box of its macros with their halo,
# stretched to the core edges that the arm is flush with
set core [$block getCoreArea]
set die [$block getDieArea]
set notches {}
foreach obstruction [$block getObstructions] {
    if {[$obstruction isSystemReserved]} {
        set box [$obstruction getBBox]
        lappend notches [list [$box xMin] [$box yMin]]
    }
}
set notches [lsort -unique $notches]
if {[llength $notches] != 1} {
    error "expected one notch, found [llength $notches]"
}
lassign [lindex $notches 0] notch_x notch_y
set corner_x [expr {$notch_x - ([$core xMin] - [$die xMin])}]
set corner_y [expr {$notch_y - ([$core yMin] - [$die yMin])}]
set halo [expr {round($macro_halo * $units)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {g_bank\\?\[(\d+)} [$inst getName] -> bank]} {
        error "no bank index in macro name [$inst getName]"
    }
    set box [$inst getBBox]
    dict set macro_boxes $bank [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc arm_box {scales} {
    set boxes {}
    foreach scale $scales {
        foreach bank [list [expr {2 * $scale}] [expr {2 * $scale + 1}]] {
            if {![dict exists $::macro_boxes $bank]} {
                error "no macro of bank $bank"
            }
            lappend boxes [dict get $::macro_boxes $bank]
        }
    }
    return [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $::halo}] \
        [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $::halo}] \
        [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $::halo}] \
        [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $::halo}]]
}
set south_box [arm_box $south_arm_scales]
lset south_box 1 [$core yMin]
lset south_box 2 [$core xMax]
set west_box [arm_box $west_arm_scales]
lset west_box 0 [$core xMin]
lset west_box 3 [$core yMax]
puts $stream [join [list region south_arm {*}[lmap value $south_box {microns $value}]] \t]
puts $stream [join [list region west_arm {*}[lmap value $west_box {microns $value}]] \t]
puts $stream [join [list region corner [microns $corner_x] [microns $corner_y]] \t]
proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}
proc region {x y} {
    if {[inside $x $y $::south_box]} {return south_arm}
    if {[inside $x $y $::west_box]} {return west_arm}
    if {$x >= $::corner_x} {return south_band}
    if {$y >= $::corner_y} {
        return [expr {$x <= [lindex $::west_box 2] ? "west_band" : "west_open"}]
    }
    return hub
}

# clock tree from each clock port
# buffers and clock gates are followed to their outputs; flop and macro clock pins end a branch
proc sta_pin {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no timing pin $name"
    }
    return $pin
}
proc late_arrival {pin clock} {
    set arrivals [clock_arrivals $pin]
    if {![dict exists $arrivals $::corner $clock]} {
        error "no $clock arrival at [get_full_name $pin]"
    }
    return [dict get $arrivals $::corner $clock]
}
set stages 0
set sinks 0
foreach clock {clk hclk} {
    set bterm [$block findBTerm $clock]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set root_y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $stream [join [list clock_pin $clock [microns $root_x] [microns $root_y]] \t]

    # each pending entry: net, chain of stages, gate, level, path length, cell delay
    set pending [list [list [$bterm getNet] {} - 0 0 $root_x $root_y 0.0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net chain gate level length from_x from_y cell_delay
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq $antenna_cell} continue
            lassign [$iterm getAvgXY] found x y
            set hop [expr {abs($x - $from_x) + abs($y - $from_y)}]
            set reach [expr {$length + $hop}]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_slgcp_* $master]} {
                set gated [string match sg13g2_slgcp_* $master]
                if {$gated && [[$iterm getMTerm] getName] ne "CLK"} {
                    error "clock net [$net getName] reaches [$inst getName] on [[$iterm getMTerm] getName]"
                }
                set driver [$inst findITerm [expr {$gated ? "GCLK" : "X"}]]
                set input_time [late_arrival [sta_pin $iterm] $clock]
                set output_time [late_arrival [sta_pin $driver] $clock]
                puts $stream [join [list stage $clock [$inst getName] $master $level [nanoseconds $input_time] \
                    [nanoseconds $output_time] [microns $x] [microns $y] [region $x $y]] \t]
                incr stages
                set next_net [$driver getNet]
                if {$next_net eq "NULL"} continue
                lappend pending [list $next_net [concat $chain [list [$inst getName]]] \
                    [expr {$gated ? [$inst getName] : $gate}] [expr {$gated ? $level : $level + 1}] $reach $x $y \
                    [expr {$cell_delay + $output_time - $input_time}]]
                continue
            }
            set pin_name [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock] && $pin_name eq $macro_clock_pin} {
                set kind macro
            } elseif {[string match sg13g2_sdf* $master] && $pin_name eq "CLK"} {
                set kind flop
            } else {
                error "clock net [$net getName] reaches $master [$inst getName]/$pin_name"
            }
            set time [late_arrival [sta_pin $iterm] $clock]
            set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
            puts $stream [join [list sink $clock $kind [$inst getName] [nanoseconds $time] $level $gate \
                [region $x $y] [microns $x] [microns $y] [microns $distance] [microns $reach] \
                [nanoseconds $cell_delay] [join [concat $chain [list [$inst getName]]] " "]] \t]
            incr sinks
        }
    }
}
puts "clock tree: $stages buffers and gates, $sinks sinks"

# cells and area
set cell_area 0.0
set groups {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {[string match hold* $name]} {
        set group hold
    } elseif {[regexp {^(clktree_|clkbuf_|delaybuf_|clock_slew_buffer_|macro_clock_)} $name]} {
        set group clock_tree
    } else {
        continue
    }
    dict set groups $group [$master getName] [expr {[dict exists $groups $group [$master getName]] ? \
        [dict get $groups $group [$master getName]] + 1 : 1}]
    dict set area_of [$master getName] $area
}
puts $stream [join [list cell_area [format %.1f $cell_area]] \t]
dict for {group masters} $groups {
    dict for {master count} $masters {
        puts $stream [join [list cells $group $master $count [format %.1f [expr {$count * [dict get $area_of $master]}]]] \t]
    }
}

# hold cells by name, for the summary to compare the two databases
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        puts $stream [join [list hold_cell [$inst getName] [[$inst getMaster] getName]] \t]
    }
}

# power of the hold cells, the clock tree and the block
# no activity file is read, so the figures are vectorless: OpenSTA's default input activity, propagated
set scene [sta::cmd_scene]
foreach group {hold clock_tree} {
    set sums {0.0 0.0 0.0 0.0}
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        switch $group {
            hold {if {![string match hold* $name]} continue}
            clock_tree {
                if {![regexp {^(clktree_|clkbuf_|delaybuf_|clock_slew_buffer_|macro_clock_)} $name]} continue
            }
        }
        set cell [sta::find_instance $name]
        if {$cell eq "NULL" || $cell eq ""} {
            error "no timing instance $name"
        }
        set sums [lmap sum $sums value [sta::instance_power $cell $scene] {expr {$sum + $value}}]
        incr count
    }
    puts $stream [join [list power $group $count {*}[lmap value $sums {format %.6e $value}]] \t]
}
puts $stream [join [list power all [llength [get_cells *]] {*}[lmap value [lrange [sta::design_power $scene] 0 3] \
    {format %.6e $value}]] \t]

# reference registers of the port delays
# the summary checks that the register the constraints picked is still the one nearest the mean on the timed design
set picked [array names ::clock_arrival::chosen]
foreach clock {clk hclk} {
    set keys [lsearch -all -inline -glob $picked $clock,*]
    if {[llength $keys] != 1} {
        error "expected one port delay reference of $clock, found [llength $keys]"
    }
    set pin $::clock_arrival::chosen([lindex $keys 0])
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock $corner]
    set mean [dict get [lindex [::clock_arrival::measure $clock] 2] $corner]
    set nearest [get_full_name [lindex [at_mean_arrival $clock] end]]
    puts $stream [join [list reference $clock [get_full_name $pin] [nanoseconds $arrival] [nanoseconds $mean] \
        $nearest] \t]
}

# worst hold paths
# the launch clock is the early arrival at the launching clock pin, and the capture clock the late one, as the check
# takes them; a path from an input port has no launch clock pin
proc early_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise min]
    set found ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {\(clock prop\)} [$path tag]]} continue
        if {$found eq "" || [$path arrival] < $found} {
            set found [$path arrival]
        }
    }
    $paths finish
    return $found
}
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
}
set ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [$path_end slack] $path_end]
}
set rank 0
foreach entry [lrange [lsort -real -index 0 $ends] 0 9] {
    set path_end [lindex $entry 1]
    incr rank
    set path [$path_end path]
    set start_pin [[$path start_path] pin]
    set launch_pin -
    set launch -
    if {![sta::Pin_is_top_level_port $start_pin]} {
        set cell [get_full_name [get_cells -of_objects $start_pin]]
        foreach name [list $cell/CLK $cell/$macro_clock_pin] {
            if {[dict exists $clock_pins $name]} {
                set launch_pin $name
                set launch [nanoseconds [early_arrival [sta::find_pin $name]]]
            }
        }
        if {$launch_pin eq "-"} {
            error "no launch clock pin for [get_full_name $start_pin]"
        }
    }
    set hold_cells 0
    foreach pin [$path pins] {
        if {[get_property $pin direction] eq "output" && [string match hold* [get_full_name [get_cells -of_objects $pin]]]} {
            incr hold_cells
        }
    }
    set capture [$path_end target_clk_path]
    puts $stream [join [list hold_path $rank [get_full_name $start_pin] [get_full_name [$path_end pin]] \
        [nanoseconds [$path_end slack]] $launch_pin $launch [get_full_name [$capture pin]] \
        [nanoseconds [$capture arrival]] [get_name [$path_end target_clk]] $hold_cells] \t]
}
# clocks of the worst hold path through each hold cell, at the corner where hold binds
if {$corner eq "fast"} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match hold* $name]} continue
        set path_end [lindex [find_timing_paths -path_delay min -through [sta::find_pin $name/X]] 0]
        if {$path_end eq ""} {
            puts $stream [join [list hold_cell_path $name - - - -] \t]
            continue
        }
        set start_pin [[[$path_end path] start_path] pin]
        set launch -
        if {![sta::Pin_is_top_level_port $start_pin]} {
            set cell [get_full_name [get_cells -of_objects $start_pin]]
            foreach pin_name [list $cell/CLK $cell/$macro_clock_pin] {
                if {[dict exists $clock_pins $pin_name]} {
                    set launch [nanoseconds [early_arrival [sta::find_pin $pin_name]]]
                }
            }
        }
        set capture [$path_end target_clk_path]
        puts $stream [join [list hold_cell_path $name [nanoseconds [$path_end slack]] $launch \
            [nanoseconds [$capture arrival]] [get_full_name [$path_end pin]]] \t]
    }
}
puts $stream end
close $stream
file rename -force $output.new $output
