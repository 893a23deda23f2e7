# FUNCTIONAL MODE OF BOTH SPEED GRADES
# The grade's file sets clock_period before it reads this one.

# MODE
# Scan enable is 0 in functional operation, so every flop loads its data input
# and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Test mode is 0 in functional operation, so the reset reaches the flops only
# through the tile's own reset synchronizer.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] raster_tile.common.sdc]
