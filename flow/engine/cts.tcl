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
  if {$out eq "NULL" || [$out getNet] eq "NULL" || ![string match *_clk_registers_net [[$out getNet] getName]]} {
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
