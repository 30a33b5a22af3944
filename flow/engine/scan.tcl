source [file join [file dirname [info script]] floorplan.tcl]

# The flow's scan insertion fails on asap7, so flops are swapped and chained here by odb.

# SWAP
# Each DFFHQNxN becomes the SDFHxN of its threshold under the same name, with SE on scan_en.
proc engine::scan_swap {} {
  variable block
  set db [ord::get_db]
  set scan_en [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
  }
  set left 0
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      incr left
    }
  }
  puts "scan: $swapped flops swapped, $left other flops left"
  if {$left > 0} {
    error "scan: flops without a scan twin remain"
  }
}

proc engine::port_net {name} {
  variable block
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

proc engine::pin_location {name} {
  variable block
  variable dbu
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc engine::output_net {inst} {
  variable block
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]"]
    $output connect $net
  }
  return $net
}

# Removes the buffers and tie cells that drove a net which has lost its
# last load, going back towards the tie.
proc engine::drop_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength $drivers] != 1} {
      return
    }
    set driver [lindex $drivers 0]
    if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Position along the die's edge, clockwise from the north-west corner, and
# depth from that edge.
proc engine::ring_position {x y} {
  variable die_width
  variable die_height
  set north [expr {$die_height - $y}]
  set east [expr {$die_width - $x}]
  set depth [expr {min($north, $east, $y, $x)}]
  if {$depth == $north} {
    return [list $x $depth]
  } elseif {$depth == $east} {
    return [list [expr {$die_width + $north}] $depth]
  } elseif {$depth == $y} {
    return [list [expr {$die_width + $die_height + $east}] $depth]
  }
  return [list [expr {2 * $die_width + $die_height + $y}] $depth]
}

# Orders flops once round the die. Strip flops go in bins along the edge,
# in and out across the strip by turns. Each group of flops inside the die
# (hub, chunk controller) is visited in one pass where it starts along the
# edge, so that a chain enters it once.
proc engine::ring_order {flops bin} {
  variable strip
  set items {}
  set inner [dict create]
  foreach flop $flops {
    lassign $flop inst x y
    lassign [ring_position $x $y] along depth
    if {$depth <= $strip + 1.0} {
      set band [expr {int($along / $bin)}]
      lappend items [list $band [expr {$band % 2 ? -$depth : $depth}] [list $inst]]
    } else {
      set group [$inst getGroup]
      dict lappend inner [expr {$group eq "NULL" ? "" : [$group getName]}] [list $inst $along $depth]
    }
  }
  dict for {name members} $inner {
    set members [lsort -real -index 1 $members]
    set start [lindex $members 0 1]
    set ordered {}
    foreach member $members {
      set band [expr {int([lindex $member 1] / $bin)}]
      lappend ordered [list $band [expr {$band % 2 ? -[lindex $member 2] : [lindex $member 2]}] [lindex $member 0]]
    }
    set ordered [lsort -integer -index 0 [lsort -real -index 1 $ordered]]
    lappend items [list [expr {int($start / $bin)}] -1e9 [lmap member $ordered {lindex $member 2}]]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $items]] {
    lappend order {*}[lindex $item 2]
  }
  return $order
}

