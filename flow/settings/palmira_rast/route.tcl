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
