set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7

# LAYER ADJUSTMENTS
# The top's cells and pins take tracks on M2 to M5 in the strips, channels
# and spine, so a quarter of each is held back. M6 and M7 are what the links
# have over the tiles, where nothing of the top connects and the straps are
# counted as blockages already: only 5% is held back there. The router's
# region cuts apply on top of the layer's and are floored per gcell (M6 fell
# from 6 tracks to 1 at the tile edges), so the small value is set for the
# whole layer rather than cut back over the rows.
namespace eval engine {
  variable layer_adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.05 M7 0.05}
}
dict for {layer adjustment} $engine::layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
