# A detailed route that does not close is kept, open nets and all, so that
# the final stage, the GDS and sign-off still run on it and show every class
# of violation. The stage's log names the count, and signoff/pending lists
# the route as unfinished.
if {![design_is_routed]} {
  set open 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr open
    }
  }
  puts "route: not closed, $open nets without wires; the database is kept for the final stage"
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit 0
}

# ROUTED ECO
# The last misses are mended on the routed database, by the script that the
# tools' make include names (ENGINE_ECO_TCL); the stage's log says so.
if {[info exists ::env(ENGINE_ECO_TCL)] && $::env(ENGINE_ECO_TCL) ne ""} {
  source $::env(ENGINE_ECO_TCL)
}
