# mxu_tile on the stock flow
TILE_FLOW_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(realpath $(TILE_FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = mxu_tile
export DESIGN_NICKNAME = mxu_tile

# Netlist, constraints and corners
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/mxu_tile/synth/mxu_tile.v
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/mxu_tile.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Cells
# This list replaces the platform's. DFFHQx4 has no scan twin, and flops,
# latches and clock gates stay LVT.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* \
  *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL

# Floorplan
# The outline came from the netlist at RTL freeze, at 58% outside the keep-out,
# and stays fixed
export TILE_WIDTH = 60.318
export TILE_HEIGHT = 51.84
export TILE_UTILIZATION = 0.58
export TILE_CHANNEL = 8.64
export TILE_KEEPOUT = 8.0
export PRE_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan_flops.tcl
export PRE_TAPCELL_TCL = $(TILE_FLOW_DIR)/keepout.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW_DIR)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.65
# Timing-driven placement keeps none of its own resizing: at 1.111 ns it
# swapped 1,700 cells to SLVT and upsized others, which took the placed tile
# over its utilization band and the SLVT share (runs tile-t900, a and b). The
# repair after the tree sizes the cells on the built clocks.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan/stitch_tile.tcl
export PRE_RESIZE_TCL = $(TILE_FLOW_DIR)/scan_ports.tcl
export TILE_ABSTRACT ?= $(PROJECT_DIR)/build/mxu_tile/mxu_tile.lef
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW_DIR)/placed.tcl

# Clock tree
# LVT buffers only, with the skew bounded, since the builder would otherwise
# spend skew on setup and spread the port registers. The bound is set by the
# hook that CTS_SKEW_TCL names, because the stock builder has no such option.
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/cts_pre.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export CTS_SKEW_TCL = $(PROJECT_DIR)/tools/cts_skew.tcl
export CTS_MAX_SKEW = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/cts_post.tcl
export SCAN_RESTITCH_TCL = $(PROJECT_DIR)/flow/scan/restitch.tcl
# The flow drops SDC_FILE before the tree step, so the hook reads it by a name of its own
export TILE_SDC_FILE = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 20
# Hold slack that repair keeps on top of the 10 ps uncertainty. The routed
# tile lost 2.4 ps of it against repair's estimate (run tile-r1), and at
# 1.111 ns, with 5 ps kept, it ended at 2.8 ps at FF (run tile-t900d), too
# little for the 4 to 6 ps that flat timing may take from a block.
export HOLD_SLACK_MARGIN = 10

# Final report
export POST_FINAL_REPORT_TCL = $(TILE_FLOW_DIR)/final.tcl
