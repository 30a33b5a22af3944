source [file join [file dirname [info script]] floorplan.tcl]

# CLOCK GATES
# tree.tcl makes every clock gate and gate copy an ICGx4 RVT, and the tree builder then sizes the gates by
# load: each drives one leaf buffer of 32 registers or fewer, yet all 332 came out as ICGx8DC SLVT (engine
# run 2 of the grade). Its clock pin has 6.39 fF against the x4's 2.19 fF, and its internal energy is about
# twice the x4's. At sign-off's TT the 332 gates drew 1.84 mW of internal power, and the clock nets that
# feed them carry 1.4 pF more. They go back to the x4 here, before cts.tcl balances the branches, and keep
# it (dont_touch). On run 2's placement and tile that gave 243.19 mW against 244.91 (engine run 5).
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set gate_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    lappend gate_names [$inst getName]
  }
}
if {[llength $gate_names]} {
  set_dont_touch [get_cells $gate_names]
}
puts "cts: [llength $gate_names] clock gates back to [$gate_master getName]"

# SRAM CLOCKS
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# of the capture registers' branch (clk_early) that runs nearest it, among
# the clock pins of the local receive register's gate copies. The SRAM is
# so clocked before the local receive registers, which write it: on the
# ungated registers' leaves the SRAMs came 41 ps after the registers' mean
# on the global routes, and their write data missed hold at FF by up to
# 74 ps before repair (engine run 14). On a leaf net itself, over 100 um
# away, an SRAM's clock pin had a slew of 158 ps (engine trial with 16 um
# channels).
# Only the leaves of that branch serve: fed from a net two levels up the
# tree, one SRAM came 54 ps before the others, and its clock pin set the
# flat skew across the block, 134.8 ps at SS against 120 (release 1.1 run).
set capture [engine::capture_registers]
set taps {}
foreach inst [$engine::block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || ![$inst isPlaced]} {
    continue
  }
  set out [$inst findITerm Y]
  if {$out ne "NULL" && [$out getNet] ne "NULL" && [string match clknet_leaf_*_clk_early_net [[$out getNet] getName]]} {
    lappend taps $inst
  }
}
foreach inst [dict values [engine::instances_of fakeram7_256x256]] {
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach tap $taps {
    lassign [$tap getLocation] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  set feed [[$best findITerm Y] getNet]
  set name clk_sram_[regsub -all {\D} [$inst getName] {}]
  set out [engine::clock_buffer $name [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] $feed \
    [expr {$x / double($engine::dbu) - 3.0}] [expr {$y / double($engine::dbu)}]]
  $pin connect $out
  puts [format "cts: %s clk on %s from %s, whose driver stands %.1f um away" [$inst getName] $name \
    [$feed getName] [expr {$best_distance / double($engine::dbu)}]]
}

# UNGATED CAPTURE REGISTERS
# The builder balances the capture branch's leaves at the gate copies' clock
# pins, so the few capture registers without a gate (valid, credit and field
# registers) come a gate and a buffer early: 38.5 ps before the mean of all
# registers at SS, against the port budget's window of 37 ps (engine run
# 26). Each leaf's ungated registers get one buffer of their own.
set early_delays 0
foreach net [$engine::block getNets] {
  if {![string match clknet_leaf_*_clk_early_net [$net getName]]} {
    continue
  }
  set pins {}
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential]
        && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend pins [sta::db_to_sta_pin $iterm]
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x / double($engine::dbu)}]
      set y [expr {$y + $inst_y / double($engine::dbu)}]
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set location [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
  set inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pins -location $location \
    -buffer_name clk_early_ungated -net_name clk_early_ungated_net]
  set_dont_touch $inst
  incr early_delays
}
puts "cts: $early_delays buffers ahead of the ungated capture registers"

