proc write_handoff_sdcs {modes spef} {
  set ::clock_tree_built 1
  set libraries [lmap library [get_libs *] {get_name $library}]

  # ONE MODE AT A TIME
  # The first set_mode drops what was read before. The second mode's scene takes the place of the only
  # one, because at_mean_arrival measures the arrival in every scene.
  foreach {mode source target} $modes {
    set_mode $mode
    if {[llength [get_modes]] > 1} {
      define_scene $mode -mode $mode -liberty $libraries
      read_spef $spef
    }
    if {[llength [get_scenes]] != 1} {
      error "$mode: [llength [get_scenes]] scenes would mix the modes' clock arrivals; write two modes a session at most"
    }
    read_sdc $source
    write_sdc $target
    report_checks -path_delay min_max -format end
  }
}
