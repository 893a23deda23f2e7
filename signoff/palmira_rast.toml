# The top as laid out from the RTL in rtl/. The settings that any layout of
# the top shares stand in the common file.
include = "signoff/palmira_rast.common.toml"
design = "designs/palmira_rast.json"

[files]
synth = "build/palmira_rast/1_synth.v"
def = "build/palmira_rast/final.def"
gds = "build/palmira_rast/final.gds"

# The top's extra rules run on one core for over an hour at this size; a
# release of over 10,000 cells leaves them out in the same way. They run
# on their own from signoff/palmira_rast_extra.toml.
[decks]
extra_rules = false
