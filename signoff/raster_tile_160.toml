# The tile of the 160 MHz grade.
include = ["signoff/raster_tile_160.limits.toml", "signoff/raster_tile.common.toml"]
design = "designs/raster_tile_160.json"

[files]
synth = "build/raster_tile_160/1_synth.v"
def = "build/raster_tile_160/final.def"
gds = "build/raster_tile_160/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/raster_tile_160.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/raster_tile.shift.sdc"]
