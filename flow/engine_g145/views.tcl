# The grade's top views: the 1.35 GHz part's session (flow/engine/views.tcl) with the timer set up first as
# for the grade's tile views (VIEW_TIMER_TCL), so that the Liberty times the inputs of a gate that carry one
# signal one by one, as sign-off's timer does.
source $::env(VIEW_TIMER_TCL)
source [file join [file dirname [info script]] .. engine views.tcl]
