# Routes the nets of a change alone. Every other net is held: its wires become special wires, which the
# routers take as fixed shapes, so that neither the other nets nor the clock trunk can move.
# CHANGE_TOUCHED lists the nets to route. Without CHANGE_REPAIR these are the change's nets, which have no
# wires in the patched DEF. With CHANGE_REPAIR=1 the DEF is a routed change and the list also names held
# nets that the change's check found corner to corner with a routed one: every listed net keeps its wires
# and the router mends them where its rules are broken. The router applies the corner rule between regular
# wires only, not against special wires.
# CHANGE_KEEPOUT, if set, lists obstructions (layer and box in um) that keep the routed nets away from a
# held net that has wires above the change's layers, and so can't be released.
foreach lef $::env(CHANGE_LEFS) {
  read_lef $lef
}
read_def $::env(CHANGE_DEF)
set block [ord::get_db_block]

# HELD NETS
set file [open $::env(CHANGE_TOUCHED)]
set touched [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set touched $name 1
}
close $file
set repair [expr {[info exists ::env(CHANGE_REPAIR)] && $::env(CHANGE_REPAIR)}]
set held 0
set kept {}
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $touched [$net getName]]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      if {!$repair} {
        error "change: net [$net getName] to route has wires"
      }
      # Off the net while the global router makes its guides, which it makes only for unrouted nets.
      $wire detach
      lappend kept $net $wire
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net FIXED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          odb::dbSBox_create $swire [$shape getTechVia] [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "change: $held nets held as $shapes special shapes, [dict size $touched] nets to route, [expr {[llength $kept] / 2}] of them with their wires"

# KEEP-OUTS
if {[info exists ::env(CHANGE_KEEPOUT)] && $::env(CHANGE_KEEPOUT) ne ""} {
  set units [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set file [open $::env(CHANGE_KEEPOUT)]
  set count 0
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line layer x0 y0 x1 y1
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {round($x0 * $units)}] \
      [expr {round($y0 * $units)}] [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
    incr count
  }
  close $file
  puts "change: $count keep-outs"
}

# ROUTE
# CHANGE_LAYERS (M2 to M4), so that M1 and M5 up keep their masks.
set_routing_layers -signal $::env(CHANGE_LAYERS)
global_route -verbose
foreach {net wire} $kept {
  $wire attach $net
}
detailed_route -output_drc $::env(CHANGE_OUT)/route_drc.rpt -verbose 1
write_def $::env(CHANGE_OUT)/routed.def
