# The tile of the 140 MHz grade.
include = ["signoff/raster_tile.limits.toml", "signoff/raster_tile.common.toml"]
design = "designs/raster_tile.json"

[files]
synth = "build/raster_tile/1_synth.v"
def = "build/raster_tile/final.def"
gds = "build/raster_tile/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/raster_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/raster_tile.shift.sdc"]
