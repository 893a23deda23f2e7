# SPEED GRADE
# The 140 MHz grade runs clk at 7.142 ns; raster_tile_160.func.sdc gives the
# 160 MHz grade's 6.25 ns. The functional mode's constraints are shared.
set clock_period 7.142

source [file join [file dirname [info script]] raster_tile.func_mode.sdc]
