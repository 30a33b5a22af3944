source [file join [file dirname [info script]] floorplan.tcl]

# The trunk from clock.tcl ends at the spine's middle, and every sink hangs
# on its last net. Here that net is split: a placed H-tree along the spine
# takes the twelve tile clock pins, one buffer takes the registers and
# clock gates for the tree builder, and the SRAMs wait off the clock until
# the tree stands (cts.tcl hangs them on its leaves).

# The placement's setup repair held the scan enable tree (place_repair.tcl);
# the gate copies below join it, and the repair after the tree takes it.
unset_dont_touch [get_nets {scan_en scan_en_*}]

set clock_buffer BUFx12f_ASAP7_75t_SL
set master [[ord::get_db] findMaster $clock_buffer]
set tiles [engine::instances_of cre_tile]
set rams [engine::instances_of fakeram7_256x256]
set trunk_end [[[dict get $tiles 0] findITerm clk] getNet]
puts "tree: trunk end [$trunk_end getName], [llength [$trunk_end getITerms]] pins"

proc engine::pin_xy {iterm} {
  variable dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A buffer at x y driving a new net of the same name, fed from net.
# Detailed placement after the tree makes its place legal.
# Its net is named NAME_net: a net and a cell of one name stop the netlist
# reader of sign-off.
proc engine::clock_buffer {name master net x y} {
  variable block
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $out
}

# CAPTURE REGISTERS
# Their hold counts from the mean arrival, with the 5% derates on both
# clocks, so they hang on a branch of their own, clk_early, which the other
# branches wait for (cts.tcl).
set capture [engine::capture_registers]
puts "tree: [dict size $capture] capture registers"

# SRAMS OFF
foreach inst [dict values $rams] {
  [$inst findITerm clk] disconnect
}

# REGISTER BRANCH
# Delay buffers ahead of the tree builder's root bring the registers to the
# tile registers' arrival, which is the tile pin's plus the tile's own
# tree (about 175 ps). ENGINE_REGISTER_DELAY counts them.
set register_pins {}
set kinds [dict create]
foreach iterm [$trunk_end getITerms] {
  set sink [[[$iterm getInst] getMaster] getName]
  if {[$iterm isInputSignal] && $sink ni {cre_tile fakeram7_256x256}} {
    lappend register_pins $iterm
    dict incr kinds [regsub {_ASAP7.*} $sink {}]
  }
}
puts "tree: sinks by cell: $kinds"
set net $trunk_end
for {set i 0} {$i < $::env(ENGINE_REGISTER_DELAY)} {incr i} {
  set net [engine::clock_buffer clk_delay_$i $master $net [expr {$engine::middle_x - 4.0 - 3.0 * $i}] \
    [expr {$engine::spine_middle + 1.0}]]
}
set register_root [engine::clock_buffer clk_registers $master $net [expr {$engine::middle_x - 2.0}] \
  [expr {$engine::spine_middle + 1.0}]]
# The ungated registers get a branch of their own, clk_ungated: on one tree
# with the gates, which the builder balances with the time behind them,
# registers of the hub a few microns apart came 106 ps apart (engine trial
# with 16 um channels, global routes). cts.tcl puts delay ahead of this
# branch until its registers come with the gated ones.
set ungated_root [engine::clock_buffer clk_ungated $master $trunk_end [expr {$engine::middle_x - 2.0}] \
  [expr {$engine::spine_middle - 1.0}]]
set early_root [engine::clock_buffer clk_early $master $trunk_end [expr {$engine::middle_x + 2.0}] \
  [expr {$engine::spine_middle + 1.0}]]
set ungated 0
set early 0
foreach iterm $register_pins {
  $iterm disconnect
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect $register_root
  } elseif {[dict exists $capture [[$iterm getInst] getName]]} {
    $iterm connect $early_root
    incr early
  } else {
    $iterm connect $ungated_root
    incr ungated
  }
}
puts "tree: $ungated ungated registers on [$ungated_root getName], $early on [$early_root getName]"
puts "tree: [llength $register_pins] register and gate pins on [$register_root getName]"

