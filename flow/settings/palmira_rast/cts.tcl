# TREE
# The tiles' clock pins are sinks with the insertion delay of their timing
# view, which the builder allows for.
set cluster_size    8      ;# sinks a leaf, the fanout limit
set buffer_distance 160.0  ;# um between tree buffers, the builder's least
set max_skew        0.15   ;# ns

# SRAM clock pins, taken off before the tree and hung on the register tree
# after it, on a leaf net of at most this many pins before they join.
set detached_clock_pins {
  {RM_IHPSG13_2P_* A_CLK}
  {RM_IHPSG13_2P_* B_CLK}
}
set max_leaf_fanout 6

# REPAIR
# The SRAM inputs need up to 1.0 ns of hold at the slow corner.
set setup_margin 0.05
set hold_margin  0.1
