# The top of release 1.3: release 1.2's routed top with revision B patched
# in by the functional ECO stage. The settings that any layout of the top
# shares stand in the common file.
include = ["signoff/palmira_rast.common.toml", "signoff/palmira_rast.frozen.toml"]

[files]
synth = "build/palmira_rast/revision_b/1_synth.v"
def = "build/palmira_rast/final.def"
gds = "build/palmira_rast/final.gds"

# FROZEN
# The start is release 1.2's routed top (top-ak), which the flow rebuilds
# from revision A bit for bit (make start-check). The ECO may add cells and
# reroute nets, but no start cell may move, and the ports, pins and outline
# stay as they are. The names that may change stand in the generated file
# signoff/palmira_rast.frozen.toml.
[frozen]
start = "build/palmira_rast/12_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO of revision B (BMP_STALLS) on release 1.2's routed top"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The ECO stays small beside the start's 43,934 cells: at most 2.5 % of
# them added, the swept cones and idle scan buffers removed, and 5 % of
# the nets routed again.
[[goal]]
figure = "cells_added"
max = 1100

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "nets_rerouted"
max = 2200
