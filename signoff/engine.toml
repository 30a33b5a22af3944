include = "signoff/engine.limits.toml"
design = "designs/engine.json"
patience = 4

[files]
synth = "build/engine/synth/cre_engine.v"
def = "build/engine/final/cre_engine.def"
gds = "build/engine/final/cre_engine.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/model/fakeram7_256x256.sv"]

[[macro]]
name = "cre_tile"
lef = "build/tile/views/cre_tile.lef"
gds = "build/tile/final/cre_tile.gds"
lib = { slow = "build/tile/views/cre_tile_slow.lib", typical = "build/tile/views/cre_tile_typ.lib", fast = "build/tile/views/cre_tile_fast.lib" }
report = "build/signoff/tile/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]
