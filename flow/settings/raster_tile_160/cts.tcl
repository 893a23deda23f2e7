# The 160 MHz grade takes the 140 MHz grade's settings.
source flow/settings/raster_tile/cts.tcl

# The row inputs are repaired to 0.1 ns more hold than their budget, which
# counts from the tile's own mean clock arrival. At the fast corner the
# top's tree clocks the feeder some 0.1 to 0.3 ns ahead of the tiles'
# registers, and flat timing read the feeder into u_tile2's first
# registers at -0.035 ns (top160-f on tile160-d, 294 tile inputs under
# +0.06 ns), where the top's repair on the tile's views had held them to
# its margin. Flat setup into those registers has over 0.6 ns to spare.
# With the reserve (top160-g on tile160-e) flat hold into the tiles is no
# longer among the worst paths, and the worst is +0.016 ns inside the top.
set input_hold_reserve {clk {row_*} 0.1}
