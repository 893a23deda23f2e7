source flow/common.tcl

read_db $build/$stage.odb
write_verilog $::env(NETLIST)
