source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ENGINE_STAGE)
load_design $stage.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_max.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/${stage}_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
