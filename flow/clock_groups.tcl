# Clock arrival at every register of the top, read again on a sign-off run's database, SPEF and effective
# SDC of the functional mode at one corner (make clock-groups-engine). For each register: its name, cell,
# late and early arrival at its clock pin, the net at that pin and the net's driver. scripts/clock_groups.py
# groups them.
set dir $::env(SO_DIR)
set corner $::env(CORNER)
set tcl [open $dir/timing/func/$corner/sta.tcl]
set text [read $tcl]
close $tcl
# The run's own libraries and units, as its timing session of that mode and corner set them.
if {![regexp {set ::so::libs (\[list [^\n]*\])} $text -> libs] || ![regexp {\n\s*set_cmd_units ([^\n]+)} $text -> units]} {
  error "clock groups: no libraries or units in $dir/timing/func/$corner/sta.tcl"
}
foreach lib [eval "list [string range $libs 6 end-1]"] { read_liberty $lib }
read_db $dir/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $dir/parasitics/$corner.spef] 1]
read_spef $dir/parasitics/$corner.spef
sta::set_path_divider /
eval set_cmd_units $units
read_sdc $dir/timing/func/$corner/effective.sdc
sta::worst_slack_cmd max
set out [open $::env(OUT) w]
puts $out "register\tcell\tlate_ns\tearly_ns\tnet\tdriver"
set count 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  set net [get_nets -of_objects $pin]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  puts $out [join [list [get_full_name $cell] [get_property $cell ref_name] [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise] [get_full_name $net] [get_full_name $driver]] "\t"]
  incr count
}
close $out
if {$count == 0} {
  error "clock groups: no register clock pins"
}
puts "clock groups: $count register clock pins at $corner"
