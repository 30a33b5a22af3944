TILE_GRADE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TILE_GRADE_FLOW)/../tile/config.mk

# CONSTRAINTS
export SDC_FILE = $(TILE_GRADE_FLOW)/flow.sdc
export TILE_SDC = $(TILE_GRADE_FLOW)/flow.sdc


# ROUTING
# The stock power recovery after the global route's repair stops on its power report with two corners
# loaded (STA-0103), so the grade runs its own.
export POST_GLOBAL_ROUTE_TCL = $(TILE_GRADE_FLOW)/recover_power.tcl
