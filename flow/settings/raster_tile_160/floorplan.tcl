# The 160 MHz grade takes the 140 MHz grade's settings.
source flow/settings/raster_tile/floorplan.tcl

# The outline is the 140 MHz grade's (2,084.16 x 440.00 um), so that the
# top's floorplan and pins serve both grades.
set tile_width 2084.16
