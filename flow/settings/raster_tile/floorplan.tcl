# The tile is as tall as one SRAM pair with its merge channel, since the pair
# stands level with the tile at the top. Its width comes from the synthesized
# area.
set tile_height  440.0
set utilization  0.58
set scan_growth  14.5   ;# um2 that a flop gains as its scan twin
set reset_guide  40.0   ;# um, side of the square that holds the reset synchronizer
