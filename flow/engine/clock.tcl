source [file join [file dirname [info script]] floorplan.tcl]

# The clock enters at the north-west corner. A trunk of placed buffers takes
# it down the west strip to the spine and along the spine to its middle,
# where the H-tree to the twelve tile clock pins starts. Every sink hangs on
# the trunk's last net until the tree is built below it.

# SLVT: eight RVT trunk buffers and the H-tree took 497 ps to the tile
# pins at the slow corner, against 360 ps in the budget.
set clock_buffer BUFx12f_ASAP7_75t_SL
# Every input's hold counts the 5% derates over the whole insertion, which
# the port budget's reference shares with no register (46 ps at FF in engine
# run 26), so the trunk takes no more buffers than its slew needs.
set trunk_step 85.0    ;# um between trunk buffers

# TRUNK PATH
set clock_port [get_ports clk]
set clock_net [get_nets -of_objects $clock_port]
set pin_box [[lindex [[$engine::block findBTerm clk] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $engine::dbu}]
set lane_x [expr {$engine::strip / 2.0}]
set start_y [expr {min($pin_y, $engine::die_height - 2.0)}]
set path [list [list $lane_x $start_y] [list $lane_x $engine::spine_middle] \
  [list $engine::middle_x $engine::spine_middle]]

# Points along the path, the first beside the pin and the last at the
# spine's middle, no further apart than trunk_step.
set length 0.0
foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
  set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set segments [expr {int(ceil($length / $trunk_step))}]
set step [expr {$length / $segments}]
set points {}
for {set i 0} {$i <= $segments} {incr i} {
  set left [expr {$i * $step}]
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    if {$left <= $leg + 1e-6} {
      set fraction [expr {$leg > 0 ? $left / $leg : 0}]
      lappend points [list [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
        [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]]
      break
    }
    set left [expr {$left - $leg}]
  }
}

# Lower left corner and orientation of the first free site at or east of a
# point, in the row that holds it, for a fixed cell that the legaliser
# will not move.
proc engine::free_site {master x y} {
  variable block
  variable dbu
  set width [$master getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um $y] < [$box yMin] || [um $y] >= [$box yMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set left [expr {[$box xMin] + int(([um $x] - [$box xMin]) / $site) * $site}]
    while {$left + $width <= [$box xMax]} {
      set taken 0
      foreach inst [$block getInsts] {
        set other [$inst getBBox]
        if {[$inst isPlaced] && [$other xMin] < $left + $width && [$other xMax] > $left
            && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
          set taken 1
          break
        }
      }
      if {!$taken} {
        return [list [expr {$left / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$row getOrient]]
      }
      incr left $site
    }
  }
  error "no free site near $x $y"
}

# TRUNK BUFFERS
# Each buffer goes in after the last one, so the sinks move down the chain
# and end on the buffer at the spine's middle.
set net_name [get_full_name $clock_net]
set index 0
set trunk {}
foreach point $points {
  set inst [insert_buffer -net $net_name -buffer_cell $clock_buffer \
    -buffer_name clk_trunk_$index -net_name clk_trunk_$index]
  set inst_name [get_full_name $inst]
  set master [[$engine::block findInst $inst_name] getMaster]
  lassign [engine::free_site $master [lindex $point 0] [lindex $point 1]] x y orient
  place_inst -name $inst_name -location [list $x $y] -orientation $orient -status FIRM
  lappend trunk $inst
  set net_name [get_full_name [get_nets -of_objects [get_pins $inst_name/Y]]]
  incr index
}
set trunk_end $net_name
set_dont_touch $trunk
puts [format "clock: %d trunk buffers over %.1f um, sinks on %s" $index $length $trunk_end]

# TREE PLAN
# Tile clock pins by position, for the spine's H-tree built below the trunk.
foreach inst [$engine::block getInsts] {
  if {[[$inst getMaster] getName] ne "cre_tile"} {
    continue
  }
  set box [[$inst findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $engine::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $engine::dbu}]
  puts [format "clock: %-20s clk at %7.2f %7.2f, %6.1f um from the trunk end" [$inst getName] $x $y \
    [expr {abs($x - $engine::middle_x) + abs($y - $engine::spine_middle)}]]
}
