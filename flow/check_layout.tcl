# Figures of a placed stage or of the routed DEF that CI holds to the open items.
# Each result is one line "figure NAME VALUE"; scripts/check_layout.py judges them.

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# LAYOUT
# A routed check reads the final DEF that sign-off reads; a placed one reads the saved stage.
if {[info exists ::env(CHECK_DEF)]} {
  read_def $::env(CHECK_DEF)
} else {
  read_db $::env(CHECK_DB)
}

set routed [expr {$::env(CHECK_STAGE) eq "route"}]
if {$routed} {
  set ::clock_tree_built 1
}

# PARASITICS
# Before the constraints: their port budgets take the register nearest the mean clock arrival on the
# wires there are. Read after them, the routed top's budgets took a register that the extracted wires put
# 3.9 ps late (release 1.2).
if {[info exists ::env(CHECK_RC)]} {
  source $::env(CHECK_RC)
}

# The routed tile is extracted here as sign-off extracts it, the vias priced by the platform's values in
# CHECK_RC. The tile's own final SPEF, from the router's extraction, holds 12% more wire capacitance
# (24.0 against 21.4 pF) and put the worst register path 5.3 ps late (release 1.3).
if {[info exists ::env(CHECK_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(CHECK_EXTRACT)
  set spef $::env(CHECK_EXTRACT)
} elseif {[info exists ::env(CHECK_SPEF)]} {
  set spef $::env(CHECK_SPEF)
}
if {[info exists spef]} {
  read_spef $spef
}

# CONSTRAINTS
# Warnings of read_sdc are counted from the log: a constraint that matches nothing shows there.
read_sdc $::env(CHECK_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
}

# Sign-off's analysis
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The SPEF is read once more, as sign-off does, so that no net keeps a model reduced before a load of
# the constraints was set.
if {[info exists spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# TIMING
puts "figure setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts "figure setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts "figure hold_wns_ps [format %.1f [sta::worst_slack -min]]"

# Every line counts. The timer gives its findings as warnings ("There are 322 unconstrained endpoints"),
# and -verbose lists the pins under them.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
set setup_problems 0
foreach line [split $setup_report "\n"] {
  if {[string trim $line] ne ""} {
    incr setup_problems
  }
}
puts "figure unconstrained_lines $setup_problems"
if {$setup_problems > 0} {
  puts $setup_report
}

# The layout's own figures are the same at every corner, and the slow corner's session gives them.
if {[info exists ::env(CHECK_TIMING_ONLY)]} {
  exit
}

# PLACEMENT
set illegal 0
if {[catch {check_placement -verbose} message]} {
  puts "check_placement: $message"
  set illegal 1
}
puts "figure illegal_placement $illegal"

# SUPPLIES
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 5} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "figure unconnected_supply_pins $floating"
foreach supply {VDD VSS} {
  set broken [catch {check_power_grid -net $supply} message]
  puts "figure grid_broken_$supply $broken"
}

# ROUTING
if {$routed} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
      if {$unrouted <= 5} {
        puts "unrouted net [$net getName]"
      }
    }
  }
  puts "figure unrouted_nets $unrouted"
}
