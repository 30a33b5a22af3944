source [file join [file dirname [info script]] scan.tcl]
engine::scan_swap

# Regions take the swapped flops by name.
source [file join [file dirname [info script]] regions.tcl]

# TIMING AIM
# The tools' make include names a script (ENGINE_AIM_TCL) that has every
# later step time and repair as sign-off does; the database keeps it.
if {[info exists ::env(ENGINE_AIM_TCL)] && $::env(ENGINE_AIM_TCL) ne ""} {
  source $::env(ENGINE_AIM_TCL)
}
