# The top of release 1.5: release 1.4's routed top with revision C put in
# by a metal-only ECO on one spare cell. The settings that any layout of
# the top shares stand in the common file.
include = "signoff/palmira_rast.common.toml"
design = "designs/palmira_rast_eco.json"

[files]
synth = "build/palmira_rast_eco/1_synth.v"
def = "build/palmira_rast_eco/final.def"
gds = "build/palmira_rast_eco/final.gds"

# FROZEN
# The start is release 1.4's routed top, which make rebuilds bit for bit
# (make start-check). No cell is added, removed, moved or resized, fill
# included. The plan changes Metal1 to Metal3 with Via1 and Via2, so every
# layer from Via3 up is held.
[frozen]
start = "build/palmira_rast/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only ECO of revision C: one spare AND gate next to apb_bridge gates the snapshot load with the compute reset, and the four changed nets are routed on Metal2 and Metal3 and reach their pins through Via1 on Metal1, so the masks from Via3 up stay as release 1.4 has them"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The spare's two inputs and its output change nets: the request as seen in
# clk, the compute reset, the spare's tie-low net and the new net to the
# load gate.
[[goal]]
figure = "nets_rerouted"
max = 4
