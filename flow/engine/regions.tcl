source [file join [file dirname [info script]] floorplan.tcl]

# Hierarchy prefixes of each group, as synthesis names the instances
# (link ports in north, east, south, west order).
set groups {
  north_ports {g_link[0].}
  east_ports {g_link[1].}
  south_ports {g_link[2]. u_local_rx. u_skid.}
  west_ports {g_link[3].}
  hub {u_hub. u_config.}
  chunk {u_chunk.}
}

# AREAS
set width $engine::die_width
set height $engine::die_height
set strip $engine::strip
set hub_half_width [expr {$engine::tile_width + $engine::channel}]
dict set boxes north_ports [list [list 0 [expr {$height - $strip}] $width $height]]
dict set boxes south_ports [list [list 0 0 $width $strip]]
dict set boxes west_ports [list [list 0 $strip $strip [expr {$height - $strip}]]]
dict set boxes east_ports [list [list [expr {$width - $strip}] $strip $width [expr {$height - $strip}]]]
dict set boxes chunk [list [list [engine::column_x 2] [expr {$engine::band_top - $engine::band_gap}] \
  [expr {[engine::column_x 3] + $engine::tile_width}] $engine::band_top]]

# The hub takes the spine's middle and the mouths of the middle channel
# above and below it. In the spine alone its logic cone, outside the group,
# spilled into the channel among the link buffers, and its nets detoured up
# to eight times their span at global route (-497 ps, engine run 04).
set hub_reach 40.0
set middle_channel [expr {[engine::column_x 3] - $engine::channel}]
dict set boxes hub [list \
  [list [expr {$engine::middle_x - $hub_half_width}] $engine::spine_bottom \
    [expr {$engine::middle_x + $hub_half_width}] $engine::spine_top] \
  [list $middle_channel [expr {$engine::spine_bottom - $hub_reach}] \
    [engine::column_x 3] $engine::spine_bottom] \
  [list $middle_channel $engine::spine_top [engine::column_x 3] [expr {$engine::spine_top + $hub_reach}]]]

# Levels of logic taken into each group in front of its registers. The hub
# takes its whole cone, up to the registers of the other groups.
set levels {north_ports 3 east_ports 3 south_ports 3 west_ports 3 hub 16 chunk 3}

# Adds the logic that feeds only the group, a few levels back from its
# registers' inputs. The placer keeps every other cell out of a region, so
# the muxes in front of a strip's registers must join the strip.
proc engine::with_input_logic {members levels} {
  set inside [dict create]
  foreach inst $members {
    dict set inside [$inst getName] 1
  }
  set frontier $members
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          set master [$source getMaster]
          if {[dict exists $inside [$source getName]] || [$master isSequential]
              || [$master getType] ne "CORE" || [$source getGroup] ne "NULL"} {
            continue
          }
          if {[engine::loads_inside $source $inside]} {
            dict set inside [$source getName] 1
            lappend members $source
            lappend next $source
          }
        }
      }
    }
    set frontier $next
  }
  return $members
}

proc engine::loads_inside {inst inside} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$iterm getNet] getBTerms]] > 0} {
      return 0
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && ![dict exists $inside [[$load getInst] getName]]} {
        return 0
      }
    }
  }
  return 1
}

# Adds the inverters and buffers that take a receive register's output on
# to a tile. Synthesis drives them from QN through an inverter, which, left
# out, the placer spread into the empty SRAM band, so that link wires ran
# round the die through the strips (twice their span). Those in front of
# the transmit pins stay out: with them the side strips overflowed.
proc engine::with_output_inverters {members} {
  set added {}
  foreach inst $members {
    if {![[$inst getMaster] isSequential] || ![string match {*u_rx.*} [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach load [$net getITerms] {
        set other [$load getInst]
        if {[$load isInputSignal] && [$other getGroup] eq "NULL" && [lsearch -exact $added $other] < 0
            && [regexp {^(INV|BUF)} [[$other getMaster] getName]]} {
          lappend added $other
        }
      }
    }
  }
  return [concat $members $added]
}

# REGIONS
# Members stay inside. Note that the placer also keeps every other cell out,
# so each region holds only what its group needs.
dict for {name prefixes} $groups {
  set members {}
  foreach inst [$engine::block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $inst_name]} {
        lappend members $inst
        break
      }
    }
  }
  if {[llength $members] == 0} {
    error "no instance of $name starts with $prefixes"
  }
  set members [engine::with_input_logic $members [dict get $levels $name]]
  if {[string match *_ports $name]} {
    set members [engine::with_output_inverters $members]
  }
  set region [odb::dbRegion_create $engine::block $name]
  $region setRegionType INCLUSIVE
  foreach box [dict get $boxes $name] {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [engine::um $x1] [engine::um $y1] [engine::um $x2] [engine::um $y2]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "regions: %-12s %6d instances in %s" $name [llength $members] [dict get $boxes $name]]
}
