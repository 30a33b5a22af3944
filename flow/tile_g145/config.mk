TILE_GRADE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TILE_GRADE_FLOW)/../tile/config.mk

# CONSTRAINTS
export SDC_FILE = $(TILE_GRADE_FLOW)/flow.sdc
export TILE_SDC = $(TILE_GRADE_FLOW)/flow.sdc
