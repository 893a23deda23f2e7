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

# A clock gate goes with the flops of each clock whose design registers
# are gated (apb_clk has no gate). It is the design's scan gate, so that
# a fix can gate a new register group the way synthesis does.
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
# Rows of grid points lie half a tile pitch (464.94 um) apart, from the
# rows below the tile column up, so that every other one runs along a
# channel between tiles or the band above or below them, and the others
# cross the tiles' middles, the merge channels and the west region. The
# five columns stand at the middle of the west region, at three points
# over the tile column and in the merge channels. A point over a tile has
# no free row within reach and gets no cluster.
set spare_grid_origin {390.0 7.7}      ;# um, first grid point
set spare_grid_pitch  {720.0 232.47}   ;# um
set spare_grid_flops  {clk 2}          ;# flops of a grid cluster, by the clock they are meant for

# A grid point whose nearest free site is farther than this gets no
# cluster. The reach was set for the point inside the flat queue SRAM of
# release 1.7, 65 um above the rows below it. That point now has rows of
# its own, and every other point keeps its cluster, 1,264 spare cells in
# all (trial fp-j).
set spare_reach 110.0   ;# um

# Clusters keep out of the floorplan's macro halo.
set spare_halo 8.0   ;# um

# UNITS
# The apb_clk registers stand in the register block and the APB bridge in
# the north-west corner. Each of the two units gets a cluster at the
# median place of its cells, with four flops meant for apb_clk.
set spare_units {
  u_regs   {apb_clk 4}
  u_bridge {apb_clk 4}
}
