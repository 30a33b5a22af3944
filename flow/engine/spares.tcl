source [file join [file dirname [info script]] .. spares.tcl]

# SPARE PLACES
# Every part of the top's logic has a group within about 50 um: eight in
# the hub's cross beside its registers, four along the spine and four in the
# middle channel above and below it, seven along each of the north and south strips
# and five along the east and west strips, inside their regions, two in the
# chunk controller's band, six along the spine outside the hub and one in
# the middle of each channel in each tile row. Groups in a region join its
# group, since the placer keeps other cells out.
set spare_places {}
set hub_channel [expr {[engine::column_x 3] - $engine::channel / 2.0 - 2.0}]
foreach offset {-60 -25 25 60} {
  lappend spare_places hub [expr {$engine::middle_x + $offset - 2.0}] [expr {$engine::spine_middle - 0.3}] hub
}
foreach y [list [expr {$engine::spine_bottom - 35.0}] [expr {$engine::spine_bottom - 15.0}] \
    [expr {$engine::spine_top + 15.0}] [expr {$engine::spine_top + 35.0}]] {
  lappend spare_places hub $hub_channel $y hub
}
set half_strip [expr {$engine::strip / 2.0}]
set along_x [list 20.0]
for {set column 1} {$column < $engine::columns} {incr column} {
  lappend along_x [expr {[engine::column_x $column] - $engine::channel / 2.0 - 2.0}]
}
lappend along_x [expr {$engine::die_width - 24.0}]
foreach x $along_x {
  lappend spare_places north $x [expr {$engine::die_height - $half_strip - 0.3}] north_ports
  lappend spare_places south $x [expr {$half_strip - 0.3}] south_ports
}
foreach fraction {0.1 0.3 0.5 0.7 0.9} {
  set y [expr {$engine::strip + $fraction * ($engine::die_height - 2 * $engine::strip)}]
  lappend spare_places west [expr {$half_strip - 2.0}] $y west_ports
  lappend spare_places east [expr {$engine::die_width - $half_strip - 2.0}] $y east_ports
}
foreach column {2 3} {
  lappend spare_places chunk [expr {[engine::column_middle $column] - 2.0}] \
    [expr {$engine::band_top - $engine::band_gap / 2.0 - 0.3}] chunk
}
foreach x [list 20.0 [expr {[engine::column_x 1] - 8.0}] [expr {[engine::column_x 2] - 14.0}]] {
  lappend spare_places spine $x [expr {$engine::spine_middle - 0.3}] {}
  lappend spare_places spine [expr {$engine::die_width - $x - 4.0}] [expr {$engine::spine_middle - 0.3}] {}
}
for {set column 1} {$column < $engine::columns} {incr column} {
  set x [expr {[engine::column_x $column] - $engine::channel / 2.0 - 2.0}]
  foreach row {0 1} {
    set y [expr {[engine::row_y $row] + $engine::tile_height / 2.0}]
    lappend spare_places channel $x $y {}
  }
}

# GROUPS
# The flops hang on the trunk's end beside the tile clock pins, whose
# ungated registers tree.tcl hands to the register branch.
set clock [[[dict get [engine::instances_of cre_tile] 0] findITerm clk] getNet]
set scan_enable [[$engine::block findBTerm scan_en] getNet]
set counts [dict create]
set cells 0
foreach {region x y group_name} $spare_places {
  set index [expr {[dict exists $counts $region] ? [dict get $counts $region] : 0}]
  dict set counts $region [expr {$index + 1}]
  set group [expr {$group_name eq "" ? "NULL" : [$engine::block findGroup $group_name]}]
  if {$group_name ne "" && $group eq "NULL"} {
    error "spares: no placement group $group_name"
  }
  incr cells [spare_group spare_${region}_$index $x $y $clock $scan_enable $group]
}
puts "spares: $cells cells in [expr {[llength $spare_places] / 4}] groups: $counts"

# The supply connections were made at the floorplan, before the spares stood.
global_connect
