source [file join [file dirname [info script]] scan.tcl]
engine::scan_swap

# Regions take the swapped flops by name.
source [file join [file dirname [info script]] regions.tcl]
