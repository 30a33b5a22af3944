# Global route of a placed top, with congestion by layer and timing on the
# routes. Runs on its own after the flow's placement:
#   ENGINE_RESULTS  folder of the flow's results (3_place.odb, 3_place.sdc)
#   ENGINE_REPORTS  folder for the reports

set results $::env(ENGINE_RESULTS)
set reports $::env(ENGINE_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set flow [file dirname [info script]]

foreach lib $::env(ENGINE_LIBS) {
  read_liberty $lib
}
set placed [expr {[file exists $results/3_6_place_repair_timing.odb] ? "3_6_place_repair_timing" : "3_place"}]
read_db $results/$placed.odb
read_sdc $results/3_place.sdc
source $flow/wire_rc.tcl

# LAYERS
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
source $flow/fastroute.tcl

# ROUTE
# The sinks of the clock still hang on the trunk's last net, which the tree
# will replace, so nets above 1,000 loads are left out.
global_route -congestion_report_file $reports/congestion.rpt -skip_large_fanout_nets 1000 \
  -allow_congestion -verbose
write_db $results/5_1_grt.odb
write_guides $results/5_1_grt.guide

# TIMING ON THE ROUTES
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_max.rpt
report_wns > $reports/5_1_grt_slack.rpt
report_tns >> $reports/5_1_grt_slack.rpt
report_wns
report_tns
