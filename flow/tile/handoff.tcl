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
# Sign-off's own extraction of this corner, as handed off.
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

# CONSTRAINTS FOR INTEGRATION
# Each mode's SDC is read again and written out whole, so that its port budgets name the register that
# at_mean_arrival picked at this corner and the copy needs nothing from the sign-off kit.
source [file join [file dirname [info script]] .. handoff_sdc.tcl]
write_handoff_sdcs $::env(HANDOFF_MODES) $::env(HANDOFF_SPEF)
