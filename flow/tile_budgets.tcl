# INPUTS
foreach name {BUDGET_DB BUDGET_LIBS BUDGET_SDC BUDGET_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "tile budgets: $name is not set"
  }
}
foreach file [concat $::env(BUDGET_LIBS) [list $::env(BUDGET_DB) $::env(BUDGET_SDC)]] {
  if {![file readable $file]} {
    error "tile budgets: $file is missing"
  }
}

# DESIGN
# The placed top with ideal clocks, its wires estimated from the placement
foreach lib $::env(BUDGET_LIBS) {
  read_liberty $lib
}
read_db $::env(BUDGET_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(BUDGET_RC)
estimate_parasitics -placement
read_sdc $::env(BUDGET_SDC)

# PINS
# Input pins give their latest arrival. An output pin gives the time that
# its worst path takes from the pin to the capture register's setup, with
# uncertainty: the period less the required time at the pin.
set period [get_property [get_clocks clk] period]
set file [open $::env(BUDGET_OUT) w]
puts $file "pin\tdirection\tps"
foreach pin [get_pins {g_tile[*].u_tile/*}] {
  set name [get_full_name $pin]
  if {[string match */clk $name] || [string match */scan_* $name]} {
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    set value [get_property $pin arrival_max]
  } else {
    set value [expr {$period - [get_property $pin required_max]}]
  }
  if {$value ne "" && [string is double $value] && abs($value) < 1e6} {
    puts $file [format "%s\t%s\t%.1f" $name [get_property $pin direction] $value]
  }
}
close $file
puts "tile budgets: pins written to $::env(BUDGET_OUT)"
