# Timing and area of a placed top at the slow corner:
#   ENGINE_RESULTS  folder of the flow's results
#   ENGINE_REPORTS  folder for the reports
#   ENGINE_STAGE    database to read, such as 3_place or 3_6_place_repair_timing

set results $::env(ENGINE_RESULTS)
set reports $::env(ENGINE_REPORTS)
set stage $::env(ENGINE_STAGE)

foreach lib $::env(ENGINE_LIBS) {
  read_liberty $lib
}
read_db $results/$stage.odb
read_sdc $results/3_place.sdc
source [file join [file dirname [info script]] wire_rc.tcl]
estimate_parasitics -placement

report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_max.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/${stage}_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
