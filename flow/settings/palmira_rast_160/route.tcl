# The 160 MHz grade takes the 140 MHz grade's settings.
source flow/settings/palmira_rast/route.tcl

# Flat timing on the sign-off extraction read the feeder's path into its
# row registers for u_tile3 at -0.033 ns, where the ECO's own extraction
# gave the top no path under +0.03 ns, so the ECO repairs to a wider setup
# margin. The same margin after global route added 200 buffers and left
# 2,798 tracks of overflow beside the queue SRAM, which stopped the router.
set eco_setup_margin 0.12   ;# ns

# The router's overflow at the top counts tracks over the reduced capacity
# of the layer adjustments, at the queue SRAM's corners and in the gap to
# u_tile3, where the top's west ports and the feeder's nets to u_tile3's
# upper west pins pass (2,468 tracks in release 1.6's build of the 140 MHz
# grade, which detailed routing clears with no violation). This grade's
# repair on the routes adds 1,100 to 1,400 buffers where the 140 MHz grade
# adds 283; rerouted in full, the same corner came to 2,875 tracks and the
# router stopped (GRT-0232, trial top160-b). The route therefore accepts
# the overflow, and detailed routing, with the real tracks, clears it: 0
# violations in trial top160-c.
set global_route_options {-allow_congestion}
