yosys -import
source flow/config.tcl
set build $::env(BUILD_DIR)
set cell_lib [lindex $slow_libs 0]

# kit cells and macros as black boxes
foreach lib $slow_libs {
    read_liberty -lib $lib
}

read_slang --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# generic synthesis, flat
synth -top $design -flatten -noabc
chformal -remove
renames -wire
opt -purge

# registers
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# logic mapped for delay
# the default script turns the solver's 37-bit adders into ripple chains, so map with &nf after choice computation
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -liberty $cell_lib {*}$dont_use_args -constr $build/abc.constr -D $clock_period_ps \
    -script "+strash;&get,-n;&fraig,-x;&put;scorr;strash;&get,-n;&dch,-f;&nf,-D,$clock_period_ps;&put"

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

# checks and reports
tee -o $build/synth_check.txt check
check -assert -mapped
tee -o $build/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
