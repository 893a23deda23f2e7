# The 160 MHz grade takes the 140 MHz grade's settings.
source flow/settings/raster_tile/place_global.tcl

# Every tied input gets a tie cell of its own before placement, and the
# placed ties are merged again by place (flow/place/global.tcl). The
# buffer tree that placement built on the single tie-high net broke the
# slew limit at 17 reset pins at sign-off (tile160-base, 1.33 ns).
# A cluster holds up to the constraints' fanout limit of 8 pins. A tie has
# no timing arc, so a cluster's span costs only wire: at 80 um the clusters
# were halved down to 4, 2 and 1 pins, 447 ties for 2,483 pins, and the
# placed tile came to 61.02% of its core, over the floorplan check's 58 +/-
# 3% (record run tile160-r17a); at 320 um 308 of 313 ties drive 8 pins and
# the placed tile takes 60.8%.
set tie_each_input 1
set tie_separation 1.0    ;# um, which also keeps repair from merging the ties again
set tie_fanout     8
set tie_span       320.0  ;# um, width and height of a cluster together
