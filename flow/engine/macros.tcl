source [file join [file dirname [info script]] floorplan.tcl]

# TILES
# Tile k sits in column k/2 and row k mod 2. The north row is mirrored about
# the x axis so that both rows have their north edge, with clock and
# control pins, on the spine.
set tiles [engine::instances_of cre_tile]
if {[dict size $tiles] != 12} {
  error "expected 12 tiles, found [dict size $tiles]"
}
dict for {index inst} $tiles {
  set column [expr {$index / 2}]
  set row [expr {$index % 2}]
  place_macro -macro_name [$inst getName] \
    -location [list [engine::column_x $column] [engine::row_y $row]] \
    -orientation [expr {$row == 0 ? "MX" : "R0"}]
}

# SRAMS
# SRAM j holds bits [256j+255:256j], which tiles 4j to 4j+3 use, and sits
# under columns 2j and 2j+1, flush with the east side of column 2j+1. Its
# pins (west edge, M4) face the chunk controller and hold buffers under
# column 2j. It is mirrored about the x axis so that the read data leave
# from the north end, next to the tiles, and address and clock from the
# south end, next to the local port registers.
set rams [engine::instances_of fakeram7_256x256]
if {[dict size $rams] != 3} {
  error "expected 3 SRAMs, found [dict size $rams]"
}
dict for {index inst} $rams {
  set east [expr {[engine::column_x [expr {2 * $index + 1}]] + $engine::tile_width}]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$east - $engine::ram_width}] $engine::band_bottom] \
    -orientation MX
}

foreach inst [concat [dict values $tiles] [dict values $rams]] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-24s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($engine::dbu)}] [expr {[$box yMin] / double($engine::dbu)}] \
    [expr {[$box xMax] / double($engine::dbu)}] [expr {[$box yMax] / double($engine::dbu)}]]
}
