source flow/config.tcl
set build $::env(BUILD_DIR)
set_thread_count $threads
read_db $build/8_route.odb
foreach lib $slow_libs {
    read_liberty $lib
}

# filler
# plain fill only, because the kit's decap cells break Metal1 spacing beside routed wires
filler_placement $fill_cells
global_connect
check_placement

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
