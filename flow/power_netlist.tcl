source flow/load.tcl

read_db $build/$::env(STAGE).odb
load_libraries
write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $::env(POWER_NETLIST)
