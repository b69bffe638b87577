source flow/config.tcl
source flow/corners.tcl
set a1 $::env(A1_DIR)
set kit $::env(KIT_UPDATE_DIR)
set workdir_before [kpr_workdir_files]
read_db $a1/final.odb

# updated kit
define_corners slow fast
foreach corner {slow fast} libs [list $slow_libs $fast_libs] {
    foreach lib $libs {
        if {[string match sg13g2_stdcell_* [file tail $lib]]} {
            set lib $kit/[file tail $lib]
        }
        read_liberty -corner $corner $lib
    }
}
write_verilog $a1/final.v

# antennas of the whole block
# the routing session saw the new wires alone, without the upper wiring that each changed net keeps
if {[check_antennas -report_file $a1/antennas_final.rpt]} {
    error "antenna violations in $a1/final.odb ($a1/antennas_final.rpt)"
}

# parasitics for the hand-off
# the database and the DEF are written before this, because the extraction drops the router's patches
set rcx_rules $kit/IHP_rcx_patterns.rules
kpr_extract $a1 final

kpr_workdir_report $workdir_before $a1/final_workdir.txt
