# GLOBAL ROUTE
# Less of Metal2 and Metal3 is offered than the tracks hold, which keeps the
# detailed router out of crowded lower layers.
set layer_adjustments {
  Metal2 0.65
  Metal3 0.5
  Metal4 0.15
  Metal5 0.15
}

# The repair's buffers took the route from 4 to 16 tracks over capacity in
# the feeder (trial fp-i), and a whole route of the repaired netlist
# settles them as the first route does.
set reroute_after_repair 1

# REPAIR
# Flat timing on the sign-off extraction and the kit's Liberty reads the
# top's long paths slower and its shortest paths faster than the stage
# does: 0.2 ns on the repeater chain from u_merge0's table result to the
# bridge (trial fp-i) and 0.03 ns of hold on a scan path inside u_merge2
# (trial fp-f), so the repairs on the routes work to wider margins than the
# tile's. The SRAM inputs, which need up to 1.0 ns of hold at the slow
# corner, are padded further: their clock pins take 0.12 ns of hold
# uncertainty in place of the constraints' 0.05 ns.
set setup_margin 0.2
set hold_margin  0.07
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
# The trim reads the tile's clock window from the tile's routed stage of the
# same build (TILE_CLOCK_WINDOW). Before, it read the window from flat
# timing of an earlier trial (1.098 to 1.196 ns) and scaled it by a ratio
# of two extractions measured on another layout (1.07). The trim ends each
# pin's feed with a buf_16 or a buf_8, the cells that the window is measured
# behind: behind a buf_2 the tile's registers lie some 0.07 ns later.
set feed_trim_pins     {u_tile*/clk}
set feed_trim_clock    clk
set feed_trim_buffers  {sg13g2_buf_16 sg13g2_buf_8}
set feed_trim_limit    4               ;# buffers a pin at most

# The tile feeds and the nets of the scan outputs' own buffers, which
# repair may not touch, route first, within a quarter of their shortest
# length and 30 um. Where the flat queue SRAM of releases up to 1.7 left
# 57 um to u_tile3, the router took the feed's last leg round the SRAM's
# west end, 1.5 mm out of its way (trial top-ap6, 0.33 ns at the slow
# corner), and a scan output buffer's net went round it too and reached
# 1.03 ns of slew at sign-off (top-aq).
set priority_nets    {tile_feed_*}
set priority_drivers {scan_out_buffer_*}
set priority_length  {1.25 30.0}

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
