# West region for the queue, decoder, reciprocal unit, feeder and registers.
set west_width   780.0

# The tiles stand 25 um apart, and the column starts on a whole number of
# Metal3 tracks from the die edge.
set tile_gap     25.0
set edge_margin  20.16

# East of the SRAM pairs, a strip for the drain control beside the bitmap
# handshake pins and for the buffers towards the bitmap data pins.
set strip_width  60.0
set drain_height 200.0   ;# um of the strip that the drain control is held to

# Keep-out around every macro, which keeps cells off the macro edges and pins.
set macro_halo   8.0

# The upright queue SRAM keeps this far below the lowest west pin, beyond its halo.
set queue_pin_clearance 20.0

# The core grid's TopMetal1 VDD stripes (flow/grid/palmira_rast.tcl): their
# pitch, and the first one's centre from the core's west edge.
set vdd_stripe_pitch  60.0
set vdd_stripe_offset 45.0

# Repeater rows between the tile rows stand this close to the macros.
set row_clearance 2.0

