source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FASTROUTE_TCL)
set engine_flow [file join [file dirname [info script]] .. engine]
source [file join $engine_flow floorplan.tcl]
source [file join $engine_flow clock_report.tcl]

# LAYER ADJUSTMENTS
# The quarter held back on M2 to M5 left 1,365 tracks of overflow on M3
# and M5 upright in the channels (engine run 05). The router gets 85% of
# them here. The placer keeps the quarter, so cells stay spread for pin
# access. Over the tiles M6 keeps every track: with 5% held back, two gcell
# edges there overflowed by one track each with free tracks beside them
# (engine run 34), which the detailed route then used. On M2 to M5 the
# router gets 88%: at 85%, the repaired nets left two edges in the south
# strip, among the local and south transmit wires, one track over (engine
# run 35), and a full route after repair left them too (run 36).
dict for {layer adjustment} {M2 0.12 M3 0.12 M4 0.12 M5 0.12 M6 0.0} {
  dict set engine::layer_adjustment $layer $adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}
set_propagated_clock [all_clocks]

set reports $::env(REPORTS_DIR)

# ROUTE
# The router writes its congestion report only where there is congestion,
# so the report of an earlier run is removed first: on engine run 37 the
# zone table read two crowded edges from the report of run 35.
file delete -force $reports/5_1_grt_congestion.rpt
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -allow_congestion -verbose

# TIMING ON THE ROUTES
# Reported as routed, then after repair on the routes' wires.
proc engine::report_routes {stage} {
  set reports $::env(REPORTS_DIR)
  estimate_parasitics -global_routing
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_max.rpt
  report_checks -path_delay max -group_path_count 200 -format end > $reports/${stage}_ends.rpt
  report_failing_paths -format tsv -max_count 200 -file $reports/${stage}_failing.tsv
  puts "$stage:"
  report_design_area
  engine::report_tree $stage
}
engine::report_routes 5_1_grt_unrepaired

# The port budgets' reference register is picked again on the routes'
# wires, which moved the clock by about 90 ps from the placement estimate
# (engine run 06), before repair.
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# The flow's steps set the cells to leave out themselves, and this script
# is not one of them.
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_timing_helper -setup

# THRESHOLD MIX
# Repair takes SLVT for speed, and the placed top was 30.9% SLVT against a
# limit of 28%. The SLVT cells with the most setup slack go to LVT until
# they are 27% of the cells, and the repair after that takes no SLVT.
source [file join $engine_flow vt_swap.tcl]
engine::report_vt 5_1_grt_repaired
engine::vt_swap SL L 0.27 40
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
estimate_parasitics -global_routing
repair_timing_helper -setup

# HOLD
# The delay cells HB1xp67 to HB4xp67, which the flow leaves out with the
# other *xp* cells, serve hold repair alone: allowed everywhere, repair put
# one on a link's setup path as a slew buffer (113 ps).
# Every input needs about 60 ps of hold at the fast corner: the port
# budget counts from the mean arrival, and the 5% derates part the early
# reference from the late register by about 40 ps of that. Repair stopped
# at its default limit of 20% more buffers with 1.6 ns of hold missed
# (engine trial with the ungated branch, 16,011 buffers). At 30% it
# stopped with 20,377 and 97 ps missed (engine run 14, 12 um channels,
# whose tree put the registers 154 ps apart on the routes); it may add 40%.
# POWER RECOVERY
# The grade has about 1.3 mW for all of its fixes. Paths with more than 10 ps of setup on the global routes
# give the rest back in smaller cells and higher thresholds, ahead of hold repair.
repair_timing -recover_power 100 -setup_margin 10 -verbose
engine::report_vt 5_1_grt_recovered

set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
# The tools' make include adds its options for padding only the ends that
# miss (HOLD_TOOL_ARGS).
repair_timing_helper -hold -max_buffer_percent 40 {*}$::env(HOLD_TOOL_ARGS)
set_dont_use $delay_cells

# SCAN ENABLE
# Repair on the routes' wires for the scan enable tree alone, with every
# other net held, and scan_en out of case analysis, which repair would
# otherwise leave alone. On the placement's estimate its main buffers'
# root net looked short enough, and sign-off read 1.72 ns of slew at
# them (release run, engine run 18).
set scan_nets [get_nets {scan_en scan_en_*}]
set held [get_nets *]
set_dont_touch $held
unset_dont_touch $scan_nets
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
unset_dont_touch $held

engine::report_vt 5_1_grt_swapped
detailed_placement
file delete -force $reports/5_1_grt_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion.rpt

write_guides $::env(RESULTS_DIR)/5_1_grt.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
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
