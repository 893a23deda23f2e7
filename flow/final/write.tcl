source flow/common.tcl

read_libraries
read_db $build/$::env(STAGE).odb
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
