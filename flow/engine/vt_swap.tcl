# Threshold mix of the standard cells, fill, taps and decaps aside.
proc engine::vt_counts {} {
  variable block
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      continue
    }
    dict incr counts $vt
  }
  return $counts
}

proc engine::report_vt {stage} {
  set counts [engine::vt_counts]
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  puts [format "%s: cells %d, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $stage $total \
    [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
}

# Cells of flavour from with the most setup slack at their output go to
# flavour to, until the share of from is at most share. Clock cells and
# cells under one picosecond of margin stay.
proc engine::vt_swap {from to share margin} {
  variable block
  set counts [engine::vt_counts]
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  set excess [expr {[dict get $counts $from] - int(floor($share * $total))}]
  if {$excess <= 0} {
    return 0
  }
  set candidates {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_$from"] {
    set inst [sta::sta_to_db_inst $cell]
    regexp "^(.*)_ASAP7_75t_${from}\$" [[$inst getMaster] getName] -> base
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $base] || [$inst isDoNotTouch]} {
      continue
    }
    set swap [[ord::get_db] findMaster ${base}_ASAP7_75t_$to]
    if {$swap eq "NULL"} {
      continue
    }
    set worst ""
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF"} {
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      set worst 1e6
    }
    if {$worst > $margin} {
      lappend candidates [list $inst $swap $worst]
    }
  }
  set swapped 0
  foreach item [lsort -real -decreasing -index 2 $candidates] {
    if {$swapped >= $excess} {
      break
    }
    lassign $item inst swap
    $inst swapMaster $swap
    incr swapped
  }
  puts [format "vt: %d of %d %s cells to %s (%d above %.0f ps)" $swapped [dict get $counts $from] $from $to \
    [llength $candidates] $margin]
  return $swapped
}
