# Every port gets a buffer of its own beside its pin. At the top a dose
# output drives up to 700 um of wire into the merge channel, which the flop
# behind it could not, and each input then loads the feeder with one pin.
set port_buffer   sg13g2_buf_4

# Setup repair on the placement, with ideal clocks. The margin leaves room
# for what the clock tree and routing lose.
set repair_setup  1
set setup_margin  0.1

# No hardened blocks inside the tile.
set block_power {}

# Reset trees: a source whose buffers reach at least this many reset pins
# gets a tree of its own.
set reset_pins          {RESET_B}
set reset_tree_least    32
set reset_tree_inverter sg13g2_inv_4
set reset_early_pins    {}