# UNGATED BRANCH DELAY
# The ungated registers' branch starts at the trunk's end, like the gates'.
# Delay buffers go ahead of it, one at a time, while its registers come
# more than half a buffer before the gated ones on average.
proc engine::mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set_propagated_clock [all_clocks]
set gated_pins {}
set ungated_pins {}
set early_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in {cre_tile fakeram7_256x256}} {
    continue
  }
  if {[dict exists $capture [[sta::sta_to_db_inst $cell] getName]]} {
    lappend early_pins $pin
  } elseif {[string match *clk_ungated_net [get_full_name [get_nets -of_objects $pin]]]} {
    lappend ungated_pins $pin
  } else {
    lappend gated_pins $pin
  }
}
set ungated_inst [$engine::block findInst clk_ungated]
set step_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
for {set i 0} {$i < 12} {incr i} {
  estimate_parasitics -placement
  set gated_mean [engine::mean_arrival $gated_pins]
  set ungated_mean [engine::mean_arrival $ungated_pins]
  puts [format "cts: gated registers %.1f ps, ungated %.1f ps on average, %d delay buffers" $gated_mean $ungated_mean $i]
  if {$i > 0} {
    set step [expr {$ungated_mean - $last_mean}]
  } else {
    set step 25.0
  }
  if {$gated_mean - $ungated_mean < $step / 2.0} {
    break
  }
  set last_mean $ungated_mean
  lassign [$ungated_inst getLocation] x y
  set feed [[$ungated_inst findITerm A] getNet]
  set out [engine::clock_buffer clk_ungated_delay_$i $step_master $feed \
    [expr {$x / double($engine::dbu) - 3.0 * ($i + 1)}] [expr {$y / double($engine::dbu)}]]
  unset_dont_touch [get_cells clk_ungated]
  [$ungated_inst findITerm A] disconnect
  [$ungated_inst findITerm A] connect $out
  set_dont_touch [get_cells [list clk_ungated clk_ungated_delay_$i]]
}

# EVEN CAPTURE LEAVES
# The builder balances the capture branch at the clock pins of its gate
# copies and of the ungated buffers above, but the last buffer of each leaf
# then delays its registers by its load. On the grade's release run at SS
# (engine_g145 run 11), the registers of ungated buffers with 8 to 11 loads
# came up to 32.7 ps before the mean of all registers and those with 38 up
# to 0.8 ps after it, and the local receive registers behind their copies
# 35.7 to 15.8 ps before it: the port budget's window is 34.5 ps. Each
# buffer that clocks only capture registers takes the size, among these,
# whose registers come nearest the mean of all capture registers, with no
# clock pin's slew over the largest of the builder's sizes.
proc engine::pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
# {offset name} of each leaf's registers from the mean, earliest first.
proc engine::leaf_offsets {names leaves mean} {
  set offsets {}
  foreach name $names {
    lappend offsets [list [expr {[engine::mean_arrival [dict get $leaves $name]] - $mean}] $name]
  }
  return [lsort -real -index 0 $offsets]
}
# Each named buffer takes the size nearest the mean within the slew limit; returns how many changed.
proc engine::size_leaves {names leaves mean slew_limit sizes} {
  set before [dict create]
  foreach name $names {
    dict set before $name [[$engine::block findInst $name] getMaster]
  }
  set best [dict create]
  foreach size $sizes {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    foreach name $names {
      [$engine::block findInst $name] swapMaster $master
    }
    estimate_parasitics -placement
    foreach name $names {
      set pins [dict get $leaves $name]
      set slew 0.0
      foreach pin $pins {
        set slew [expr {max($slew, [engine::pin_slew $pin])}]
      }
      set off [expr {abs([engine::mean_arrival $pins] - $mean)}]
      if {$slew <= $slew_limit && (![dict exists $best $name] || $off < [lindex [dict get $best $name] 1])} {
        dict set best $name [list $master $off]
      }
    }
  }
  set changed 0
  foreach name $names {
    set master [expr {[dict exists $best $name] ? [lindex [dict get $best $name] 0] : [dict get $before $name]}]
    [$engine::block findInst $name] swapMaster $master
    if {$master ne [dict get $before $name]} {
      incr changed
    }
  }
  estimate_parasitics -placement
  return $changed
}
set leaves [dict create]
foreach pin $early_pins {
  set net [get_nets -of_objects $pin]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  dict lappend leaves [get_full_name $driver] $pin
}
set even {}
foreach {name pins} $leaves {
  set inst [$engine::block findInst $name]
  set net [[$inst findITerm Y] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {[string match BUF*_ASAP7_75t_SL [[$inst getMaster] getName]] && $sinks == [llength $pins]} {
    lappend even $name
  }
}
estimate_parasitics -placement
set capture_mean [engine::mean_arrival $early_pins]
set slew_limit 0.0
foreach pin $early_pins {
  set slew_limit [expr {max($slew_limit, [engine::pin_slew $pin])}]
}
set leaf_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
set builder_offsets [engine::leaf_offsets $even $leaves $capture_mean]
unset_dont_touch [get_cells $even]
set resized [engine::size_leaves $even $leaves $capture_mean $slew_limit $leaf_sizes]
# A leaf that the smallest size leaves more than 8 ps early (about half a
# buffer with one load) gets one buffer ahead of its own, and is sized again.
set ahead {}
foreach offset [engine::leaf_offsets $even $leaves $capture_mean] {
  lassign $offset off name
  if {$off >= -8.0} {
    break
  }
  lassign [[$engine::block findInst $name] getLocation] x y
  set inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins $name/A] \
    -location [list [expr {$x / double($engine::dbu) - 1.0}] [expr {$y / double($engine::dbu)}]] \
    -buffer_name clk_capture_ahead -net_name clk_capture_ahead_net]
  set_dont_touch $inst
  lappend ahead $name
}
if {[llength $ahead]} {
  estimate_parasitics -placement
  incr resized [engine::size_leaves $ahead $leaves $capture_mean $slew_limit $leaf_sizes]
}
set_dont_touch [get_cells $even]
set offsets [engine::leaf_offsets $even $leaves $capture_mean]
puts [format "cts: %d capture leaf buffers, %d resized and %d behind a buffer of their own; their registers from %.1f to %.1f ps, now %.1f to %.1f ps, about the capture mean of %.1f ps; slew at most %.1f ps" \
  [llength $even] $resized [llength $ahead] [lindex $builder_offsets 0 0] [lindex $builder_offsets end 0] \
  [lindex $offsets 0 0] [lindex $offsets end 0] $capture_mean $slew_limit]
