# SPARES BACK IN PLACE
set ::env(TILE_SPARES_PLACE) 1
source $::env(TILE_FLOW_DIR)/spares.tcl
unset ::env(TILE_SPARES_PLACE)

source $::env(TILE_FLOW_DIR)/scan.tcl
scan_enable_tree
