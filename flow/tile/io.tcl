set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::tile_width [expr {[$die xMax] / double($dbu)}]
set ::tile_height [expr {[$die yMax] / double($dbu)}]

proc tile_ports {names} {
  set block [ord::get_db_block]
  set found {}
  foreach name $names {
    if {[$block findBTerm $name] ne "NULL"} {
      lappend found $name
    }
  }
  return $found
}

# Pins evenly over a span of an edge, on the layer's tracks.
proc tile_place_row {names layer edge from to pitch offset} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set tracks [expr {$count > 1 ? int(($to - $from) / ($count - 1) / $pitch) : 0}]
  set step [expr {$tracks * $pitch}]
  set start [expr {($from + $to - $step * ($count - 1)) / 2.0}]
  set start [expr {$offset + round(($start - $offset) / $pitch) * $pitch}]
  foreach name $names {
    switch $edge {
      west { set location [list 0 $start] }
      east { set location [list $::tile_width $start] }
      north { set location [list $start $::tile_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set start [expr {$start + $step}]
  }
}

# DATA EDGES
# Bit b of every source sits together, so that each lane's slice of all five ports is one stretch of
# the edge and the inputs face the outputs of the same bit.
set inputs {}
set outputs {}
for {set bit 0} {$bit < 64} {incr bit} {
  foreach port {north east south west} {
    lappend inputs "${port}_rx_data\[$bit\]"
    lappend outputs "${port}_tx_data\[$bit\]"
  }
  lappend inputs "local_rd_data\[$bit\]"
  lappend outputs "local_tx_data\[$bit\]"
}
tile_place_row [tile_ports $inputs] M4 west 2.0 [expr {$::tile_height - 2.0}] 0.048 0.012
tile_place_row [tile_ports $outputs] M4 east 2.0 [expr {$::tile_height - 2.0}] 0.048 0.012

# NORTH EDGE
# Scan and static configuration at the ends, strobes either side of the clock in the middle.
set bus {}
foreach name {opa_port opb_port opc_port operand_en north_src east_src south_src west_src local_src} {
  for {set bit 0} {$bit < 3} {incr bit} {
    lappend bus "$name\[$bit\]"
  }
}
set bus [tile_ports $bus]
set half [expr {[llength $bus] / 2}]
set left [concat {scan_in[0] scan_in[1] scan_en rst_n} [lrange $bus 0 [expr {$half - 1}]] \
  {rx_push[0] rx_push[1] rx_push[2] rx_push[3] local_push local_clear}]
set middle {rx_pop[0] rx_pop[1] rx_pop[2] rx_pop[3] local_pop clk reduce_fire pass_fire[0] pass_fire[1] pass_fire[2] pass_fire[3] pass_fire[4] lout_pop}
set right [concat [lrange $bus $half end] {scan_out[0] scan_out[1]}]

# Any port not named above joins the north edge too.
set named [concat $inputs $outputs $left $middle $right]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] ni {POWER GROUND} && $name ni $named} {
    lappend right $name
  }
}
tile_place_row [tile_ports [concat $left $middle $right]] M5 north 2.0 [expr {$::tile_width - 2.0}] 0.048 0.012
