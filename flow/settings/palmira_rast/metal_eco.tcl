# METAL-ONLY ECO
# Revision C loads the status snapshot only while the compute reset is
# released. A spare AND gate of the cluster beside apb_bridge combines the
# request as seen in clk with the compute reset that reaches status_ack,
# and takes the request's place at the gate that makes the snapshot load.
set eco_seen_net     u_bridge.u_status_sync.sync_out
set eco_ack_net      u_bridge.status_ack
set eco_spares       spare_u_bridge_*
set eco_spare_master sg13g2_and2_1
set eco_new_net      eco_snapshot_request
set eco_fanout_limit 8   ;# loads, the constraints' and the library's limit

# ROUTING
# The changed nets are routed on Metal2 and Metal3, and reach their pins on
# Metal1. Every other wire within the window around the changed pins is held
# where it is, so that Metal4 and above and every other net stay as the
# start has them.
set eco_layers        Metal2-Metal3
set eco_window_margin 40   ;# um around the changed pins

# PICTURE
set eco_picture_margin     15     ;# um around the pins of the rerouted nets
set eco_picture_resolution 0.1    ;# um a pixel
