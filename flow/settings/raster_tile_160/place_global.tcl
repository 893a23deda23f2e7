# The 160 MHz grade takes the 140 MHz grade's settings.
source flow/settings/raster_tile/place_global.tcl

# Every tied input gets a tie cell of its own before placement, and the
# placed ties are merged again by place (flow/place/global.tcl). The
# buffer tree that placement built on the single tie-high net broke the
# slew limit at 17 reset pins at sign-off (tile160-base, 1.33 ns).
set tie_each_input 1
set tie_separation 1.0    ;# um, which also keeps repair from merging the ties again
set tie_fanout     8
set tie_span       80.0   ;# um, width and height of a cluster together
