include = "signoff/engine.limits.toml"
design = "designs/engine_g145.json"
patience = 4

[files]
synth = "build/engine_g145/synth/cre_engine.v"
def = "build/engine_g145/final/cre_engine.def"
gds = "build/engine_g145/final/cre_engine.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/model/fakeram7_256x256.sv"]

[[macro]]
name = "cre_tile"
lef = "build/tile_g145/views/cre_tile.lef"
gds = "build/tile_g145/final/cre_tile.gds"
lib = { slow = "build/tile_g145/views/timing/cre_tile_slow.lib", typical = "build/tile_g145/views/timing/cre_tile_typ.lib", fast = "build/tile_g145/views/timing/cre_tile_fast.lib" }
report = "build/signoff/tile_g145/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

[[mode]]
name = "func"
sdc = ["constraints/engine_g145_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_g145_shift.sdc"]

# The 1.45 GHz grade: the 1.35 GHz part's 225 mW at the same energy a cycle (166.7 pJ)
[[goal]]
figure = "period_ns"
max = 0.690

[[goal]]
figure = "power_mw"
max = 241.6
