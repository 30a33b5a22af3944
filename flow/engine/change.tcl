# The link-overrun stop on the base's spare cells, in metal only: spare pins
# are rewired and the touched nets lose their wires, which change_route.tcl
# routes again with every other net held.

foreach lef $::env(CHANGE_LEFS) {
  read_lef $lef
}
read_def $::env(CHANGE_BASE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_level [[[$block getTech] findLayer $::env(CHANGE_TOP_LAYER)] getRoutingLevel]
set out $::env(CHANGE_OUT)
set ports {north east south west}

proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    error "change: no instance $name"
  }
  return $found
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc net_center {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# FINDING A SIGNAL
# Repair put buffers and inverters on every long net, so a signal is taken
# from whichever net of its buffer tree has a pin nearest the spare that reads it,
# in the polarity that the spare needs. Polarity 0 is the start net's own.
proc tree_nets {start} {
  set seen [dict create [$start getName] [list $start 0]]
  set queue [list [list $start 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net polarity
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {![regexp {^(BUF|HB|INV|CKINV)} $master] || [$cell isDoNotTouch]} {
        continue
      }
      set flip [expr {[regexp {^(INV|CKINV)} $master] ? 1 - $polarity : $polarity}]
      foreach other [$cell getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || $next eq $net || [$next getSigType] ne "SIGNAL"} {
          continue
        }
        if {[dict exists $seen [$next getName]]} {
          continue
        }
        dict set seen [$next getName] [list $next $flip]
        lappend queue [list $next $flip]
      }
    }
  }
  return [dict values $seen]
}

# Highest routing level that a net's wires reach.
proc top_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set level 0
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set layer [[$shape getTechVia] getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      set level [expr {max($level, [$layer getRoutingLevel])}]
    }
  }
  return $level
}

