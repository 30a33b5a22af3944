source [file join [file dirname [info script]] floorplan.tcl]

set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7

# LAYER ADJUSTMENTS
# Where the top has rows, pins and vias take tracks on every layer, so a
# quarter of each is held back there. Over the tiles and the SRAMs nothing
# of the top connects below M6, and M6 and M7 lose tracks only to their
# straps, which the router already counts as blockages. The links need
# most of M6 across the rows, so only 5% of M6 and M7 is held back there.
namespace eval engine {
  variable layer_adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
  variable macro_adjustment {}
  variable macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
dict for {layer adjustment} $engine::layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach box $engine::macro_boxes {
  dict for {layer adjustment} $engine::macro_adjustment {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
  }
}
