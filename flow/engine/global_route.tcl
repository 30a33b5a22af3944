source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] floorplan.tcl]

set reports $::env(REPORTS_DIR)

# ROUTE
# The clock's sinks still hang on the trunk's last net, which the tree will
# replace, so nets above 1,000 loads are left out.
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -skip_large_fanout_nets 1000 \
  -allow_congestion -verbose

# TIMING ON THE ROUTES
# Reported as routed, then after setup repair on the routes' wires. Hold
# waits for the clock tree.
proc engine::report_routes {stage} {
  set reports $::env(REPORTS_DIR)
  estimate_parasitics -global_routing
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_max.rpt
  report_checks -path_delay max -group_path_count 200 -format end > $reports/${stage}_ends.rpt
  report_failing_paths -format tsv -max_count 200 -file $reports/${stage}_failing.tsv
  puts "$stage:"
  report_design_area
  report_wns
  report_tns
}
engine::report_routes 5_1_grt_unrepaired

# The flow's steps set the cells to leave out themselves, and this script
# is not one of them.
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_timing -setup -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion.rpt
write_guides $::env(RESULTS_DIR)/5_1_grt.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
engine::report_routes 5_1_grt

# ZONES
# Boxes of each zone of the floorplan, tracks and adjustments by layer, for
# the congestion by zone that congestion.py reads from the guides.
set strip $engine::strip
set width $engine::die_width
set height $engine::die_height
set zones [list "west strip" [list 0 0 $strip $height] "east strip" [list [expr {$width - $strip}] 0 $width $height] \
  "south strip" [list $strip 0 [expr {$width - $strip}] $strip] \
  "north strip" [list $strip [expr {$height - $strip}] [expr {$width - $strip}] $height] \
  "band" [list $strip $strip [expr {$width - $strip}] $engine::band_top] \
  "spine" [list $strip $engine::spine_bottom [expr {$width - $strip}] $engine::spine_top]]
for {set column 0} {$column < $engine::columns} {incr column} {
  set x [engine::column_x $column]
  foreach row {0 1} {
    set y [engine::row_y $row]
    lappend zones tiles [list $x $y [expr {$x + $engine::tile_width}] [expr {$y + $engine::tile_height}]]
    if {$column > 0} {
      lappend zones channels [list [expr {$x - $engine::channel}] $y $x [expr {$y + $engine::tile_height}]]
    }
  }
}
set out [open $reports/5_1_grt_zones.txt w]
puts $out "dbu $engine::dbu"
foreach {name box} $zones {
  puts $out "zone {$name} $box"
}
foreach layer {M2 M3 M4 M5 M6 M7} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$engine::block findTrackGrid $tech_layer]
  set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
  set patterns {}
  set count [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
  for {set i 0} {$i < $count} {incr i} {
    if {$horizontal} {
      lassign [$grid getGridPatternY $i] origin lines step
    } else {
      lassign [$grid getGridPatternX $i] origin lines step
    }
    lappend patterns $origin $step
  }
  puts $out "layer $layer [expr {$horizontal ? "H" : "V"}] [dict get $engine::layer_adjustment $layer] $patterns"
}
close $out
