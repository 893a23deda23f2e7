# GLOBAL ROUTE
# Less of Metal2 and Metal3 is offered than the tracks hold, which keeps the
# detailed router out of crowded lower layers.
set layer_adjustments {
  Metal2 0.65
  Metal3 0.5
  Metal4 0.15
  Metal5 0.15
}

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

# The ECO on the routed wires works to a slew limit under the 1.0 ns of the
# constraints, and keeps a share of each capacitance limit in hand. The
# top's long nets read up to 24 % slower at sign-off than here (top-y), so
# its limit is lower than the tile's.
set eco_max_transition 0.75   ;# ns
set cap_margin         10     ;# percent

# Sign-off holds every register clock pin to 150 ps at the typical corner,
# which reads as some 0.2 ns at the slow corner on these wires.
set clock_slew_aim   0.17          ;# ns
set clock_pin_buffer sg13g2_buf_4
set clock_leaf_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# TILE CLOCK FEED TRIM
# In flat timing of trial top-an12, the tiles' registers lay 1.075 to 1.213
# ns behind their clock pin at the slow corner: on average 1.098 ns at least
# and 1.196 ns at most. That is 0.06 to 0.1 ns less than the routed tile's
# own clock report gives (1.179 to 1.278 ns, tile-t), where the pin is driven
# through the constraints' driving cell, so the trim aims with the flat
# figures. The sign-off extraction at the slow corner read the clock 1.06 to
# 1.09 times as late as this stage's extraction on top-am (top registers
# 2.546 to 2.798 ns against 2.373 to 2.632, tile pins 1.289 to 1.400 against
# 1.212 to 1.280), so the tile's spread is scaled by 1/1.07 to this stage's
# wires. Ahead of a tile pin (54 fF), a buf_4 added some 0.15 ns; the
# stronger cells add less and give the finer steps.
set feed_trim_pins     {u_tile*/clk}
set feed_trim_clock    clk
set feed_tile_window   {1.098 1.196}   ;# ns
set feed_signoff_ratio 1.07
set feed_trim_buffers  {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set feed_trim_limit    4               ;# buffers a pin at most

# Ports held by the functional mode's case analysis, and their values. Their
# nets are repaired with the case analysis lifted.
set case_ports {scan_en 0 test_mode 0}

# ANTENNAS
# The tile's abstract has no antenna values, so its pins get diodes of their own.
set diode_cell     sg13g2_antennanp
set diode_blocks   {raster_tile}
set antenna_margin 30   ;# percent below the allowed ratio

# DETAILED ROUTE
set route_iterations 64     ;# a route that has not closed by then stops
set route_time_limit 3000   ;# s, where the router takes a time limit
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
