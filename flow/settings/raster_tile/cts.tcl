# TREE
# Clock gates are copied so that each copy clocks up to eight registers, the
# fanout limit, that lie within 200 um in width and height together, and the
# builder puts one buffer behind each copy. Copies of four took more power
# than the gating saved, and a copy of eight registers spread over 685 um
# got a subtree of two levels (runs/clock-power.rst).
set clock_gate_master sg13g2_slgcp_1
set clock_gate_sinks  8
set clock_gate_span   200.0   ;# um

# The enable tree's bottom buffers each drive up to eight copies spread over
# some 64 registers, so the smallest is a buf_8. In test mode rst_n runs
# through this tree within the reset's share.
set enable_tree_buffers {sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}
set cluster_size    8      ;# sinks a leaf, the fanout limit
set buffer_distance 600.0  ;# um between tree buffers on the trunk
set max_skew        0.15   ;# ns

# No macro inside the tile.
set detached_clock_pins {}
set max_leaf_fanout 6

# REPAIR
set setup_margin 0.05
set hold_margin  0.03

# TILE CLOCK FEED
set feed_pin_patterns {}
