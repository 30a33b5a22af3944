source $::env(TILE_FLOW_DIR)/scan.tcl

# FIRST PLACEMENT
# The pins are fixed in the floorplan, so the flow skips this placement; the chains need one.
global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# SPARES
source $::env(TILE_FLOW_DIR)/spares.tcl

# CHAINS
scan_stitch 2.16
