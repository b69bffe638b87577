# usage: BUILD_DIR=... CHECK_CORNER=slow|typ|fast CHECK_SPEF=8_route CHECK_SDC=file.sdc [HANDOFF_KIT_DIR=...]
#        sta -no_init -no_splash -exit scripts/check_sdc.tcl, or with CHECK_DATABASE=final.odb in openroad
source flow/config.tcl
set build $::env(BUILD_DIR)
set corner $::env(CHECK_CORNER)

proc figure {value} {
    if {abs($value) > 1e20} {
        return inf
    }
    return [format %.6f $value]
}

# libraries of the corner, as for the timing models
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
foreach lib $libs {
    if {![file exists $lib]} {
        error "library $lib not found"
    }
    read_liberty $lib
}

# netlist and parasitics
# the source constraints are read in OpenROAD on the final database, because the sign-off's helper finds the macros
# only through OpenDB; in plain OpenSTA it counts the ten SRAM clock pins among the registers and places the port
# delays against another register
if {[info exists ::env(CHECK_DATABASE)]} {
    read_db $::env(CHECK_DATABASE)
} else {
    read_verilog $build/final.v
    link_design $design
}
set spef $::env(CHECK_SPEF)
read_spef [expr {$corner eq "typ" ? "$build/$spef.spef" : "$build/$spef.$corner.spef"}]

# constraints
# the sign-off's helper counts port delays from the tree only once the tree is built
puts "begin read_sdc"
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
puts "end read_sdc"

# figures
puts "setup [figure [worst_slack -max]]"
puts "hold [figure [worst_slack -min]]"
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction in {power ground}} continue
    set setup [figure [get_property $port slack_max]]
    set hold [figure [get_property $port slack_min]]
    puts "port [get_full_name $port] $direction $setup $hold"
}
set constrained 0
foreach pin [sta::endpoints] {
    if {[get_property $pin slack_max] < 1e20 || [get_property $pin slack_min] < 1e20} {
        incr constrained
    }
}
puts "endpoints $constrained"
