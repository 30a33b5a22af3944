# Routed ECO of the top, sourced at the end of flow/engine/route_keep.tcl (the detailed route's last hook)
# when the route is complete. laypnr's repair_routed_timing extracts the routed wires with the platform's
# rules, repairs hold (and setup and slew where they broke) at the corners that the stage has loaded,
# routes the changed nets again and undoes a round that ends worse. The hold margin covers the gap
# between this extraction and sign-off's: engine run 21 read -1.2 ps of hold at FF here and -6.2 ps at
# sign-off on the same input. The delay cells, which the flow leaves out, serve its hold repair as they
# do at the global route. Every net is extracted exactly (-exact): by default it prices only nets near the
# worst slack, and the others about 2% off. Hold repair pads only the ends that miss (HOLD_TOOL_ARGS): on
# engine run 25 it put 2,299 delay cells on 11 ends that missed its margin. Its repair of slew and capacitance (repair_design) is left out: on engine
# run 23 each of its three rounds added repeaters for laypnr's own limits, took setup to -183 ps and was
# undone, and sign-off found no slew or capacitance miss on run 21's route.
set eco_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set eco_delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
unset_dont_use $eco_delay_cells
repair_routed_timing -rounds 3 -setup_margin 0 -hold_margin $::env(ENGINE_ECO_HOLD_MARGIN) -skip_design \
  -extract_args [list -ext_model_file $eco_rules -exact] -hold_args [list {*}$::env(HOLD_TOOL_ARGS)] \
  -route_args [list -droute_end_iter $::env(ENGINE_ROUTE_ITERATIONS)]
set_dont_use $eco_delay_cells
puts "eco: repair on the routed wires done, hold margin $::env(ENGINE_ECO_HOLD_MARGIN) ps"
