# The top of the 160 MHz grade, laid out from the RTL in rtl/, with the tiles of
# the same grade. The settings that both grades share stand in the common file.
include = ["signoff/palmira_rast_160.limits.toml", "signoff/palmira_rast.common.toml"]
design = "designs/palmira_rast_160.json"

[files]
synth = "build/palmira_rast_160/1_synth.v"
def = "build/palmira_rast_160/final.def"
gds = "build/palmira_rast_160/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/palmira_rast_160.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/palmira_rast_160.shift.sdc"]

# TILE
[[macro]]
name = "raster_tile"
lef = "build/raster_tile_160/abstract/raster_tile.lef"
gds = "build/raster_tile_160/final.gds"
lib = { slow = "build/raster_tile_160/abstract/raster_tile_slow.lib", typical = "build/raster_tile_160/abstract/raster_tile_typ.lib", fast = "build/raster_tile_160/abstract/raster_tile_fast.lib" }
# The tile's run is not under the module's name.
report = "build/signoff/raster_tile_160/report.json"

# The top's extra rules run on one core for over an hour at this size; a
# release of over 10,000 cells leaves them out in the same way. They run
# on their own from signoff/palmira_rast_160_extra.toml.
[decks]
extra_rules = false
