# TREE
# Clock gates are copied so that each copy clocks up to eight registers, the
# fanout limit, that lie together, and the builder puts one buffer behind
# each copy. Copies of four took more power than the gating saved. The
# tile's limit on a copy's span is not set here: with it, 943 copies in
# place of 868 took the top's tree 0.6 ns later on the same placement
# (runs/clock-power.rst).
set clock_gate_master sg13g2_slgcp_1
set clock_gate_sinks  8
set clock_gate_span   0   ;# um, no limit

# The enable tree's bottom buffers each drive up to eight copies spread over
# some 64 registers, so the smallest is a buf_8. In test mode rst_n runs
# through this tree within the reset's share.
set enable_tree_buffers {sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}
# The tiles' clock pins are sinks with the insertion delay of their timing
# view, which the builder allows for.
set cluster_size    6      ;# sinks a leaf, leaving room for SRAM clock pins

# The builder picks the tree's cells itself. On top-am's placement its own
# choice took 16 levels and 3.0 to 3.14 ns, and a list of buf_8 and buf_16
# 14 levels and 2.34 to 2.45 ns, for 32.1 mW of clock power against 24.4.
# With release 1.3's pins (trials top-an0 to top-an6, runs/clock-entry.rst)
# the list took 20 levels and 2.80 to 2.96 ns, and the builder's own choice
# 17 levels, 2.49 to 2.62 ns and 0.125 ns of skew, at 24.8 mW estimated
# against 30.6 mW for the list.
set buffer_distance 600.0  ;# um between tree buffers on the trunk
set max_skew        0.15   ;# ns

# SRAM clock pins, taken off before the tree and hung on the register tree
# after it, on a leaf net of at most this many pins before they join.
set detached_clock_pins {
  {RM_IHPSG13_2P_* A_CLK}
  {RM_IHPSG13_2P_* B_CLK}
}
set max_leaf_fanout 7

# TILE CLOCK FEED
# The tiles' registers lie 1.232 ns behind their clock pin on average at the
# slow corner (clock report of the routed tile, run tile-t). Buffers ahead
# of the tile pins on the routed top trim each pin to its aim on extracted
# wires (feed trim in the ECO stage), and can only add delay, so this stage
# aims 0.3 ns early. On top-am, where the feed was balanced at this stage
# alone, the routed tiles' registers came up to 0.17 ns early and the tile
# pins spread over 0.11 ns. The repeaters are buf_8: with buf_16 the top's
# clock network took 24.46 mW (run top-an) and with buf_8 24.13 mW (trial
# top-an13), against release 1.3's 24.39 mW, for a feed 0.14 ns slower at
# this stage, inside the early aim.
set feed_pin_patterns {u_tile*/clk}
set feed_clock        clk
set feed_tile_latency 1.232   ;# ns
set feed_aim_offset   -0.30   ;# ns
set feed_trunk_x      764.0   ;# um, along the west region's east edge
set feed_clearance    8.0     ;# um into the channel above the pin
set feed_repeat       350.0   ;# um between repeaters along a channel
set feed_buffer       sg13g2_buf_8
set feed_pad_buffer   sg13g2_buf_4
set feed_pad_step     0.08    ;# ns, about one pad buffer
set feed_pad_limit    12

# REPAIR
# Repair pads hold to 0.03 ns of margin. The SRAM inputs, which need up to
# 1.0 ns of hold at the slow corner, are padded to 0.1 ns: their clock pins
# take 0.12 ns of hold uncertainty in place of the constraints' 0.05 ns.
set setup_margin 0.05
set hold_margin  0.03
set macro_hold_reserve {*u_macro/?_CLK 0.12}

# Outputs on clk are repaired to 0.2 ns more hold than the constraints ask.
# Their budgets count from the register nearest the mean clock arrival,
# which each session picks anew: in flat timing a tile register, since the
# tiles' registers count too and lie 0.066 ns (fast) later on average (clock
# report of tile-k and top-ad), and in any session one that may share
# little of its clock path with the output registers, which 5% OCV on some
# 1.2 ns at the fast corner makes worth up to 0.12 ns. On bmp_last the
# stage's own reading and flat timing differed by 0.11 ns (trial top-ae5).
set port_hold_reserve {clk {rec_ready bmp_valid bmp_last bmp_data[*]} 0.2}
