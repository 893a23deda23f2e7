# The top with the kit's extra DRC rules, for a run of the drc check alone
# with its own output folder (make drc-extra).
include = "signoff/palmira_rast.common.toml"
design = "designs/palmira_rast.json"

[files]
synth = "build/palmira_rast/1_synth.v"
def = "build/palmira_rast/final.def"
gds = "build/palmira_rast/final.gds"

[decks]
extra_rules = true
