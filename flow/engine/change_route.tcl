# Routes the touched nets of a change alone. Every other net is held: its
# wires become special wires, which the routers take as fixed shapes, so
# that neither the other nets nor the clock trunk can move.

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
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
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
puts "change: $held nets held as $shapes special shapes, [dict size $touched] nets to route"

# ROUTE
# M2 to M5 only, so that M1 and M6 up keep their masks.
set_routing_layers -signal $::env(CHANGE_LAYERS)
global_route -verbose
detailed_route -output_drc $::env(CHANGE_OUT)/route_drc.rpt -verbose 1
write_def $::env(CHANGE_OUT)/routed.def
