# SPEED GRADE
# The 160 MHz grade runs clk at 6.25 ns; raster_tile.func.sdc gives the
# 140 MHz grade's 7.142 ns. The functional mode's constraints are shared.
set clock_period 6.25

source [file join [file dirname [info script]] raster_tile.func_mode.sdc]
