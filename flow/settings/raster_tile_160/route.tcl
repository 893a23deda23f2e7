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
