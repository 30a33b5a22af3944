# LAYOUT
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# RESISTANCE
# A library gives the units of the platform's values. The flow's own file of
# layer values sets the vias' resistance, which the LEF lacks.
read_liberty $::env(EXTRACT_LIBERTY)
source [file join [file dirname [info script]] wire_rc.tcl]

# EXTRACTION
# The router's own extraction spreads each wire's couplings along it; this one
# hangs them at the far end of each straight piece, as sign-off reads them. On
# release 1.2 that made each 500 ohm clock branch 2 ps slower at SS.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
