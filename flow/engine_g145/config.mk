# The 1.35 GHz top's settings, on the grade's tile and constraints
ENGINE_GRADE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_VIEWS := $(abspath $(ENGINE_GRADE_FLOW)/../../build/tile_g145/views)
export SDC_FILE := $(ENGINE_GRADE_FLOW)/flow.sdc
include $(ENGINE_GRADE_FLOW)/../engine/config.mk


# CLOCK TREE
export ENGINE_CAPTURE_LEAD = 10

