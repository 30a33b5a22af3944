# INPUTS
foreach name {CAUSES_DB CAUSES_LIBS CAUSES_SDC CAUSES_CHECK CAUSES_PARASITICS CAUSES_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "causes: $name is not set"
  }
}
set check $::env(CAUSES_CHECK)
if {$check ni {min max}} {
  error "causes: CAUSES_CHECK is $check, not min or max"
}
set inputs [concat $::env(CAUSES_LIBS) [list $::env(CAUSES_DB) $::env(CAUSES_SDC)]]
if {$::env(CAUSES_PARASITICS) eq "spef"} {
  lappend inputs $::env(CAUSES_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    error "causes: $file is missing"
  }
}
file mkdir $::env(CAUSES_OUT)

# DESIGN
foreach lib $::env(CAUSES_LIBS) {
  read_liberty $lib
}
read_db $::env(CAUSES_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Before the clock tree the clocks stay ideal, since propagated through the
# bare clock nets they would come nanoseconds late.
set tree_built [expr {[info exists ::env(CAUSES_TREE)] && $::env(CAUSES_TREE)}]
if {$tree_built} {
  set ::clock_tree_built 1
}

# PARASITICS
# Read ahead of the constraints: the port budgets take the register nearest
# the mean clock arrival on the wires there are when the SDC is read. Read
# first, the SDC took a register 17 ps off that mean on the routed top of
# engine run 27, and every input's hold read 15 ps better than at sign-off.
set flow_dir [file dirname [info script]]
switch $::env(CAUSES_PARASITICS) {
  spef {
    read_spef $::env(CAUSES_SPEF)
  }
  placement {
    source [file join $flow_dir wire_rc.tcl]
    estimate_parasitics -placement
  }
  global_route {
    # The layer adjustments that global_route.tcl gives the router after the
    # tree, over the placer's in fastroute.tcl.
    source [file join $flow_dir fastroute.tcl]
    source [file join $flow_dir wire_rc.tcl]
    dict for {layer adjustment} {M2 0.15 M3 0.15 M4 0.15 M5 0.15} {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  default {
    error "causes: CAUSES_PARASITICS is $::env(CAUSES_PARASITICS)"
  }
}
read_sdc $::env(CAUSES_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
report_worst_slack -$check

# CELL TESTS
proc is_hold {inst} {
  return [expr {[string match HB* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]}]
}

set repair_pattern {^(load_slew|max_length|max_cap|rebuffer|split|wire|fanout|remap|repair|clone|gate_clone)\d*}
proc is_repair {inst} {
  return [regexp $::repair_pattern [$inst getName]]
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_pin {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# CLOCK BRANCHES
# A register's branch is the first net above its clock pin, through clock
# buffers and gates, that names one of the top's three register branches.
# Above them the walk reaches the trunk.
array set branch_of_net {}
proc branch {inst} {
  set pin [clock_pin $inst]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return none
  }
  set net [$pin getNet]
  set first [$net getName]
  if {[info exists ::branch_of_net($first)]} {
    return $::branch_of_net($first)
  }
  set result trunk
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[regexp {clk_(early|registers|ungated)} [$net getName] -> name]} {
      set result $name
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set above [[$driver getInst] findITerm CLK]
    if {$above eq "NULL"} {
      set above [[$driver getInst] findITerm A]
    }
    if {$above eq "NULL" || [$above getNet] eq "NULL"} {
      break
    }
    set net [$above getNet]
  }
  set ::branch_of_net($first) $result
  return $result
}

# The instance, its master, the pin and the clock branch of a path's end.
proc pin_facts {pin} {
  if {[get_property $pin is_port]} {
    return [list [get_full_name $pin] port - -]
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[clock_pin $inst] eq "NULL"} {
    set clock -
  } elseif {$master eq "cre_tile"} {
    set clock tile
  } else {
    set clock [branch $inst]
  }
  return [list $name $master [[$iterm getMTerm] getName] $clock]
}

# ENDPOINTS
# The worst path of each endpoint, with the delay of each hold cell on it
# (arrival at its output less that at its input).
set paths [find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack]
set out [open [file join $::env(CAUSES_OUT) endpoints_$check.tsv] w]
puts $out [join {endpoint endpoint_master endpoint_pin capture_branch start start_master start_pin launch_branch \
  slack_ps hold_cells} \t]
foreach path $paths {
  set cells {}
  set last_inst ""
  set last_arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin is_port]} {
      set last_inst ""
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {$inst eq $last_inst && [is_hold $inst]} {
      lappend cells "[$inst getName]=[format %.2f [expr {$arrival - $last_arrival}]]"
    }
    set last_inst $inst
    set last_arrival $arrival
  }
  set slack [get_property $path slack]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  set row [concat [pin_facts [get_property $path endpoint]] [pin_facts [get_property $path startpoint]]]
  lappend row [format %.2f $slack] [expr {[llength $cells] ? [join $cells " "] : "-"}]
  puts $out [join $row \t]
}
close $out
puts "causes: [llength $paths] endpoints, $check paths"

# The netlist's facts come from the hold session alone.
if {$check ne "min"} {
  exit 0
}

# INSTANCES
set out [open [file join $::env(CAUSES_OUT) instances.tsv] w]
puts $out "instance\tmaster"
foreach inst [$block getInsts] {
  puts $out "[$inst getName]\t[[$inst getMaster] getName]"
}
close $out

# REPAIR TREES
# A tree is what the repair steps hung on one driver: every repair cell
# reached through the first input of each, so that a cell with several
# inputs belongs to exactly one tree.
proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [list [expr {[$wire getLength] / double($::dbu)}] routed]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return {0.0 hpwl}
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set length [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  return [list [expr {$length / double($::dbu)}] hpwl]
}

# Registers behind a logic driver, up to four cells back, name the signal
# that a fan-out tree carries.
proc sources_of {inst} {
  set found {}
  set front [list $inst]
  set seen [dict create $inst 1]
  for {set level 0} {$level < 4 && [llength $front]} {incr level} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          foreach bterm [[$iterm getNet] getBTerms] {
            lappend found port:[$bterm getName]
          }
          continue
        }
        set up [$driver getInst]
        if {[dict exists $seen $up]} {
          continue
        }
        dict set seen $up 1
        if {[clock_pin $up] ne "NULL"} {
          lappend found [$up getName]
        } else {
          lappend next $up
        }
      }
    }
    set front $next
  }
  return [lrange [lsort -unique $found] 0 7]
}

