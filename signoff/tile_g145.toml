include = "signoff/tile.limits.toml"
design = "designs/tile_g145.json"

[files]
synth = "build/tile_g145/synth/cre_tile.v"
def = "build/tile_g145/final/cre_tile.def"
gds = "build/tile_g145/final/cre_tile.gds"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.465]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rx_push*"
modes = ["func"]
input_ns = [0.0, 0.395]

[[timing.port]]
name = "local_push"
modes = ["func"]
input_ns = [0.0, 0.395]

[[timing.port]]
name = "rx_pop*"
modes = ["func"]
input_ns = [0.0, 0.395]

[[timing.port]]
name = "local_pop"
modes = ["func"]
input_ns = [0.0, 0.395]

[[timing.port]]
name = "reduce_fire"
modes = ["func"]
input_ns = [0.0, 0.395]

[[timing.port]]
name = "pass_fire*"
modes = ["func"]
input_ns = [0.0, 0.395]

[[timing.port]]
name = "lout_pop"
modes = ["func"]
input_ns = [0.0, 0.395]

[[timing.port]]
name = "local_clear"
modes = ["func"]
input_ns = [0.0, 0.395]

[[timing.port]]
name = "north_tx_data*"
load_ff = 10.0

[[timing.port]]
name = "east_tx_data*"
load_ff = 10.0

[[timing.port]]
name = "south_tx_data*"
load_ff = 10.0

[[timing.port]]
name = "west_tx_data*"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

[[mode]]
name = "func"
sdc = ["constraints/tile_g145_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_g145_shift.sdc"]

# The 1.45 GHz grade
[[goal]]
figure = "period_ns"
max = 0.690
