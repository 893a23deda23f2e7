# The 160 MHz grade takes the 140 MHz grade's settings.
source flow/settings/raster_tile/cts.tcl
