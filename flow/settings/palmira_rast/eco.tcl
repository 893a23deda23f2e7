# FUNCTIONAL ECO
# The patch goes onto the routed database of the last layout stage.
set start_stage 13_eco

# LONG WIRES
# A net with more pins than this belongs to a tree of the start, which has
# its own repeaters, so the patch adds none to it.
set far_fanout 12

set full_net_penalty 100.0      ;# um, added to a start net that already drives eight loads
set legal_displacement {400 40} ;# um, x and y

# CLOCK LEAVES
# A new flop joins a leaf of the tree only within this reach of the leaf's
# buffer, so that its clock arrives with its neighbours'.
set leaf_reach 60.0   ;# um

# New registers go beside the start registers named here, on a grid of
# place_columns. The stall count sits by the bitmap port on the east edge,
# because bmp_ready leaves 3.34 ns of the clk period inside the block; the
# snapshot word and its copy join the other snapshot words and copies in
# the north-west corner.
set register_places {
  u_bridge.bmp_stall_count*   u_drain.bmp_valid*
  u_bridge.status_bmp_stalls* u_bridge.status_stripe_count*
  u_regs.bmp_stalls_copy*     u_regs.stripe_copy*
}
set place_columns 4
set place_pitch_x 10.0   ;# um
set place_pitch_y 3.78   ;# um, one row

# VALUES FROM THE START
# A new pin joins a net of the start within this reach; farther pins get a
# fanout tree of their own. A buffer or inverter ahead of a net counts as
# this much distance, so that a late copy deep in a repair's buffers, such
# as the drain's stall term behind four of them, is taken only when it is
# far nearer.
set value_reach   100.0   ;# um
set depth_penalty 150.0   ;# um

# SCAN CHAINS
# New flops per chain, at most: the longest clk chain then grows from 244
# to 260 flops.
set chain_gain_limit 16

# PICTURES
# The new cells, and the two places where most of them stand: the stall
# count by the bitmap port and the register block in the north-west corner.
set eco_picture_cells {eco_* u_bridge.bmp_stall_count* u_bridge.status_bmp_stalls* u_regs.bmp_stalls_copy*}
set eco_picture_areas {
  east      {3380 850 3651 1450}
  northwest {380 1400 780 1875}
}
set eco_picture_resolution 0.5   ;# um a pixel

# REPAIR
# Only the patch's cells can change, so its setup repair aims further than
# the layout stages' 0.05 ns: the sign-off extraction reads the new count's
# carry chain some 0.1 ns slower than the stage's wires do.
set eco_setup_margin 0.3   ;# ns
