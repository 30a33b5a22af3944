# Clock arrivals at the tile pins and the registers, and setup and hold.
proc engine::report_tree {stage} {
  set tile_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == cre_tile"] -filter "name == clk"]
  set ram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_256x256"] -filter "name == clk"]
  set register_pins [all_registers -clock_pins -edge_triggered]
  foreach {kind pins} [list tiles $tile_pins srams $ram_pins registers $register_pins] {
    set values {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF"} {
        lappend values $arrival
      }
    }
    if {[llength $values] == 0} {
      puts "$stage: clock at $kind: none timed"
      continue
    }
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $values {
      set total [expr {$total + $value}]
    }
    puts [format "%s: clock at %s: %d pins, min %.1f mean %.1f max %.1f ps" $stage $kind [llength $values] \
      [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
  }
  report_wns
  report_tns
  report_worst_slack -min
  report_tns -min
}
