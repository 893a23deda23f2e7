# TREE
# Clock gates are copied so that each copy clocks one leaf cluster.
set clock_gate_master sg13g2_slgcp_1
set clock_gate_sinks  4
set cluster_size    8      ;# sinks a leaf, the fanout limit
set buffer_distance 600.0  ;# um between tree buffers on the trunk
set max_skew        0.15   ;# ns

# No macro inside the tile.
set detached_clock_pins {}
set max_leaf_fanout 6

# REPAIR
set setup_margin 0.05
set hold_margin  0.1
