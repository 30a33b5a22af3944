include = "signoff/tile.limits.toml"
design = "designs/tile.json"

[files]
synth = "build/tile/synth/cre_tile.v"
def = "build/tile/final/cre_tile.def"
gds = "build/tile/final/cre_tile.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]
