# usage: CORNER=slow|typ|fast openroad -exit scripts/report_clock_corner.tcl
# one corner a session, because a second corner's libraries change the first one's clock latencies
source flow/config.tcl
source scripts/report_clocks.tcl
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set_thread_count $threads
read_db $build/final.odb

switch $corner {
    slow {set libs $slow_libs}
    fast {set libs $fast_libs}
    typ {
        set libs [lmap lib $slow_libs {string map {slow_1p08V_125C typ_1p20V_25C} $lib}]
    }
    default {error "unknown corner $corner"}
}
define_corners $corner
foreach lib $libs {
    if {![file exists $lib]} {
        error "library $lib not found"
    }
    read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
# the routed block's extraction, with the corner's capacitance scaling (nominal at the typical corner)
# it is read ahead of the constraints, which pick their port delay reference from the clock arrivals as they are read
read_spef [expr {$corner eq "typ" ? "$build/8_route.spef" : "$build/8_route.$corner.spef"}]
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
report_clocks $macro_name $bank_slice_pattern $build/clocks_$corner.txt
