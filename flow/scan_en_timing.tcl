set dir $::env(SO_DIR)
set corner $::env(CORNER)
set tcl [open $dir/timing/shift/$corner/sta.tcl]
set text [read $tcl]
close $tcl
# The run's own libraries and units, as its timing session of that mode and corner set them.
if {![regexp {set ::so::libs (\[list [^\n]*\])} $text -> libs] || ![regexp {\n\s*set_cmd_units ([^\n]+)} $text -> units]} {
  error "scan_en: no libraries or units in $dir/timing/shift/$corner/sta.tcl"
}
foreach lib [eval "list [string range $libs 6 end-1]"] { read_liberty $lib }
read_db $dir/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $dir/parasitics/$corner.spef] 1]
read_spef $dir/parasitics/$corner.spef
sta::set_path_divider /
eval set_cmd_units $units
read_sdc $dir/timing/shift/$corner/effective.sdc
set side [expr {$corner eq "FF" ? "min" : "max"}]
puts "scan_en $::env(LEVEL) shift $corner $side"
if {![llength [find_timing_paths -from [get_ports scan_en] -path_delay $side]]} {
  error "scan_en: no timed path from scan_en"
}
report_checks -from [get_ports scan_en] -path_delay $side -format end -group_path_count 3 -digits 4
report_checks -from [get_ports scan_en] -path_delay $side -digits 2 -fields {fanout}
