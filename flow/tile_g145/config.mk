TILE_GRADE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TILE_GRADE_FLOW)/../tile/config.mk

# CONSTRAINTS
export SDC_FILE = $(TILE_GRADE_FLOW)/flow.sdc
export TILE_SDC = $(TILE_GRADE_FLOW)/flow.sdc

# CLOCK TREE
# The leaves aim at a slew of 50 ps at the registers, where the tree builder's own aim from the libraries
# is 37.5 ps. At that aim the grade's tree took 176 BUFx12f and 8 BUFx16f of its 490 buffers (tile_g145
# run 5), where release 1.4's tile has 41 and 3 and reaches 45.1 ps, and it drew 2.09 mW at sign-off's
# TT, 0.14 mW over release 1.4's energy a cycle at 690 ps. At 50 ps (tile_g145 run 8) it takes 255 BUFx4,
# 223 BUFx8, 18 BUFx12f and 10 BUFx16f and draws 1.74 mW; the registers' clock pins read 35.3 ps at TT
# (sign-off allows 60) and the port registers 21.7 ps from the mean at SS (34.5). RVT clock buffers
# (run 7) drew more: the builder took larger ones, 2.48 mW.
export CTS_ARGS = -sink_clustering_enable $(CTS_TOOL_ARGS) -max_slew 50 \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
