# INPUTS
foreach name {CLASS_DB CLASS_LIBS CLASS_SDC CLASS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "path classes: $name is not set"
  }
}
foreach file [concat $::env(CLASS_LIBS) [list $::env(CLASS_DB) $::env(CLASS_SDC)]] {
  if {![file readable $file]} {
    error "path classes: $file is missing"
  }
}

# DESIGN
foreach lib $::env(CLASS_LIBS) {
  read_liberty $lib
}
read_db $::env(CLASS_DB)
set tree_built [expr {[info exists ::env(CLASS_TREE)] && $::env(CLASS_TREE)}]
if {$tree_built} {
  set ::clock_tree_built 1
}

# PARASITICS
# Read ahead of the constraints, since the port budgets take their reference
# register from the wires there are when the SDC is read.
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(CLASS_RC)
  estimate_parasitics -placement
}
read_sdc $::env(CLASS_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
report_worst_slack -max -digits 1

# ENDPOINTS
# Every setup end within CLASS_SLACK ps of failing, with its worst path's startpoint.
set limit [expr {[info exists ::env(CLASS_SLACK)] ? $::env(CLASS_SLACK) : 50}]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
set file [open $::env(CLASS_OUT) w]
puts $file "slack_ps\tstartpoint\tendpoint"
foreach end $ends {
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  puts $file [format "%.1f\t%s\t%s" [get_property $end slack] $from $to]
}
close $file
puts "path classes: [llength $ends] ends within $limit ps written to $::env(CLASS_OUT)"
