# The flow has no scan insertion that works on asap7, so flops are swapped and chained here by odb.

# SWAP
# Each DFFHQNxN becomes the SDFHxN of its threshold, under the same name; SE goes to scan_en.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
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
  set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
  puts "scan: $swapped flops swapped, $left other flops left"
  if {$left > 0} {
    error "scan: flops without a scan twin remain"
  }
}

# STITCH
# Two chains, one per half of the core. Each runs down the outer half of its side in bands and back up
# the inner half, so that it starts and ends at the north edge next to its scan pins.
proc scan_band_order {flops top_down band} {
  set rows {}
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend rows [expr {int($y / $band)}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$top_down} {
    set keys [lreverse $keys]
  }
  set ordered {}
  set rightward 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $rows $key]]
    if {!$rightward} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set rightward [expr {!$rightward}]
  }
  return $ordered
}

proc scan_median {flops} {
  set xs [lsort -real [lmap flop $flops {lindex $flop 1}]]
  return [lindex $xs [expr {[llength $xs] / 2}]]
}

proc scan_stitch {band} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }
  set middle [scan_median $flops]
  set west {}
  set east {}
  foreach flop $flops {
    if {[lindex $flop 1] < $middle} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  foreach chain {0 1} side [list $west $east] {
    set split [scan_median $side]
    set outer {}
    set inner {}
    foreach flop $side {
      if {([lindex $flop 1] < $split) == ($chain == 0)} {
        lappend outer $flop
      } else {
        lappend inner $flop
      }
    }
    set order [concat [scan_band_order $outer 1 $band] [scan_band_order $inner 0 $band]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
        $output connect $previous
      }
    }

    # The RTL ties scan_out low: the tie cell goes and the chain's last output takes the port.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port connect $previous
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    puts "scan: chain $chain has [llength $order] flops"
  }
}

# SCAN ENABLE TREE
# SE pins are grouped by place under one buffer each, and those buffers again, so that repair starts
# from a tree instead of one net with thousands of loads.
proc scan_enable_level {net cell bin fanout prefix} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set key [list [expr {int($x / $dbu / $bin)}] [expr {int($y / $dbu / $bin)}]]
    dict lappend groups $key [list $iterm [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  set count 0
  dict for {key members} $groups {
    for {set first 0} {$first < [llength $members]} {incr first $fanout} {
      set part [lrange $members $first [expr {$first + $fanout - 1}]]
      set pins [lmap member $part {sta::db_to_sta_pin [lindex $member 0]}]
      set xs [lmap member $part {lindex $member 1}]
      set ys [lmap member $part {lindex $member 2}]
      set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
      set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name ${prefix}_buf -net_name ${prefix}_net
      incr count
    }
  }
  return $count
}

proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_en] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      set net [[$buffer findITerm Y] getNet]
    }
  }
  set leaves [scan_enable_level $net BUFx4_ASAP7_75t_R 8.0 32 scan_en_leaf]
  set trunks [scan_enable_level $net BUFx8_ASAP7_75t_R 24.0 16 scan_en_trunk]
  puts "scan: scan_en tree of $leaves leaf and $trunks trunk buffers"
}
