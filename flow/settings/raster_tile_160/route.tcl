# The 160 MHz grade takes the 140 MHz grade's settings.
source flow/settings/raster_tile/route.tcl

# The ECO repairs setup once more with test_mode lifted (flow/route/eco.tcl):
# rst_n to a clock gate's enable missed its 3.0 ns share in shift mode by
# 0.091 ns (t160 baseline). The ECO's own extraction read that path some
# 0.06 ns faster than sign-off, so this repair works to a wider margin.
set lifted_setup_ports  {test_mode}
set lifted_setup_margin 0.15   ;# ns
