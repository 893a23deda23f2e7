# The top of release 1.3: release 1.2's routed top with revision B patched
# in by the functional ECO stage. The settings that any layout of the top
# shares stand in the common file.
include = "signoff/palmira_rast.common.toml"

[files]
synth = "build/palmira_rast/revision_b/1_synth.v"
def = "build/palmira_rast/final.def"
gds = "build/palmira_rast/final.gds"

# FROZEN
# The start is release 1.2's routed top (top-ak), which the flow rebuilds
# from revision A bit for bit (make start-check). The ECO may add cells and
# reroute nets, but no start cell may move, and the ports, pins and outline
# stay as they are.
[frozen]
start = "build/palmira_rast/12_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO of revision B (BMP_STALLS) on release 1.2's routed top"
except = [
  # New sinks of the clock trees: the stall count, its snapshot and its copy
  "u_bridge.bmp_stall_count*",
  "u_bridge.status_bmp_stalls*",
  "u_regs.bmp_stalls_copy*",
]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
