source $::env(TILE_FLOW_DIR)/scan.tcl
scan_swap
