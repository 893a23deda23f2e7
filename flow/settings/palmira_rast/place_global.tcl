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
