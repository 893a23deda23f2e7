# GLOBAL ROUTE
# Less of Metal2 and Metal3 is offered than the tracks hold, which keeps the
# detailed router out of crowded lower layers. Metal3 is the tile's only
# horizontal signal layer, since Metal5 carries its grid, so it keeps the
# 0.15 of the upper layers.
set layer_adjustments {
  Metal2 0.65
  Metal3 0.15
  Metal4 0.15
}

# REPAIR
set setup_margin 0.05
set hold_margin  0.03

# The ECO on the routed wires works to a slew limit under the 1.0 ns of the
# constraints, and keeps a share of each capacitance limit in hand.
set eco_max_transition 0.85   ;# ns
set cap_margin         10     ;# percent

# Sign-off holds every register clock pin to 150 ps at the typical corner,
# which reads as some 0.2 ns at the slow corner on these wires.
set clock_slew_aim   0.17          ;# ns
set clock_pin_buffer sg13g2_buf_4

# CLOCK WINDOW
# The window of the registers' clock arrival behind clk goes to the top's
# feed. There the last cell ahead of a tile pin is a buf_8 or a buf_16.
set clock_window_port   clk
set clock_window_driver sg13g2_buf_8

# Ports held by the functional mode's case analysis, and their values. Their
# nets are repaired with the case analysis lifted.
set case_ports {scan_en 0 test_mode 0}

# ANTENNAS
set diode_cell     sg13g2_antennanp
set diode_blocks   {}
set antenna_margin 30   ;# percent below the allowed ratio

# DETAILED ROUTE
set route_iterations 64     ;# a route that has not closed by then stops
set route_time_limit 3000   ;# s, where the router takes a time limit
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
