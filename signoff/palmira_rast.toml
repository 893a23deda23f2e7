# The top as laid out from the RTL in rtl/. The settings that any layout of
# the top shares stand in the common file.
include = "signoff/palmira_rast.common.toml"
design = "designs/palmira_rast.json"

[files]
synth = "build/palmira_rast/1_synth.v"
def = "build/palmira_rast/final.def"
gds = "build/palmira_rast/final.gds"
