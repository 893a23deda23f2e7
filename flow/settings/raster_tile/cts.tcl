# TREE
# Clock gates are copied so that each copy clocks up to 48 registers that
# lie within 700 um in width and height together, and the builder puts a
# subtree of one buffer and up to six leaves behind each copy. A copy's own
# clock pin and every buffer ahead of it switch on every cycle, while the
# subtree behind it switches only while the gate is open (a third of the
# cycles of the workload), so fewer and larger copies save power. Copies of
# 48 took the tile from 20.83 to 18.89 mW estimated on the routed trial
# tile-w12, for 0.03 ns more latency at the slowest register
# (runs/power-recovery.rst).
set clock_gate_master sg13g2_slgcp_1
set clock_gate_sinks  48
set clock_gate_span   700.0   ;# um

# The enable tree's bottom buffers each drive up to eight copies that lie
# far apart, so the smallest is a buf_8. In test mode rst_n runs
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
