# Every port that switches gets a buffer of its own beside its pin, which
# the sign-off command asks for. The clock, scan enable and test mode
# ports are left out by the command, the first for the clock tree and the
# others for their case analysis.
set port_buffer   sg13g2_buf_4

# Setup repair on the placement, with ideal clocks. The margin leaves room
# for what the clock tree and routing lose.
set repair_setup  1
set setup_margin  0.1

# Power drawn by each hardened block in the IR analysis, in watts. The
# tile's figure is its own placed estimate at default activity (run tile-f),
# since its timing view carries no power.
set block_power {raster_tile 0.141}

# Reset trees: a source whose buffers reach at least this many reset pins
# gets a tree of its own.
set reset_pins          {RESET_B}
set reset_tree_least    32
set reset_tree_inverter sg13g2_inv_4

# The clear of status_ack goes ahead of the counts' clears (the reset race
# of revision C, make reset-race).
set reset_early_pins {u_bridge.status_ack*/RESET_B}

# The scan outputs' own buffers beside the chains' last flops, kept from the
# port repeaters on.
set kept_branches scan_out_buffer_*
