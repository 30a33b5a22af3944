# Synthesis of one level with gatesyn, driven by the variables that tools/flow.mk exports.
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : ""}] {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# WIRES
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# DESIGN
set boxes {}
foreach box [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
  lappend boxes -blackbox $box
}
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$boxes {*}$::env(SYNTH_RTL)
set_reset_inputs rst_n

# Registers keep their names and are never joined or inverted, so that sign-off's rtl check
# can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
# The inner stages guide eqcheck when it proves a netlist of this run against the RTL.
set stages {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  set stages [list -stages $::env(SYNTH_STAGES)]
}
synthesize -effort $::env(SYNTH_EFFORT) {*}$stages

# RESULTS
set reports $::env(SYNTH_REPORTS)
report_results
report_design_area
write_netlist $::env(SYNTH_NETLIST)
write_register_record $reports/registers.tsv
report_cell_usage -flat > $reports/cells.txt
report_estimate -path_count 20 > $reports/estimate.txt
report_checks -path_count 10 -group_path_count 10 > $reports/checks.txt
