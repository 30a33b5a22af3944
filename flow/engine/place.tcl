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

# CHAINS
# Stitched on the timing-driven placement: chains stitched on a first,
# untimed placement held the west strip's registers up to 90 um from their
# pins, where that placement had put them.
engine::scan_stitch
engine::scan_enable_tree
