# HAND-OFF SESSIONS
# laypnr reads the flow's final databases, which OpenROAD can't, on four threads. The sessions extract
# nothing and read sign-off's SPEF of the corner instead.
handoff_session = $(call laypnr_run,$(1),$(2))
handoff-tile handoff-engine: FLOW_THREADS := 4

# The hand-off check times each delivered SDC and the project's own in fresh laypnr sessions, one thread each.
# The Liberty arcs are held to sign-off's own timer instead, with the command that its run used.
HANDOFF_TIMER = $(LAYPNR) -no_init -threads 1 -exit
