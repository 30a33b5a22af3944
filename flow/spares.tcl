# SPARE GROUPS
# Two scan flops and thirteen RVT gates beside a tie-high and a tie-low cell.
# The kit has no 2:1 mux, so an AO22 stands in for it (with one of the
# inverters on its select). Gates and ties are dont_touch, and so are the tie
# nets, so that repair neither removes nor buffers them. The flops stay free,
# because a dont_touch flop stops the tree builder (ODB-0370); they hang on
# the clock net given, which must be an ungated one, and the chains take
# them by place like every other scan flop.
set ::spare_gates {
  nand2 NAND2x1 high 3
  nor2 NOR2x1 low 3
  inv INVx1 low 2
  buf BUFx2 low 2
  aoi22 AOI22x1 low 1
  oai22 OAI22x1 high 1
  ao22 AO22x1 low 1
}

proc spare_cell {block name cell} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "spares: no cell $cell"
  }
  return [odb::dbInst_create $block $master $name]
}

proc spare_group {name x y clock scan_enable group} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells {}

  # TIES
  set ties [dict create]
  foreach {level suffix cell pin} {high hi TIEHIx1 H low lo TIELOx1 L} {
    set inst [spare_cell $block ${name}_tie$suffix $cell]
    set net [odb::dbNet_create $block ${name}_tie${suffix}_net]
    [$inst findITerm $pin] connect $net
    $inst setDoNotTouch 1
    dict set ties $level $net
    lappend cells $inst
  }

  # FLOPS
  foreach index {0 1} {
    set inst [spare_cell $block ${name}_ff$index SDFHx1]
    [$inst findITerm D] connect [dict get $ties low]
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm CLK] connect $clock
    lappend cells $inst
  }

  # GATES
  foreach {kind cell level count} $::spare_gates {
    for {set index 0} {$index < $count} {incr index} {
      set inst [spare_cell $block ${name}_${kind}_$index $cell]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [dict get $ties $level]
        }
      }
      $inst setDoNotTouch 1
      lappend cells $inst
    }
  }

  dict for {level net} $ties {
    $net setDoNotTouch 1
  }
  spare_place $name $x $y $group
  return [llength $cells]
}

proc spare_names {name} {
  set names [list ${name}_tiehi ${name}_tielo ${name}_ff0 ${name}_ff1]
  foreach {kind cell level count} $::spare_gates {
    for {set index 0} {$index < $count} {incr index} {
      lappend names ${name}_${kind}_$index
    }
  }
  return $names
}

# Two rows from x y; detailed placement makes the places legal.
proc spare_place {name x y group} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_width [expr {round(4.0 * $dbu)}]
  set left [expr {round($x * $dbu)}]
  set cursor $left
  set bottom [expr {round($y * $dbu)}]
  foreach cell_name [spare_names $name] {
    set inst [$block findInst $cell_name]
    set width [[$inst getMaster] getWidth]
    if {$cursor + $width > $left + $row_width} {
      set cursor $left
      incr bottom [[$inst getMaster] getHeight]
    }
    $inst setLocation $cursor $bottom
    $inst setPlacementStatus PLACED
    incr cursor $width
    if {$group ne "NULL"} {
      $group addInst $inst
    }
  }
}
