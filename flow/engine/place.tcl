source [file join [file dirname [info script]] scan.tcl]

# PORT REGISTERS
# The placer left east and west link registers up to 180 um from their
# pins, at the ends of the strips, and their port wires filled the strips'
# vertical tracks. Each register that takes or drives a pin on those edges
# is put level with its pin, which stands level with its tile pin.
proc engine::port_register {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  for {set level 0} {$level < 3} {incr level} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] in {D QN}} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set next $inst
      }
    }
    if {$next eq ""} {
      return ""
    }
    set pin [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
    set net [[$next findITerm $pin] getNet]
  }
  return ""
}

set moved 0
foreach bterm [$engine::block getBTerms] {
  if {![regexp {^(east|west)_(rx|tx)_data} [$bterm getName] -> edge]} {
    continue
  }
  set register [engine::port_register $bterm]
  if {$register eq ""} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$register getMaster] getWidth]
  set middle [expr {$edge eq "west" ? [engine::um [expr {$engine::strip / 2.0}]] \
    : [engine::um [expr {$engine::die_width - $engine::strip / 2.0}]]}]
  $register setLocation [expr {$middle - $width / 2}] $y
  incr moved
}
puts "place: $moved east and west port registers level with their pins"

# SPARES
# Spare groups go in before the chains, which take their flops.
source [file join [file dirname [info script]] spares.tcl]

# CHAINS
# Stitched on the timing-driven placement: chains stitched on a first,
# untimed placement held the west strip's registers up to 90 um from their
# pins, where that placement had put them.
engine::scan_stitch
engine::scan_enable_tree

# PORT BUFFERS
# Each switching port meets a buffer or an inverter first. Synthesis left a
# few inputs on gates (the valid and credit inputs, local_tx_ready) and the
# chains end on their last flop, so the release run's sign-off found 34
# ports that meet logic directly (electrical, port_buffers). A buffer goes
# in at each such pin, after the chains are stitched. Repair took four of
# them out again where they fed gates (engine run 21: local_rx_valid,
# local_tx_ready, south_tx_credit, west_rx_valid), so they are held.
set buffered 0
foreach bterm [$engine::block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $name eq "clk" || $net eq "NULL"} {
    continue
  }
  set logic_driver 0
  set logic_load 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|HB|INV|CKINV)} [$master getName]] && [$master getType] eq "CORE"} {
      if {[$iterm isOutputSignal]} {
        set logic_driver 1
      } else {
        set logic_load 1
      }
    }
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set unbuffered [expr {$input ? $logic_load : $logic_driver}]
  if {!$unbuffered} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $engine::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $engine::dbu}]
  set x [expr {min(max($x, 1.0), $engine::die_width - 2.0)}]
  set y [expr {min(max($y, 1.0), $engine::die_height - 2.0)}]
  set tag [regsub -all {[^A-Za-z0-9]} $name _]
  if {$input} {
    set loads [lmap iterm [$net getITerms] {sta::db_to_sta_pin $iterm}]
  } else {
    set loads [get_ports $name]
  }
  # The link and local data inputs get a delay cell as their buffer. Their
  # hold counts from the port budget's reference, whose early arrival
  # shares no part of the tree with the capture register's late one, so
  # every input needs about 35 ps at FF behind its pin: engine run 28 gave
  # each a buffer and 1.9 delay cells for it.
  set cell BUFx2_ASAP7_75t_R
  if {$input && [regexp {^(north|east|south|west)_rx_data|^local_rx_data} $name]} {
    set cell HB4xp67_ASAP7_75t_R
  }
  set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
    -buffer_name port_buffer_$tag -net_name port_buffer_${tag}_net]
  set_dont_touch $buffer
  incr buffered
}
puts "place: $buffered ports buffered"

# PORT CHAINS
# The buffers and inverters between a pin and its port register stand on
# the line between them. The transmit pins' inverters were left out of the
# strips' groups, so the placer kept them out of the strips: one stood
# 16 um from its register and its pin, and the register's output took
# 190 ps of slew (engine run 20, global routes, -79.5 ps to
# west_tx_data[453]).
proc engine::port_chain {bterm} {
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set chain {}
  for {set level 0} {$level < 6 && $net ne "NULL"} {incr level} {
    set next ""
    set others 0
    foreach iterm [$net getITerms] {
      if {$input == [$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set next $inst
      } else {
        incr others
      }
    }
    if {$next eq "" || $others > 0 || ($input && [llength [$net getITerms]] > 1)} {
      break
    }
    lappend chain $next
    set net [[$next findITerm [expr {$input ? "Y" : "A"}]] getNet]
  }
  # The register at the chain's far end.
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && ($input ? [$iterm isInputSignal] : [$iterm isOutputSignal])} {
      return [list $chain $inst]
    }
  }
  return {}
}
set moved 0
foreach bterm [$engine::block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  set found [engine::port_chain $bterm]
  if {[llength $found] == 0 || [llength [lindex $found 0]] == 0} {
    continue
  }
  lassign $found chain register
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  lassign [$register getLocation] reg_x reg_y
  set count [llength $chain]
  set margin [engine::um 1.0]
  for {set i 0} {$i < $count} {incr i} {
    set share [expr {($i + 1.0) / ($count + 1.0)}]
    set x [expr {round($pin_x + ($reg_x - $pin_x) * $share)}]
    set y [expr {round($pin_y + ($reg_y - $pin_y) * $share)}]
    set x [expr {min(max($x, $margin), [engine::um $engine::die_width] - 2 * $margin)}]
    set y [expr {min(max($y, $margin), [engine::um $engine::die_height] - 2 * $margin)}]
    [lindex $chain $i] setLocation $x $y
    incr moved
  }
}
puts "place: $moved buffers and inverters moved between their pins and port registers"

# REGIONS OFF
# The regions kept each group's logic in its strip or in the hub while the
# cells were spread. The legaliser keeps every other cell out of them, so
# from here on they are taken down: clock gate copies and the tree's
# buffers, placed among their registers, were moved out of the strips to
# the channels' ends, up to 70 um away, where their leaves took clock-pin
# slews of 100 ps and their buffers crowded the rails (release run,
# engine run 18); repair and hold buffers went the same way.
set regions [llength [$engine::block getRegions]]
foreach group [$engine::block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$engine::block getRegions] {
  odb::dbRegion_destroy $region
}
puts "place: $regions regions taken down after the chains were stitched"