# A touched net is routed again whole, on the change's layers alone, so a
# net whose wires reach above them is never taken: its upper masks would
# change too.
proc nearest_net {start polarity x y} {
  set best ""
  set best_distance 1e9
  foreach item [tree_nets $start] {
    lassign $item net net_polarity
    if {$net_polarity != $polarity || [top_level $net] > $::top_level} {
      continue
    }
    set distance 1e9
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] pin_x pin_y
      set distance [expr {min($distance, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# EDITS
set touched [dict create]
set uses {}
set registers {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

# Moves a pin of a spare onto a net; the net it leaves (a tie) is touched.
proc wire {cell pin net} {
  set iterm [[inst $cell] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "change: no pin $pin on $cell"
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  lappend ::uses [list $cell [[[inst $cell] getMaster] getName] $pin [$net getName]]
  [inst $cell] setDoNotTouch 0
}

proc output {cell pin} {
  set net [[[inst $cell] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "change: $cell/$pin drives no net"
  }
  return $net
}

# SPARES USED
# Each port's fault register and its gates take the hub group farthest out
# on the port's side, and the stop takes the group beside apply_q and the
# role and reset registers (spare_hub_4, 5 um from apply_q on the base).
set port_groups {spare_hub_7 spare_hub_3 spare_hub_5 spare_hub_0}
set stop_group spare_hub_4

# Relays for a valid signal taken at its receive register, through one
# spare buffer a group, none more than about 115 um apart.
set relay_distance 60.0

# The role registers stand beside the stop group, so the roles of the far
# groups leave through its buffers: taken unbuffered, the west and east
# role nets reached 334 and 323 ps of slew at SS.
set role_relays {west spare_hub_4_buf_0 east spare_hub_4_buf_1}
set relays {
  west {spare_west_2 spare_spine_2 spare_spine_4}
  east {spare_east_2 spare_spine_3 spare_spine_5}
  south {spare_south_3 spare_chunk_0 spare_channel_5}
  north {spare_north_3 spare_channel_4}
}
set apply_q [inst {u_hub.apply_q$_SDFF_PP0_}]

# RESET
# The hub's copy of the reset; QN is reset asserted. Each spare takes the
# reset net of its own neighbourhood: one net for all put 60 um branches on
# the register's own output and took the hub's counters 210 ps past setup.
set reset_register [inst {u_reset.g_copy\[0\].copy_q$_DFF_P_}]
lassign [center [inst ${stop_group}_ff0]] stop_x stop_y
set reset_asserted [nearest_net [[$reset_register findITerm QN] getNet] 0 $stop_x $stop_y]
set reset_released [nearest_net [[$reset_register findITerm QN] getNet] 1 $stop_x $stop_y]
if {$reset_asserted eq ""} {
  error "change: no net of the hub's reset within $::env(CHANGE_TOP_LAYER)"
}
if {$reset_released eq ""} {
  set reset_released [new_net link_fault_reset]
  wire ${stop_group}_inv_0 A $reset_asserted
  wire ${stop_group}_inv_0 Y $reset_released
}

# OVERRUN AND FAULT REGISTERS
# fault_next = reset released and (fault or (valid and not push and role on)),
# with the flop's QN as the fault's complement.
set tile [inst {g_tile\[5\].u_tile}]
set faults_low {}
foreach port $ports index {0 1 2 3} group $port_groups {
  lassign [center [inst ${group}_ff0]] x y
  set valid_low [nearest_net [[[inst "g_link\\\[$index\\\].u_rx.valid\$_SDFF_PP0_"] findITerm QN] getNet] 0 $x $y]
  set push [nearest_net [[$tile findITerm "rx_push\[$index\]"] getNet] 0 $x $y]
  if {$valid_low eq "" || $push eq ""} {
    error "change: no $port valid or push net within $::env(CHANGE_TOP_LAYER)"
  }
  # A valid signal reaches the hub only on the upper layers, so where its
  # nearest net within the change's layers is the receive register's own,
  # spare buffers along the strip and the spine relay it.
  set relay_cells {}
  lassign [net_center $valid_low] valid_x valid_y
  if {abs($valid_x - $x) + abs($valid_y - $y) > $relay_distance} {
    if {![dict exists $relays $port]} {
      error "change: the $port valid net [$valid_low getName] is far from $group and has no relay"
    }
    set hop 0
    foreach relay [dict get $relays $port] {
      set relayed [new_net link_valid_low_${port}_$hop]
      wire ${relay}_buf_0 A $valid_low
      wire ${relay}_buf_0 Y $relayed
      set valid_low $relayed
      incr hop
    }
  }
  set role_register [inst "u_config.port_on\\\[$index\\\]\$_SDFFE_PP0P_"]
  if {[dict exists $role_relays $port]} {
    set relay [dict get $role_relays $port]
    lassign [center [inst $relay]] relay_x relay_y
    set role_source [nearest_net [[$role_register findITerm QN] getNet] 1 $relay_x $relay_y]
    set role_on [new_net link_role_on_$port]
    wire $relay A $role_source
    wire $relay Y $role_on
  } else {
    set role_on [nearest_net [[$role_register findITerm QN] getNet] 1 $x $y]
  }
  if {$role_on eq ""} {
    set role_on [new_net link_role_on_$port]
    wire ${group}_inv_0 A [[$role_register findITerm QN] getNet]
    wire ${group}_inv_0 Y $role_on
  }
  # The fault register's QN also takes the chain, so its own buffer carries
  # the fault to the stop group: unbuffered, the QN nets of the far groups
  # reached 350 ps of slew at SS.
  set fault_low [output ${group}_ff0 QN]
  set fault_relayed [new_net link_fault_low_$port]
  wire ${group}_buf_0 A $fault_low
  wire ${group}_buf_0 Y $fault_relayed
  lappend faults_low $fault_relayed

  set dropped [new_net link_dropped_$port]
  wire ${group}_nor2_0 A $valid_low
  wire ${group}_nor2_0 B $push
  wire ${group}_nor2_0 Y $dropped
  set overrun_low [new_net link_overrun_low_$port]
  wire ${group}_nand2_0 A $dropped
  wire ${group}_nand2_0 B $role_on
  wire ${group}_nand2_0 Y $overrun_low
  set fault_next [new_net link_fault_next_$port]
  wire ${group}_aoi22_0 A1 $fault_low
  wire ${group}_aoi22_0 A2 $overrun_low
  set port_reset [nearest_net [[$reset_register findITerm QN] getNet] 0 $x $y]
  wire ${group}_aoi22_0 B1 $port_reset
  wire ${group}_aoi22_0 B2 [output ${group}_tiehi H]
  wire ${group}_aoi22_0 Y $fault_next
  wire ${group}_ff0 D $fault_next
  lappend registers [list ${group}_ff0 "u_hub.link_fault\[$index\]\$_SDFF_PP0_"]
  puts [format "change: %-5s valid %s, push %s, role %s, fault %s" $port [$valid_low getName] [$push getName] \
    [$role_on getName] ${group}_ff0]
}

# STOP INTO APPLY_Q
# apply_q takes (its old next state) or (any fault and reset released).
set any_low [new_net link_fault_any_north_east]
wire ${stop_group}_nand2_1 A [lindex $faults_low 0]
wire ${stop_group}_nand2_1 B [lindex $faults_low 1]
wire ${stop_group}_nand2_1 Y $any_low
set any_high [new_net link_fault_any_south_west]
wire ${stop_group}_nand2_2 A [lindex $faults_low 2]
wire ${stop_group}_nand2_2 B [lindex $faults_low 3]
wire ${stop_group}_nand2_2 Y $any_high
set none [new_net link_fault_none]
wire ${stop_group}_nor2_1 A $any_low
wire ${stop_group}_nor2_1 B $any_high
wire ${stop_group}_nor2_1 Y $none
set stop [new_net link_fault_stop]
wire ${stop_group}_inv_1 A $none
wire ${stop_group}_inv_1 Y $stop
set apply_next [[$apply_q findITerm D] getNet]
set hold_next [new_net link_fault_apply_next]
wire ${stop_group}_ao22_0 A1 $apply_next
wire ${stop_group}_ao22_0 A2 [output ${stop_group}_tiehi H]
wire ${stop_group}_ao22_0 B1 $stop
wire ${stop_group}_ao22_0 B2 $reset_released
wire ${stop_group}_ao22_0 Y $hold_next
touch $apply_next
[$apply_q findITerm D] disconnect
[$apply_q findITerm D] connect $hold_next

# TOUCHED NETS
# Every net whose pins changed loses its wires.
set names [lsort [dict keys $touched]]
foreach name $names {
  set level [top_level [dict get $touched $name]]
  if {$level > $top_level} {
    error "change: net $name reaches routing level $level, above $::env(CHANGE_TOP_LAYER)"
  }
}
foreach name $names {
  set wire [[dict get $touched $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set file [open $out/touched.txt w]
puts $file [join $names \n]
close $file
set file [open $out/spares_used.tsv w]
puts $file "# written by flow/engine/change.tcl\ninstance\tcell\tpin\tnet"
foreach use $uses {
  puts $file [join $use \t]
}
close $file
# The register of the synthesized RTL that each used spare flop stands for,
# for the equivalence check's pairing.
set file [open $out/registers.tsv w]
puts $file "# written by flow/engine/change.tcl\nspare\tregister"
foreach register $registers {
  puts $file [join $register \t]
}
close $file
puts "change: [llength $uses] spare pins rewired, [llength $names] nets touched"
write_def $out/patched.def
