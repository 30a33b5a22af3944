# The grade's tile timing views, one corner a session: with several loaded, the fast view takes the slow
# clock-to-output. The top is laid out on the views that flow/tile/views.tcl writes, as for the 1.35 GHz part;
# sign-off of the top, its routed check and the hand-off read these. They are written on sign-off's own
# extraction of the tile at this corner (VIEW_SPEF), and the timer times the inputs of a gate that carry one
# signal one by one, as sign-off's does (VIEW_TIMER_TCL). The layout views, on the layout's extraction with
# such inputs switching together, read the setup arc of rst_n (fall) at 86.18 ps against sign-off's 79.28 ps
# (tile_g145 run 8), and these at 79.23 ps.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# PARASITICS
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

# CONSTRAINTS
# The view's constraints leave out set_driving_cell, which write_timing_model would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
source $::env(VIEW_TIMER_TCL)

# VIEWS
write_timing_model $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
report_checks -path_delay min_max -format end
