# The grade's tile views, one corner a session: with several loaded, the fast view takes the slow
# clock-to-output. Unlike the 1.35 GHz part's (flow/tile/views.tcl), the Liberty is written on sign-off's own
# extraction of the tile at this corner (VIEW_SPEF), which the views stage takes before the top is laid out on
# the views, and the timer times the inputs of a gate that carry one signal one by one, as sign-off's does
# (VIEW_TIMER_TCL). Written on the layout's extraction with them switching together, the setup arc of rst_n
# (fall) read 86.18 ps against sign-off's 79.28 ps (tile_g145 run 8); see the run record of release 1.5.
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
