# The top's ports are driven and loaded as the constraints say, with no
# buffers of their own.
set port_buffer   ""

# Setup repair on the placement, with ideal clocks. The margin leaves room
# for what the clock tree and routing lose.
set repair_setup  1
set setup_margin  0.1

# Power drawn by each hardened block in the IR analysis, in watts. The
# tile's figure is its own placed estimate at default activity (run tile-f),
# since its timing view carries no power.
set block_power {raster_tile 0.141}
