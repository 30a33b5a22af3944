source [file join [file dirname [info script]] floorplan.tcl]

# SRAM CLOCKS
# Each SRAM's clock pin goes on the leaf net of the ungated register tree
# whose driver stands nearest it, so that it is clocked with the registers
# around it.
set leaves {}
foreach inst [$engine::block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || ![$inst isPlaced]} {
    continue
  }
  set out [$inst findITerm Y]
  if {$out eq "NULL" || [$out getNet] eq "NULL" || ![string match *_clk_registers [[$out getNet] getName]]} {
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
  $pin connect [[$best findITerm Y] getNet]
  puts [format "cts: %s clk on %s, %.1f um away" [$inst getName] [[[$best findITerm Y] getNet] getName] \
    [expr {$best_distance / double($engine::dbu)}]]
}

# CONSTRAINTS AGAIN
# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that it is built.
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_report.tcl]
engine::report_tree cts_before_repair

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
engine::report_tree cts
