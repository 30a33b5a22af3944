# One corner a session: with several loaded, the fast view takes the slow clock-to-output.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# PARASITICS
# Sign-off's extraction of this corner, which is also the SPEF handed off. The layout's own extraction reads
# the clock early against it, so the view is timed on sign-off's.
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

# CONSTRAINTS
# The view's constraints leave out set_driving_cell, which write_timing_model would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# NETLISTS
# Taps, fill and decaps have no signal pins: the netlist for timing leaves them out, the one with supplies keeps them.
if {[info exists ::env(VIEW_NETLIST)]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lmap term [$master getMTerms] {
        if {[$term getSigType] ne "SIGNAL"} continue
        set term
      }]
      if {![llength $signals]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(VIEW_NETLIST).v
  write_verilog -include_pwr_gnd $::env(VIEW_NETLIST)_pg.v
}
report_checks -path_delay min_max -format end

# CONSTRAINTS FOR INTEGRATION
# Each mode's SDC is read again and written out whole, so that its port budgets name the register that
# at_mean_arrival picked at this corner and the copy needs nothing from the sign-off kit.
source [file join [file dirname [info script]] .. handoff_sdc.tcl]
write_handoff_sdcs $::env(VIEW_MODES) $::env(VIEW_SPEF)
