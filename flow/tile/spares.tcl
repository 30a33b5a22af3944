source [file join $::env(TILE_FLOW_DIR) .. spares.tcl]

# SPARE PLACES
# A grid of four columns by six rows of groups over the core, about 1% of
# the tile's cell area. The flops hang on clk itself: the tree builder
# takes them onto its ungated leaves. The groups go in before the first
# placement's chains, and the flow's global placement after it moves them,
# so place.tcl puts them back (TILE_SPARES_PLACE).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set cells 0
set index 0
for {set row 0} {$row < 6} {incr row} {
  for {set column 0} {$column < 4} {incr column} {
    set x [expr {$core_x + ($column + 0.5) * $core_width / 4 - 2.0}]
    set y [expr {$core_y + ($row + 0.5) * $core_height / 6 - 0.3}]
    if {[info exists ::env(TILE_SPARES_PLACE)]} {
      spare_place spare_grid_$index $x $y NULL
      incr cells [llength [spare_names spare_grid_$index]]
    } else {
      incr cells [spare_group spare_grid_$index $x $y $clock $scan_enable NULL]
    }
    incr index
  }
}
puts "spares: $cells cells in $index groups"

# The supply connections were made at the floorplan, before the spares stood.
global_connect
