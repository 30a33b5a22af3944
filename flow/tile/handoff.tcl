foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# NETLISTS
# Taps, fill and decaps have no signal pins: the netlist for timing leaves them out, the one with supplies keeps them.
if {[info exists ::env(HANDOFF_NETLIST)]} {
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
  write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST).v
  write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)_pg.v
}

# PARASITICS
# The kit has one set of extraction rules, so every corner's SPEF is this same extraction.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS FOR INTEGRATION
# Each mode's SDC is read again and written out whole, so that its port budgets name the register that
# at_mean_arrival picked at this corner and the copy needs nothing from the sign-off kit.
source [file join [file dirname [info script]] .. handoff_sdc.tcl]
write_handoff_sdcs $::env(HANDOFF_MODES) $::env(HANDOFF_SPEF)
