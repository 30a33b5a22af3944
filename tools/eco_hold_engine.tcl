# Hold ECO of the routed top, run by tools/flow.mk after the route stage. It times the routed wires as
# sign-off extracts them (OpenROAD's extraction of the route, ENGINE_ECO_SPEF) at both corners, pads the ends
# that miss the margin with delay cells, and has laypnr's follow_edits place them and route what changed.
# laypnr's own extraction, which the route stage's repair_routed_timing reads, put the clock up to 14 ps
# early and read the inputs' hold 5.6 ps better than sign-off on engine run 29.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route_routed.odb
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ENGINE_ECO_SPEF)
}

# The SDC that the route stage wrote names the slow corner's library for the inputs' driving cell, so the
# project's own constraints are read instead, after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]

# With both corners loaded, the port budgets take the register that is nearest the mean at both, which at
# FF came 4.6 ps after the register that sign-off takes there, a corner at a time (engine run 29). The
# inputs' hold counts from the fast corner's own choice.
set fast [dict get [::clock_arrival::sinks clk] fast]
set mean [expr {[tcl::mathop::+ {*}[dict values $fast]] / [dict size $fast]}]
set ranked [lmap {pin time} $fast {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
set reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
set inputs [lsearch -all -inline -not -exact [get_ports -filter "direction == input"] [get_ports clk]]
set_input_delay -clock clk -reference_pin $reference -min 0 $inputs
puts "eco: inputs' hold from [get_full_name $reference]"
puts "eco: before, hold on the extracted route"
report_worst_slack -min
report_tns -min

# The route's fillers leave no room in the rows for delay cells; they are laid again after the ECO.
remove_fillers
follow_edits
set_dont_use $::env(DONT_USE_CELLS)
set_dont_touch [get_nets {scan_en scan_en_*}]
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
# Setup keeps 15 ps in hand: without it the repair put a delay cell at the
# pin of local_tx_ready, ahead of 700 registers, and setup at SS fell to
# +3.8 ps at sign-off (engine run 32).
repair_timing -hold -hold_margin $::env(ENGINE_HOLD_ECO_MARGIN) -setup_margin 15 {*}$::env(HOLD_TOOL_ARGS) -verbose
set_dont_use $delay_cells
unset_dont_touch [get_nets {scan_en scan_en_*}]
set routed [follow_edits -detailed -route_args [list -droute_end_iter $::env(ENGINE_ROUTE_ITERATIONS)] -extract_args -exact]
global_route -end_incremental
puts "eco: routed, $routed"
if {![design_is_routed]} {
  detailed_route -droute_end_iter $::env(ENGINE_ROUTE_ITERATIONS) -verbose 1
}
if {![design_is_routed]} {
  error "eco: the route is not complete after the hold ECO"
}
filler_placement $::env(FILL_CELLS)
global_connect
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
