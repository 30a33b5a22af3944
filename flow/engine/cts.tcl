source [file join [file dirname [info script]] floorplan.tcl]

# SRAM CLOCKS
# Each SRAM's clock pin goes on the leaf net of the ungated registers' tree
# whose driver stands nearest it, so that it is clocked with the registers
# around it.
set leaves {}
foreach inst [$engine::block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || ![$inst isPlaced]} {
    continue
  }
  set out [$inst findITerm Y]
  if {$out eq "NULL" || [$out getNet] eq "NULL" || ![string match *_clk_ungated_net [[$out getNet] getName]]} {
    continue
  }
  foreach iterm [[$out getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match DFF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
foreach inst [dict values [engine::instances_of fakeram7_256x256]] {
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  # A buffer of its own beside the pin, fed from the net ahead of the leaf,
  # comes about when the leaf's registers do and keeps the edge sharp: on
  # the leaf net itself, over 100 um away, the SRAM's clock pin had a slew
  # of 158 ps (engine trial with 16 um channels, global routes).
  set feed [[$best findITerm A] getNet]
  set name clk_sram_[regsub -all {\D} [$inst getName] {}]
  set out [engine::clock_buffer $name [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] $feed \
    [expr {$x / double($engine::dbu) - 3.0}] [expr {$y / double($engine::dbu)}]]
  $pin connect $out
  puts [format "cts: %s clk on %s behind %s, which stands %.1f um away" [$inst getName] $name \
    [$feed getName] [expr {$best_distance / double($engine::dbu)}]]
}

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
foreach pin [all_registers -clock_pins -edge_triggered] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {$ref in {cre_tile fakeram7_256x256}} {
    continue
  }
  if {[string match *clk_ungated_net [get_full_name [get_nets -of_objects $pin]]]} {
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
