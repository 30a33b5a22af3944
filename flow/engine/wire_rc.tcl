source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]

# WIRE ESTIMATES
# The platform prices every signal wire at 32 ohm/um, an average over all
# layers. Over the tiles only M6 and M7 are free, and the global route put
# 72% of the length of nets over 100 um on them, so signal wires are priced
# as M6 across and M7 up and down. Short nets on the lower layers come out
# a little fast, and they are not the ones that repair buffers.
set_wire_rc -signal -layers {M6 M7}

# Clock wires are routed from M4 up, and the leaves, which hold most of
# the clock's wire, stay on M4 and M5.
set_wire_rc -clock -layers {M4 M5}
