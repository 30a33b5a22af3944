# Routed ECO of the top, sourced at the end of flow/engine/route_keep.tcl (the detailed route's last hook)
# when the route is complete. laypnr's repair_routed_timing extracts the routed wires with the platform's
# rules, repairs hold (and setup and slew where they broke) at the corners that the stage has loaded,
# routes the changed nets again and undoes a round that ends worse. The delay cells, which the flow leaves
# out, serve its hold repair as they do at the global route. Every net is extracted exactly (-exact): by
# default it prices only nets near the worst slack, and the others about 2% off. Hold repair pads only the
# ends that miss (HOLD_TOOL_ARGS): on engine run 25 it put 2,299 delay cells on 11 ends that missed its
# margin. Its repair of slew and capacitance (repair_design) is left out: on engine run 23 each of its three
# rounds added repeaters for laypnr's own limits, took setup to -183 ps and was undone.
set eco_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# The port budgets are picked again on the routed wires. The stage reads the SDC that the global route
# wrote, whose reference register came 17 ps after the mean clock arrival once routed (engine run 27): the
# ECO then read every input's hold 15 ps better than sign-off did.
extract_parasitics -ext_model_file $eco_rules -exact -for_timing
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]

# The route stage sets no cells aside, and on engine run 27 the ECO put an INVxp33 on a scan enable leaf
# (390 ps of slew at sign-off). The scan enable tree is held as the global route left it.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_touch [get_nets {scan_en scan_en_*}]
set eco_delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
unset_dont_use $eco_delay_cells
repair_routed_timing -rounds 3 -setup_margin 0 -hold_margin $::env(ENGINE_ECO_HOLD_MARGIN) -skip_design \
  -extract_args [list -ext_model_file $eco_rules -exact] -hold_args [list {*}$::env(HOLD_TOOL_ARGS)] \
  -route_args [list -droute_end_iter $::env(ENGINE_ROUTE_ITERATIONS)]
set_dont_use $eco_delay_cells
unset_dont_touch [get_nets {scan_en scan_en_*}]
puts "eco: repair on the routed wires done, hold margin $::env(ENGINE_ECO_HOLD_MARGIN) ps"
