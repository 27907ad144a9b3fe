# mxu_top on the stock flow
TOP_FLOW_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(realpath $(TOP_FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = mxu_top
export DESIGN_NICKNAME = mxu_top

# Netlist, views and corners
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/mxu_top.sdc
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/mxu_top/synth/mxu_top.v
export TILE_LEF ?= $(PROJECT_DIR)/build/mxu_tile/views/mxu_tile.lef
export TILE_LIB_SLOW ?= $(PROJECT_DIR)/build/mxu_tile/views/mxu_tile_slow.lib
export TILE_LIB_FAST ?= $(PROJECT_DIR)/build/mxu_tile/views/mxu_tile_fast.lib
export TILE_GDS ?= $(PROJECT_DIR)/build/mxu_tile/final/mxu_tile.gds
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TILE_LIB_SLOW)
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fake.*
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_LIB_FAST)

# Cells
# As in the tile, this list replaces the platform's. DFFHQx4 has no scan
# twin, and flops, latches and clock gates stay LVT.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* \
  *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL

# Floorplan
# The outline is fixed at RTL freeze: two tile columns of W by H with the
# spine S between them, four rows with channels C, 2W + S by 4H + 3C.
# The right column starts on a 0.432 um grid (sites 0.054, M3 0.036, M5
# 0.048), and H + C lies on 8.64 um (M4 and M6 tracks, rows).
export TILE_WIDTH = 60.318
export TILE_HEIGHT = 51.84
export TOP_SPINE = 40.338
export TOP_CHANNEL = 8.64
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_flops.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 3.24
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/bumps.tcl
export TOP_BUMPS ?= $(PROJECT_DIR)/build/mxu_top/bumps.toml

# Placement
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PLACE_DENSITY ?= 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan/stitch_top.tcl
export TILE_SCAN_CHAINS ?= $(PROJECT_DIR)/build/mxu_tile/flow/results/asap7/mxu_tile/base/scan_chains.json
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/scan_ports.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/placed_def.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
# SLVT buffers on M5's wire values: with LVT ones the tree's mean arrival
# came to about 330 ps at the slow corner, which leaves op_ready's registers
# no room between the 280 ps that its 1.111 ns budget allows and the early
# end of the port registers' 55.6 ps spread. The skew bound is set by the hook that
# CTS_SKEW_TCL names, because the stock builder has no such option.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_pre.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
export CTS_SKEW_TCL = $(PROJECT_DIR)/tools/cts_skew.tcl
export CTS_MAX_SKEW = 25
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
# The port registers' clock spread that both grades allow (5% of 1.111 ns),
# and the ceiling of op_ready's registers' clock at 1.111 ns, both in ps at
# the slow corner; the tree step and the check before routing hold both
export PORT_SPREAD_MAX_PS = 55.6
export READY_CEILING_PS = 280
export SCAN_RESTITCH_TCL = $(PROJECT_DIR)/flow/scan/restitch.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The flow drops SDC_FILE before the tree step, so the hook reads it by a name of its own
export TOP_SDC_FILE = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 20
# Hold slack that repair keeps on top of the 10 ps uncertainty; the routed top
# lost under 3 ps of it against repair's estimate (run top-r6)
export HOLD_SLACK_MARGIN ?= 5

# Detailed routing
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_post.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/supply_rc.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final.tcl