# SPINE H-TREE
# The root at the spine's middle drives a buffer over each half's middle
# column, and each of those a leaf buffer in each column of its half. A
# leaf stands between the column's two tile pins, 6 um from each. The
# middle column's leaf has 74 um less wire ahead of it, about 10 ps.
lassign [engine::pin_xy [[dict get $tiles 4] findITerm clk]] middle_left
lassign [engine::pin_xy [[dict get $tiles 6] findITerm clk]] middle_right
set root_x [expr {($middle_left + $middle_right) / 2.0}]
set y $engine::spine_middle
# The tile pins wait behind three buffers, so that the tile registers,
# 175 ps inside, are clocked with the top's, which come at about 580 ps.
set tile_delay 3
set net $trunk_end
for {set i 0} {$i < $tile_delay} {incr i} {
  set net [engine::clock_buffer clk_tile_delay_$i $master $net [expr {$root_x + 4.0 + 3.0 * $i}] [expr {$y - 1.0}]]
}
set root [engine::clock_buffer clk_h_root $master $net $root_x $y]
foreach {half columns} {west {0 1 2} east {3 4 5}} {
  lassign [engine::pin_xy [[dict get $tiles [expr {2 * [lindex $columns 1]}]] findITerm clk]] half_x
  set branch [engine::clock_buffer clk_h_$half $master $root $half_x $y]
  foreach column $columns {
    set north [[dict get $tiles [expr {2 * $column}]] findITerm clk]
    set south [[dict get $tiles [expr {2 * $column + 1}]] findITerm clk]
    lassign [engine::pin_xy $north] x
    set leaf [engine::clock_buffer clk_h_column_$column $master $branch [expr {$x + 1.0}] [expr {$y - 1.5}]]
    foreach iterm [list $north $south] {
      $iterm disconnect
      $iterm connect $leaf
    }
  }
}

set fixed {}
foreach inst [$engine::block getInsts] {
  if {[regexp {^clk_(h|delay|tile_delay)_} [$inst getName]]
      || [$inst getName] in {clk_registers clk_ungated clk_early}} {
    lappend fixed [$inst getName]
  }
}
set_dont_touch [get_cells $fixed]
puts "tree: [llength $fixed] buffers placed by hand"

