# TREE
set cluster_size    8      ;# sinks a leaf, the fanout limit
set buffer_distance 160.0  ;# um between tree buffers, the builder's least
set max_skew        0.15   ;# ns

# No macro inside the tile.
set detached_clock_pins {}
set max_leaf_fanout 6

# REPAIR
set setup_margin 0.05
set hold_margin  0.1
