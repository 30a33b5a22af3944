source $::env(PLATFORM_DIR)/setRC.tcl

# The clock tree runs on M4 and M5, whose resistance is far below the platform's clock estimate.
set_wire_rc -clock -layer M5