set out [open [file join $::env(CAUSES_OUT) repair_trees.tsv] w]
puts $out [join {root root_master root_sources buffers masters nets length_um length_source loads} \t]
set roots [dict create]
set trees 0
foreach inst [$block getInsts] {
  if {![is_repair $inst]} {
    continue
  }
  set input [first_input $inst]
  if {$input eq "NULL"} {
    continue
  }
  set net [$input getNet]
  set depth 0
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_repair [$driver getInst]] && $depth < 1000} {
    set input [first_input [$driver getInst]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
    incr depth
  }
  if {[dict exists $roots [$net getName]]} {
    continue
  }
  dict set roots [$net getName] 1
  if {$driver eq "NULL"} {
    set bterms [$net getBTerms]
    set root [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : "none:[$net getName]"}]
    set root_master port
    set sources -
  } else {
    set root_inst [$driver getInst]
    set root "[$root_inst getName]/[[$driver getMTerm] getName]"
    set root_master [[$root_inst getMaster] getName]
    set sources -
    if {[clock_pin $root_inst] eq "NULL" && $root_master ne "cre_tile"} {
      set sources [join [sources_of $root_inst] " "]
    }
  }

  set stack [list $net]
  set buffers 0
  set nets 0
  set length 0.0
  set length_source hpwl
  set masters [dict create]
  set loads {}
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    incr nets
    lassign [net_length $current] net_um source
    set length [expr {$length + $net_um}]
    if {$source eq "routed"} {
      set length_source routed
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads port:[$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_repair $load] && [first_input $load] eq $iterm && [output_of $load] ne "NULL"
          && [[output_of $load] getNet] ne "NULL"} {
        incr buffers
        dict incr masters [[$load getMaster] getName]
        lappend stack [[output_of $load] getNet]
      } else {
        lappend loads "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set master_list [join [lmap {name count} $masters {string cat $name : $count}] " "]
  puts $out [join [list $root $root_master [expr {$sources eq "" ? "-" : $sources}] $buffers $master_list $nets \
    [format %.1f $length] $length_source [join $loads " "]] \t]
  incr trees
}
close $out
puts "causes: $trees repair trees"
