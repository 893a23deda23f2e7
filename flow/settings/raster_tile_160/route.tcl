# The 160 MHz grade takes the 140 MHz grade's settings.
source flow/settings/raster_tile/route.tcl

# The ECO repairs setup once more with test_mode lifted (flow/route/eco.tcl):
# rst_n to a clock gate's enable missed its 3.0 ns share in shift mode by
# 0.091 ns (tile160-base). The ECO's own extraction reads that path faster
# than sign-off: with a margin of 0.15 ns the repair sized three gates to
# +0.158 ns on its wires, and sign-off read -0.003 ns on the same path
# (tile160-b, rst_n to g_hold_gate[3].u_gate.u_cell_copy1/GATE through an o21ai_1 and
# a buf_1 load-slew buffer), so this repair works to 0.15 ns more: six
# gates sized, and sign-off's worst setup +0.112 ns (tile160-c).
set lifted_setup_ports  {test_mode}
set lifted_setup_margin 0.30   ;# ns

# The row inputs are repaired to 0.1 ns more hold than their budget, which
# counts from the tile's own mean clock arrival. At the fast corner the
# top's tree clocks the feeder some 0.1 to 0.3 ns ahead of the tiles'
# registers, and flat timing read the feeder into u_tile2's first
# registers at -0.035 ns (top160-f on tile160-d, 294 tile inputs under
# +0.06 ns), where the top's repair on the tile's views had held them to
# its margin. Flat setup into those registers has over 0.6 ns to spare.
# With the reserve (top160-g on tile160-e) flat hold into the tiles is no
# longer among the worst paths, and the worst is +0.016 ns inside the top.
set input_hold_reserve {clk {row_*} 0.1}
