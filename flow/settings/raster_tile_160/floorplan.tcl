# The 160 MHz grade takes the 140 MHz grade's settings.
source flow/settings/raster_tile/floorplan.tcl

# The outline is the 140 MHz grade's (2,084.16 x 440.00 um), so that the
# top's floorplan and pins serve both grades.
set tile_width 2084.16

# Synthesis at 6.25 ns moves the pin placer's choice of dose pin places, so
# every signal pin comes from release 1.6's tile (scripts/lef_pin_list.py)
# and either grade's tile fits the top.
set tile_pin_list runs/release-1.6-tile.pins
