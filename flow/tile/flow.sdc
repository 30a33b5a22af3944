source constraints/tile_func.sdc

# The layout leaves scan_en free, so that the shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]
