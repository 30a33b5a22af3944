# Hold ECO of the grade's routed top: tools/eco_hold_engine.tcl with a mend after the repair (MEND below).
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
# MEND
# repair_timing can leave a few ends under zero hold (RSZ-0064). On the grade's top on tile run 8 it left
# g_link[2].u_rx.fields_q[20] at -0.29 ps, an ungated capture register with 41 ps of setup at SS, and the
# route read -0.47 ps there (sign-off -0.47 ps, the one end that missed). The 400 worst ends still within 5
# ps of missing each get one BUFx2 at the pin: RVT (about 11.5 ps of hold at FF and 29 ps of setup at SS
# here), or else LVT, or else SLVT, the first with which the end keeps 5 ps of setup in this session. With
# RVT alone and a window of 3 ps (engine_g145 run 12), payload_q[470] of the south port was refused at 4.80
# ps of setup with the buffer, and sign-off read its hold at +0.1 ps at FF, with 126 ends of that port
# under 3 ps, each with 35 ps or more of setup at SS: this session reads their hold up to 3 ps better than
# sign-off. On the 46 ends mended there, sign-off read setup within 2.6 ps of this session. With the
# window and sizes here (run 13) the 400 ends took 357 RVT, 42 LVT and 1 SLVT, and sign-off read +4.1 ps
# of hold at FF and +2.2 ps of setup at SS. The repair's own margin of 15 ps refused those ends.
set mended 0
set refused 0
set setup_floor 5.0
set mend_masters {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
puts [format "eco: mend keeps %.2f ps of setup" $setup_floor]
foreach end [find_timing_paths -path_delay min -slack_max 5 -group_path_count 400 -endpoint_path_count 1] {
  set pin [$end pin]
  set name [get_full_name $pin]
  set before [expr {[$end slack] * 1e12}]
  set kept ""
  foreach master $mend_masters {
    set cell [insert_buffer -buffer_cell $master -load_pins [list $pin] \
      -buffer_name hold_mend_$mended -net_name hold_mend_${mended}_net]
    set cell_name [get_full_name $cell]
    set hold [expr {[[lindex [find_timing_paths -to $pin -path_delay min] 0] slack] * 1e12}]
    set setup [expr {[[lindex [find_timing_paths -to $pin -path_delay max] 0] slack] * 1e12}]
    if {$setup >= $setup_floor && $hold > $before} {
      set kept $master
      break
    }
    remove_buffers [list $cell_name]
    puts [format "eco: mend with %s refused at %s, hold %.2f ps, setup %.2f ps" $master $name $before $setup]
  }
  if {$kept eq ""} {
    incr refused
  } else {
    incr mended
    puts [format "eco: mend %s (%s) at %s, hold %.2f to %.2f ps, setup %.2f ps" $cell_name $kept $name $before $hold $setup]
  }
}
puts "eco: $mended ends mended, $refused refused"

# SETUP MEND
# The hold repair can leave setup just short where a capture register sits behind its own delay cells. On
# the grade's top with the whole flit taken at the port (engine_g145 run 10) sign-off read four payload
# registers of the north port 0.4 to 1.0 ps short at SS, each behind an HB1xp67 and an HB2xp67 that the
# repair had put ahead of the port buffer, with 18.8 ps of hold at FF. For each end under the setup floor
# here, every delay cell of the repair on its path is tried as each quicker delay cell and as BUFx2 RVT, and
# the swap that gives the most setup while every end behind the cell keeps the hold floor stays; this is
# repeated until the end reaches the setup floor or no swap gains.
set hold_floor 3.0
set swapped 0
set kept_short 0
set quicker {
  HB4xp67_ASAP7_75t_R {HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
  HB3xp67_ASAP7_75t_R {HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
  HB2xp67_ASAP7_75t_R {HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
  HB1xp67_ASAP7_75t_R {BUFx2_ASAP7_75t_R}
}
proc eco_slack {pin side} {
  set path [lindex [find_timing_paths -to $pin -path_delay $side] 0]
  return [expr {[$path slack] * 1e12}]
}
proc eco_hold_behind {cell} {
  set worst 1e9
  foreach end [get_fanout -from [get_pins [get_full_name $cell]/Y] -endpoints_only] {
    set paths [find_timing_paths -to $end -path_delay min]
    if {[llength $paths]} {
      set worst [expr {min($worst, [[lindex $paths 0] slack] * 1e12)}]
    }
  }
  return $worst
}
foreach end [find_timing_paths -path_delay max -slack_max $setup_floor -group_path_count 50 -endpoint_path_count 1] {
  set pin [$end pin]
  set name [get_full_name $pin]
  set setup [eco_slack $pin max]
  while {$setup < $setup_floor} {
    set best {}
    foreach path_pin [[[lindex [find_timing_paths -to $pin -path_delay max] 0] path] pins] {
      set cell [get_cells -of_objects $path_pin]
      if {![llength $cell] || ![string match hold* [get_full_name $cell]] \
          || [get_property $path_pin direction] ne "output" || ![dict exists $quicker [get_property $cell ref_name]]} {
        continue
      }
      set cell_name [get_full_name $cell]
      set master [get_property $cell ref_name]
      foreach other [dict get $quicker $master] {
        replace_cell $cell_name $other
        set trial [eco_slack $pin max]
        set hold [eco_hold_behind $cell]
        replace_cell $cell_name $master
        if {$hold >= $hold_floor && $trial > $setup && ($best eq "" || $trial > [lindex $best 3])} {
          set best [list $cell_name $master $other $trial $hold]
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best cell_name master other trial hold
    replace_cell $cell_name $other
    incr swapped
    puts [format "eco: swap %s %s to %s at %s, setup %.2f to %.2f ps, hold behind it %.2f ps" $cell_name $master $other $name $setup $trial $hold]
    set setup $trial
  }
  if {$setup < $setup_floor} {
    incr kept_short
    puts [format "eco: %s left at %.2f ps of setup" $name $setup]
  }
}
puts "eco: $swapped delay cells swapped, $kept_short ends left under [format %.2f $setup_floor] ps of setup"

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