# STITCH
proc engine::scan_stitch {} {
  variable block
  variable dbu
  set flops {}
  set inputs 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    # The registers on the tile chains' scan inputs shift what they capture:
    # their scan input joins their data input, and they join no top chain.
    if {[string match tile_scan_in_q* [$inst getName]]} {
      [$inst findITerm SI] connect [[$inst findITerm D] getNet]
      incr inputs
      continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  puts "scan: $inputs tile scan input registers shift their data input"
  if {$inputs != 24} {
    error "scan: expected 24 tile scan input registers, found $inputs"
  }

  # Tile chains end on a top flop next to the scan pins, so that no functional path runs from a far tile to them.
  set taken [dict create]
  for {set port 4} {$port < 28} {incr port} {
    set name "scan_out\[$port\]"
    lassign [pin_location $name] pin_x pin_y
    set best ""
    set best_distance 1e9
    foreach flop $flops {
      lassign $flop inst x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance && ![dict exists $taken [$inst getName]]} {
        set best $inst
        set best_distance $distance
      }
    }
    dict set taken [$best getName] 1
    set tile_net [[$block findBTerm $name] getNet]
    [$best findITerm SI] connect $tile_net
    [$block findBTerm $name] connect [output_net $best]
    # The tile's net keeps no port, so it loses the port's name: a net named
    # scan_out[N] beside the port scan_out[N] read as two drivers on one net
    # in sign-off's structure check (engine run 11).
    $tile_net rename "scan_tile_out_$port"
    puts [format "scan: %-12s ends on %s, %.1f um from its pin" $name [$best getName] $best_distance]
  }

  # Four top chains, each once round the die in blocks of eight flops in
  # turn, so that every chain starts and ends at the north-west corner.
  # Chains 0 and 1 take the registers that the tree builds under the gates
  # and the ungated branch, chains 2 and 3 the capture registers, which get
  # a branch of their own (tree.tcl). Chains stitched across the branches
  # by place alone had 703 shift hops from a capture register into a later
  # branch, which took 1,491 hold cells (release 1.2, engine run 25).
  set capture [capture_registers]
  set groups [dict create late {} early {}]
  foreach flop $flops {
    set name [[lindex $flop 0] getName]
    if {![dict exists $taken $name]} {
      dict lappend groups [expr {[dict exists $capture $name] ? "early" : "late"}] $flop
    }
  }
  set chains [dict create 0 {} 1 {} 2 {} 3 {}]
  foreach {group first} {late 0 early 2} {
    set index 0
    foreach inst [ring_order [dict get $groups $group] 2.0] {
      dict lappend chains [expr {$first + ($index / 8) % 2}] $inst
      incr index
    }
    puts "scan: [llength [dict get $groups $group]] $group registers on chains $first and [expr {$first + 1}]"
  }
  foreach chain {0 1 2 3} {
    set previous [port_net "scan_in\[$chain\]"]
    set length 0.0
    lassign [pin_location "scan_in\[$chain\]"] last_x last_y
    foreach inst [dict get $chains $chain] {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
      lassign [$inst getLocation] x y
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
      set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
      set last_x $x
      set last_y $y
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port connect $previous
    drop_dead_drivers $tied
    lassign [pin_location "scan_out\[$chain\]"] pin_x pin_y
    set length [expr {$length + abs($pin_x - $last_x) + abs($pin_y - $last_y)}]
    puts [format "scan: chain %d has %d flops over %.0f um" $chain [llength [dict get $chains $chain]] $length]
  }
}

# SCAN ENABLE TREE
# SE pins are grouped by place under one buffer each, and those buffers
# again, up to one buffer beside the pin, so that repair starts from a tree
# instead of one net with ten thousand loads. The port is under case
# analysis, which repair leaves alone.
proc engine::scan_enable_level {net cell bin fanout prefix} {
  variable dbu
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    dict lappend groups [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]] [list $iterm $x $y]
  }
  set count 0
  dict for {key members} $groups {
    for {set first 0} {$first < [llength $members]} {incr first $fanout} {
      set part [lrange $members $first [expr {$first + $fanout - 1}]]
      set pins [lmap member $part {sta::db_to_sta_pin [lindex $member 0]}]
      set x [expr {[tcl::mathop::+ {*}[lmap member $part {lindex $member 1}]] / [llength $part]}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $part {lindex $member 2}]] / [llength $part]}]
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name ${prefix}_buf -net_name ${prefix}_net
      incr count
    }
  }
  return $count
}

proc engine::scan_enable_tree {} {
  variable block
  set net [[$block findBTerm scan_en] getNet]
  while {[llength [$net getITerms]] == 1} {
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      break
    }
    set net [[$buffer findITerm Y] getNet]
  }
  set counts {}
  # Four levels. With three, a trunk buffer fed up to 12 branch buffers
  # over 120 um, and sign-off read 0.73 ns of slew at the branch buffers
  # (engine run 13).
  foreach level {{BUFx4_ASAP7_75t_R 8.0 32 scan_en_leaf} {BUFx8_ASAP7_75t_R 24.0 12 scan_en_branch}
      {BUFx12f_ASAP7_75t_R 64.0 8 scan_en_trunk} {BUFx12f_ASAP7_75t_R 200.0 8 scan_en_main}} {
    lappend counts [engine::scan_enable_level $net {*}$level]
  }
  lassign [pin_location scan_en] x y
  set pins [lmap iterm [$net getITerms] {sta::db_to_sta_pin $iterm}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pins -location [list [expr {$x + 2.0}] $y] \
    -buffer_name scan_en_root_buf -net_name scan_en_root_net
  puts "scan: scan_en tree of [join $counts { + }] + 1 buffers"
}
