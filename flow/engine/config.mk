export DESIGN_NAME = cre_engine
export PLATFORM = asap7

ENGINE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ENGINE_ROOT := $(abspath $(ENGINE_FLOW)/../..)

# INPUTS
export SYNTH_NETLIST_FILES ?= $(ENGINE_ROOT)/build/engine/synth/cre_engine.v
export SDC_FILE ?= $(ENGINE_FLOW)/flow.sdc
TILE_VIEWS ?= $(ENGINE_ROOT)/build/tile/views
export ADDITIONAL_LEFS = $(TILE_VIEWS)/cre_tile.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/cre_tile_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export CORNER = WC
export ASAP7_USE_VT ?= RVT LVT SLVT
export LAYER_PARASITICS_FILE = $(ENGINE_FLOW)/wire_rc.tcl
# The stages after placement read the layout constraints too, with scan_en free for hold repair.
export ENGINE_SDC = $(SDC_FILE)

# Placement repairs setup at the slow corner alone. From the clock tree on,
# the stages load the fast corner as well, for hold (ENGINE_FAST_CORNER=1).
ifneq ($(ENGINE_FAST_CORNER),)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/cre_tile_fast.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
# The global route's hold repair stops 15 ps short, and the routed ECO
# finishes on extracted wires. Those routes read the inputs' hold about
# 17 ps worse than the extraction after routing (u_local_rx.data[486]:
# -47.9 ps before repair, -31.1 ps on the routed wires of engine run 26),
# and a margin of 5 ps there gave each input 51 ps of delay cells at FF.
export HOLD_SLACK_MARGIN = -15
endif

# FLOORPLAN
# The die is the sum of the strips, tiles, channels, spine and SRAM band,
# so it follows the tile's outline: two 10 um port register strips, six
# columns with five 12 um channels, two rows with a 12 um spine, and the
# 84 um SRAMs with 5 um above them for their hold buffers. The north link,
# the south link and the local port land on the tiles' north and south
# edges, so that only the east and west links drop into the channels
# (engine run 08 overflowed by 1,914 tracks in 12 um channels when every
# tile data pin sat on a side edge).
export ENGINE_STRIP = 10
export ENGINE_CHANNEL = 12
export ENGINE_SPINE = 12
export ENGINE_BAND_GAP = 5
ENGINE_RAM_HEIGHT = 84
ENGINE_TILE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(TILE_VIEWS)/cre_tile.lef)
ENGINE_DIE_WIDTH := $(shell echo $(ENGINE_TILE_SIZE) | awk '{printf "%.3f", 2 * $(ENGINE_STRIP) + 6 * $$1 + 5 * $(ENGINE_CHANNEL)}')
ENGINE_DIE_HEIGHT := $(shell echo $(ENGINE_TILE_SIZE) | awk '{printf "%.3f", 2 * $(ENGINE_STRIP) + 2 * $$2 + $(ENGINE_SPINE) + $(ENGINE_RAM_HEIGHT) + $(ENGINE_BAND_GAP)}')
export DIE_AREA = 0 0 $(ENGINE_DIE_WIDTH) $(ENGINE_DIE_HEIGHT)
export CORE_AREA = 0.54 0.54 $(shell echo $(ENGINE_DIE_WIDTH) | awk '{print $$1 - 0.54}') $(shell echo $(ENGINE_DIE_HEIGHT) | awk '{print $$1 - 0.54}')
export FOOTPRINT_TCL = $(ENGINE_FLOW)/io.tcl
export POST_FLOORPLAN_TCL = $(ENGINE_FLOW)/swap.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_TAPCELL_TCL = $(ENGINE_FLOW)/clock.tcl
export PDN_TCL = $(ENGINE_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.45
# Repair keeps a tenth of each slew and load limit in hand for the routes.
# Without it, one net of engine run 26 reached 335 ps of slew at SS against
# 320 at sign-off.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export GPL_TIMING_DRIVEN = 1
# Timing weights the nets, but the placer's own repair, run on the rough
# placement of its first passes, buffered every link wire in chains (40,000
# buffers): repair is left to the resizing and repair steps.
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(ENGINE_FLOW)/place.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(ENGINE_FLOW)/place_repair.tcl

# CLOCK TREE
# tree.tcl builds the spine's H-tree and hands the tree builder the
# register branch and the gated nets. The builder balances without regard
# to the data paths: the port registers must stay near the mean arrival,
# and the skew that it planned on purpose put the west receive registers
# 120 ps after it.
export PRE_CTS_TCL = $(ENGINE_FLOW)/tree.tcl
export ENGINE_REGISTER_DELAY = 0
# Copies of each clock gate for runs of 32 registers. With 16, the gates'
# enable nets, which run along a whole strip, and the copies' clock nets
# doubled the first global route's overflow (1,104 tracks against 563,
# engine run 17 and a trial on it).
export ENGINE_GATE_GROUP = 32
# The tree builder's own bounds on skew and leaf slew come from the
# tools' make include (CTS_TOOL_ARGS).
# The clock nets keep the default spacing: the roots' double spacing took
# tracks in the strips, where each gate copy's net is a root.
export ENGINE_CTS_ARGS = $(CTS_TOOL_ARGS) -apply_ndr none \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# Capture registers at least 15 ps before the mean of all registers on the
# placement's estimate, inside the port budget's window of 37 ps. At 20 ps
# the branches waited behind a fourth buffer, and the capture registers of
# the east strip came 42.4 ps before the mean at SS on the routes (engine
# run 37); three put them 23.0 ps before it in release 1.2.
export ENGINE_CAPTURE_LEAD = 15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ENGINE_FLOW)/cts.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(ENGINE_FLOW)/fastroute.tcl

# REPORTS
export PRE_FINAL_REPORT_TCL = $(ENGINE_FLOW)/layer_rc.tcl
export SKIP_REPORT_METRICS = 1
export NUM_CORES ?= 6
