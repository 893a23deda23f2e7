# The west region is mostly empty, while the east column is nearly full. At
# a lower target the placer pushes merge-slice cells out of the east column,
# over the tiles, into the west region.
set place_density 0.75

# Timing-driven placement is left off at the top. Its trial buffers land on
# the tiles and drag the merge slices' dose registers with them, and the
# legalizer then throws those cells 1,200 um to either side of the tile
# column. Placement runs on to 3 % overflow for the same reason, and the
# repairs after it take care of timing.
set place_options {-overflow 0.03}

# The feeder's output registers stand beside their row pins in a strip along
# the tile column, and every net from the feeder's datapath reaches them
# from the west. Packed to the placement's density, that strip overflowed
# Metal2 (trial fp-d). Two free sites on each side spread them out.
set place_padding {u_feeder.g_tile* 2 2}