foreach offset [lrange $offsets 0 2] {
  lassign $offset off name
  puts [format "cts: capture leaf %s, %s with %d registers, %.1f ps" $name \
    [[[$engine::block findInst $name] getMaster] getName] [llength [dict get $leaves $name]] $off]
}

# EARLY BRANCH
# The capture registers come first, inside the window of the port budget
# (5% of the period about the mean). The other branches and the tiles wait
# behind one more buffer each, while the capture registers stand less than
# ENGINE_CAPTURE_LEAD before the mean of all registers. On one tree with
# the others, the link receive registers came 45 ps after the mean at FF,
# and each input needed about 60 ps of hold cells (engine run 14).
proc engine::delay_ahead {name master offset} {
  set inst [$engine::block findInst $name]
  lassign [$inst getLocation] x y
  set feed [[$inst findITerm A] getNet]
  set count 0
  while {[$engine::block findInst ${name}_wait_$count] ne "NULL"} {
    incr count
  }
  set out [engine::clock_buffer ${name}_wait_$count $master $feed \
    [expr {$x / double($engine::dbu) + $offset * ($count + 1)}] [expr {$y / double($engine::dbu)}]]
  unset_dont_touch [get_cells $name]
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $out
  set_dont_touch [get_cells [list $name ${name}_wait_$count]]
}
set lead $::env(ENGINE_CAPTURE_LEAD)
for {set i 0} {$i < 4} {incr i} {
  estimate_parasitics -placement
  set early_mean [engine::mean_arrival $early_pins]
  set all_mean [engine::mean_arrival [concat $early_pins $gated_pins $ungated_pins]]
  puts [format "cts: capture registers %.1f ps, all registers %.1f ps on average, %d waits" $early_mean $all_mean $i]
  if {$all_mean - $early_mean >= $lead} {
    break
  }
  engine::delay_ahead clk_registers $step_master -3.0
  engine::delay_ahead clk_ungated $step_master -3.0
  engine::delay_ahead clk_h_root $step_master 3.0
}

# DESIGN RULES
# The gate copies hang on their gate's enable and test nets, which then run
# along a whole strip, and the scan enable's root drives its trunk buffers
# across the die: sign-off read slews of 1.1 ns at the copies' SE pins and
# 2.5 ns at the trunk buffers (engine run 08). The constraints hold scan_en
# at 0, and repair leaves a constant's nets alone: 1.4 ns stayed at the
# copies' SE pins on run 11, whose scan enable leaf in the east strip had 54
# pins over 300 um. Repair runs with scan_en released.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

# CONSTRAINTS AGAIN
# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that it is built. The wires are estimated first: read
# without them, the reference register was picked from arrivals without
# wire delay, and at the fast corner it stood 36 ps before the mean on the
# global routes (engine run 06), which every input paid in hold buffers.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_report.tcl]
engine::report_tree cts_before_repair

# Setup only: the clock moves by about 90 ps between this estimate and the
# global routes (engine run 06), so hold is repaired there, once. Run 07,
# repairing hold here too, added 13,800 buffers here and 46,600 more there.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
engine::report_tree cts
