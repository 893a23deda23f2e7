# CLUSTER
# Each cluster holds what a metal-only fix at one place takes: two flops,
# a clock gate and 23 gates. The flop has Q and Q_N, so that a fix can take
# either polarity without an inverter.
set spare_prefix spare_
set spare_flop   sg13g2_sdfrbp_1
set spare_gates {
  sg13g2_nand2_1 4
  sg13g2_nor2_1  4
  sg13g2_inv_1   4
  sg13g2_mux2_1  2
  sg13g2_and2_1  2
  sg13g2_or2_1   2
  sg13g2_xor2_1  2
  sg13g2_buf_2   2
  sg13g2_buf_8   1
}

# A clock gate goes with the clk flops. It is the design's scan gate, so
# that a fix can gate a new register group the way synthesis does.
set spare_clock_gate  sg13g2_slgcp_1
set spare_clock_gates {clk 1}   ;# gates of a cluster, by the clock of its flops

# Diodes for a long net that a metal-only fix lays, since such a fix
# cannot add a cell.
set spare_diode  sg13g2_antennanp
set spare_diodes 2   ;# per cluster

# TIES
# The tie-high cell is a spare of its own, for a fix that needs a constant
# one, and has no load.
set spare_tie_high   sg13g2_tiehi
set spare_tie_low    sg13g2_tielo
set spare_tie_fanout 8   ;# pins on one tie cell, the fanout limit

# GRID
# Eight columns and three rows of clusters over the 2,082 x 435 um core,
# one at the middle of each 260.3 x 144.9 um grid cell, so that no point
# of the core is more than 203 um (x plus y) from a cluster.
set spare_grid_origin {131.1 76.2}    ;# um, first grid point
set spare_grid_pitch  {260.3 144.9}   ;# um
set spare_grid_flops  {clk 2}         ;# flops of a grid cluster, by the clock they are meant for

# A grid point whose nearest free site is farther than this gets no cluster.
set spare_reach 60.0   ;# um

# No macro inside the tile, and no unit with a clock of its own.
set spare_halo  0.0
set spare_units {}