# GATE COPIES
# Each link's gate clocks up to 768 registers along a whole strip, and the
# tree behind it took 200 to 360 ps. Copies of the gate, each for a run of
# at most ENGINE_GATE_GROUP registers along the strip and placed among
# them, keep the gated trees short. The tree builder's own copying left
# these gates alone.
# Every gate is an x4: an x1 copy drove its 32 registers with a slew of
# 311 ps and came 165 ps late.
set group_size $::env(ENGINE_GATE_GROUP)
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set gates {}
foreach inst [$engine::block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    lappend gates $inst
  }
}
set clock_nets [list [$register_root getName] $ungated_root $early_root]
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  lappend clock_nets $gated
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [engine::pin_xy $iterm] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] <= 1.5 * $group_size} {
    set all_captured 1
    foreach sink $sinks {
      if {![dict exists $capture [[[lindex $sink 0] getInst] getName]]} {
        set all_captured 0
      }
    }
    if {$all_captured} {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $early_root
    }
    continue
  }
  set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
  set along [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  # Capture registers and the others go to copies of their own, so that the
  # capture copies can hang on the early branch. The gate keeps the first
  # group of the others, or of the capture registers if all are.
  set captured {}
  set others {}
  foreach sink [lsort -real -index $along $sinks] {
    if {[dict exists $capture [[[lindex $sink 0] getInst] getName]]} {
      lappend captured $sink
    } else {
      lappend others $sink
    }
  }
  set parts {}
  foreach {part early_part} [list $others 0 $captured 1] {
    if {[llength $part] == 0} {
      continue
    }
    set count [expr {int(ceil([llength $part] / double($group_size)))}]
    set part_size [expr {int(ceil([llength $part] / double($count)))}]
    for {set group 0} {$group < $count} {incr group} {
      lappend parts [list $early_part [lrange $part [expr {$group * $part_size}] [expr {($group + 1) * $part_size - 1}]]]
    }
  }
  set sinks [concat $others $captured]
  set size [llength [lindex $parts 0 1]]
  set groups [llength $parts]
  if {[lindex $parts 0 0]} {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $early_root
  }
  for {set group 1} {$group < $groups} {incr group} {
    set name clk_gate_copy_${copies}
    set copy [odb::dbInst_create $engine::block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    if {[lindex $parts $group 0]} {
      [$copy findITerm CLK] disconnect
      [$copy findITerm CLK] connect $early_root
    } else {
      [$copy findITerm CLK] disconnect
      [$copy findITerm CLK] connect $register_root
    }
    set out [odb::dbNet_create $engine::block ${name}_net]
    $out setSigType CLOCK
    [$copy findITerm GCLK] connect $out
    set x 0.0
    set y 0.0
    set members [lindex $parts $group 1]
    foreach sink $members {
      lassign $sink iterm sink_x sink_y
      $iterm disconnect
      $iterm connect $out
      set x [expr {$x + $sink_x / [llength $members]}]
      set y [expr {$y + $sink_y / [llength $members]}]
    }
    $copy setLocation [engine::um $x] [engine::um $y]
    $copy setPlacementStatus PLACED
    lappend clock_nets $out
    incr copies
  }
  # The gate itself moves among the registers that it keeps.
  set x 0.0
  set y 0.0
  set members [lindex $parts 0 1]
  foreach sink $members {
    set x [expr {$x + [lindex $sink 1] / [llength $members]}]
    set y [expr {$y + [lindex $sink 2] / [llength $members]}]
  }
  $gate setLocation [engine::um $x] [engine::um $y]
}
puts "tree: $copies gate copies for [llength $gates] gates"

# Each gate, copy or not, takes its test enable from the scan enable leaf
# nearest it. On their gate's own leaf the copies stretched it along a
# whole strip (54 pins over 300 um in the east strip), and sign-off read
# 1.46 ns of slew at their SE pins (engine run 12).
set scan_leaves {}
foreach inst [$engine::block getInsts] {
  if {[string match scan_en_leaf_buf* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend scan_leaves [list [[$inst findITerm Y] getNet] $x $y]
  }
}
set moved 0
foreach inst [$engine::block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf $scan_leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set pin [$inst findITerm SE]
  if {$best ne "" && [$pin getNet] ne $best} {
    $pin disconnect
    $pin connect $best
    incr moved
  }
}
puts "tree: [llength $scan_leaves] scan enable leaves, $moved gate SE pins moved to the nearest"
global_connect

# TREE BUILDER
# It builds below the register branch and below each clock gate, which
# the list must name, or the gated registers stay on one net each.
set names {}
foreach item $clock_nets {
  if {$item ne [$register_root getName]} {
    set item [$item getName]
  }
  lappend names $item
}
puts "tree: [llength $names] nets for the tree builder"
# Three passes. Built in one, with the register branch and the gated nets
# together, the gates' clock pins were balanced against the ungated
# registers without the gate and the tree behind it: the gated registers
# came 40 to 150 ps after the others (488 to 561 ps at the gates, 551 to
# 664 at their registers: engine run 06's tree, placement estimate, slow
# corner). The gated trees are built first here, and the gates' branch
# after them, so that it balances the gates with the time behind them. On
# one tree with the gates the ungated registers spread over 585 to 740 ps
# (trial on run 07's placement), so their branch is built last, by the
# flow's own call, and cts.tcl delays it to the gated registers' mean.
# The ungated registers' branch is built last, by the flow's own call.
set gated_names [lrange $names 3 end]
clock_tree_synthesis -clk_nets [get_nets $gated_names] {*}$::env(ENGINE_CTS_ARGS)
puts "tree: [llength $gated_names] gated nets built first"
clock_tree_synthesis -clk_nets [get_nets [lindex $names 0]] {*}$::env(ENGINE_CTS_ARGS)
puts "tree: [lindex $names 0] built second"
clock_tree_synthesis -clk_nets [get_nets [lindex $names 2]] {*}$::env(ENGINE_CTS_ARGS)
puts "tree: [lindex $names 2] built third"
set ::env(CTS_ARGS) [concat [list -clk_nets [get_nets [lindex $names 1]]] $::env(ENGINE_CTS_ARGS)]
