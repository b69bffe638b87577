# usage: VIEW=flow|platform SPEF=file DB=file openroad -exit scripts/slack_views.tcl
# slow-corner setup slack of a routed database under one Liberty view and one SPEF, to compare the flow's timing
# with the sign-off's; VIEW=flow reads the kit's libs.ref standard cells, VIEW=platform the flow platform's copies
source flow/config.tcl
foreach name {VIEW SPEF DB} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
switch $::env(VIEW) {
    flow {set libs [list $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib [lindex $slow_libs 1]]}
    platform {set libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib [lindex $slow_libs 1]]}
    default {error "unknown view $::env(VIEW)"}
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
puts [format "view %s spef %s setup_wns_ns %.3f setup_tns_ns %.2f" $::env(VIEW) [file tail $::env(SPEF)] \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
