source flow/config.tcl
set build $::env(BUILD_DIR)
set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
read_db $build/final.odb

# libraries and parasitics of the corner
# the sign-off times each corner in a session of its own, and its port delays count from the register nearest the
# mean clock arrival of that corner. That is a different register at each corner, and on clk the register of one
# corner is 9 to 28 ps off the mean of another (r33), so one file is written for each corner.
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
define_corners $corner
foreach lib $libs {
    if {![file exists $lib]} {
        error "library $lib not found"
    }
    read_liberty -corner $corner $lib
}
set spef [expr {[info exists ::env(SDC_SPEF)] ? $::env(SDC_SPEF) : "8_route"}]
read_spef [expr {$corner eq "typ" ? "$build/$spef.spef" : "$build/$spef.$corner.spef"}]

# constraints after the clock tree
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
foreach clock {clk hclk} {
    set reference [get_full_name [lindex [at_mean_arrival $clock] end]]
    puts "$clock: mean arrival [format %.4f [mean_clock_arrival $clock]] ns, port delays against $reference"
}
write_sdc -no_timestamp -digits 6 $::env(SDC_OUT)
