source constraints/engine_g145_func.sdc

# The layout leaves scan_en free, so that its paths get hold repair too.
unset_case_analysis [get_ports scan_en]

# scan_en is held at 0 in the functional mode and changes only in the shift mode, whose 10 ns period
# sign-off times. Its setup is left out here, so that repair does not work on it at the functional period.
set_false_path -setup -from [get_ports scan_en]
