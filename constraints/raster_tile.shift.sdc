set clock_period 40.0

# MODE
# Scan enable is 1 while the chains shift, so every flop loads its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode is 1 while the chains shift, so the reset synchronizer is bypassed
# and rst_n reaches the flops straight from its port.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] raster_tile.common.sdc]
