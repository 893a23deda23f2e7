# TREE
# Clock gates are copied so that each copy clocks up to 48 registers that
# lie within 700 um in width and height together, as in the tile, and the
# builder puts a subtree of one buffer and up to six leaves behind each
# copy. Only the cells behind a copy follow its gate, so fewer and larger
# copies save power. On the release-1.5 scripts (copies of eight and leaves
# of six) each copy took a buffer and two leaves of four, 2,681 buffers
# behind the gates in all. Copies of 48 took the top from 139.48 to
# 135.34 mW estimated on the routed trial top-ap2, with the top's registers
# 0.01 ns earlier at the slowest (runs/power-recovery.rst).
set clock_gate_master sg13g2_slgcp_1
set clock_gate_sinks  48
set clock_gate_span   700.0   ;# um

# The enable tree's bottom buffers each drive up to eight copies that lie
# far apart, so the smallest is a buf_8. In test mode rst_n runs through
# this tree within the reset's share.
set enable_tree_buffers {sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}

# The tiles' clock pins are sinks with the insertion delay of their timing
# view, which the builder allows for. Leaves take eight sinks, the fanout
# limit, and the SRAM clock pins join leaves that the clustering leaves with
# room (max_leaf_fanout below).
set cluster_size    8      ;# sinks a leaf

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
# The tiles' registers lie behind their clock pin by the window that the
# routed tile of the same build gives (TILE_CLOCK_WINDOW), and the feed aims
# at its middle. Buffers ahead of the tile pins on the routed top trim each
# pin to its aim on extracted wires (feed trim in the ECO stage), and can
# only add delay, so this stage aims 0.3 ns early. On top-am, where the feed
# was balanced at this stage alone, the routed tiles' registers came up to
# 0.17 ns early and the tile pins spread over 0.11 ns. The repeaters are
# buf_16. With buf_8 (24.13 mW of clock network against 24.46 mW in trial
# top-an13) the feed took 1.07 ns from the port on the copies of 48, so it
# was tapped at the port itself and came 0.085 ns behind its aim, which no
# trim can take back (run top-ap5, review finding P3).
set feed_pin_patterns {u_tile*/clk}
set feed_clock        clk
set feed_aim_offset   -0.30   ;# ns
set feed_trunk_x      764.0   ;# um, along the west region's east edge
set feed_clearance    8.0     ;# um into the channel above the pin
set feed_repeat       350.0   ;# um between repeaters along a channel
set feed_buffer       sg13g2_buf_16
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
