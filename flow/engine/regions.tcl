source [file join [file dirname [info script]] floorplan.tcl]

# Instance name patterns of each group, as synthesis writes them.
set groups {
  north_ports {u_north_port.*}
  south_ports {u_south_port.* u_local_port.*}
  east_ports {u_east_port.*}
  west_ports {u_west_port.*}
  hub {u_hub.*}
  chunk {u_chunk.*}
}

# AREAS
set width $engine::die_width
set height $engine::die_height
set strip $engine::strip
set hub_half_width [expr {$engine::tile_width + $engine::channel}]
dict set boxes north_ports [list 0 [expr {$height - $strip}] $width $height]
dict set boxes south_ports [list 0 0 $width $strip]
dict set boxes west_ports [list 0 $strip $strip [expr {$height - $strip}]]
dict set boxes east_ports [list [expr {$width - $strip}] $strip $width [expr {$height - $strip}]]
dict set boxes hub [list [expr {$engine::middle_x - $hub_half_width}] $engine::spine_bottom \
  [expr {$engine::middle_x + $hub_half_width}] $engine::spine_top]
dict set boxes chunk [list $strip $engine::band_bottom [expr {$width - $strip}] $engine::band_top]

# REGIONS
# Inclusive regions: members stay inside, and repair and clock buffers may
# still use the space.
dict for {name patterns} $groups {
  set members {}
  foreach inst [$engine::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        break
      }
    }
  }
  if {[llength $members] == 0} {
    puts "regions: no instance matches $patterns, $name left free"
    continue
  }
  set region [odb::dbRegion_create $engine::block $name]
  $region setRegionType INCLUSIVE
  lassign [dict get $boxes $name] x1 y1 x2 y2
  odb::dbBox_create $region [engine::um $x1] [engine::um $y1] [engine::um $x2] [engine::um $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "regions: %-12s %6d instances in %.1f %.1f %.1f %.1f" $name [llength $members] $x1 $y1 $x2 $y2]
}
