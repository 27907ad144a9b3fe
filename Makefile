# oliveira-mxu build

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS := 8

# Grade
# One database serves both grades, so the layout is built for the faster:
# clk at 1111 ps (900 MHz). The 800 MHz levels time it at 1250 ps, and every
# recipe that reads the SDC at another period sets CLK_PERIOD_PS itself.
export CLK_PERIOD_PS := 1111
PYTHON ?= python3
OPENROAD ?= openroad

include tools/tools.mk
-include flow/top/rules.mk
include checks.mk

.PHONY: hold-cells-tile synth-tile floorplan-tile place-tile equivalence-tile check-floorplan-tile \
  check-scan-tile scan-shift-tile cts-tile grt-tile route-tile final-tile views-tile picture-tile
.DEFAULT_GOAL := place-tile

FORCE:

# Content stamps
# A stamp is written anew only when the hash of its inputs changes, so each
# stage reruns on new content and not on new dates.
define update_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Tile synthesis
TILE_BUILD := build/mxu_tile
TILE_SDC := flow/constraints/mxu_tile.sdc
TILE_SOURCES := rtl/mxu_pkg.sv $(sort $(wildcard rtl/mxu_cell*.sv)) rtl/mxu_clock_gate.sv rtl/mxu_tile.sv
TILE_SYNTH := $(TILE_BUILD)/synth
TILE_NETLIST := $(TILE_SYNTH)/mxu_tile.v

synth-tile: $(TILE_NETLIST)

$(TILE_BUILD)/stamps/synth: FORCE
	$(call update_stamp,$(TILE_SOURCES) $(TILE_SDC) tools/synth.tcl)

$(TILE_NETLIST): $(TILE_BUILD)/stamps/synth
	$(call synthesize,mxu_tile,$(TILE_SYNTH),$(TILE_SDC),$(TILE_SOURCES))

# Tile floorplan and placement on the stock flow
TILE_FLOW := $(TILE_BUILD)/flow
TILE_RESULTS := $(TILE_FLOW)/results/asap7/mxu_tile/base
TILE_REPORTS := $(TILE_FLOW)/reports/asap7/mxu_tile/base
TILE_LOGS := $(TILE_FLOW)/logs/asap7/mxu_tile/base
TILE_CONFIG := flow/tile/config.mk
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) WORK_HOME=$(CURDIR)/$(TILE_FLOW) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(TILE_NETLIST) TILE_ABSTRACT=$(CURDIR)/$(TILE_BUILD)/mxu_tile.lef

floorplan-tile: $(TILE_RESULTS)/2_floorplan.odb

$(TILE_BUILD)/stamps/floorplan: $(TILE_NETLIST) FORCE
	$(call update_stamp,$(TILE_NETLIST) $(TILE_SDC) $(TILE_CONFIG) \
	  $(addprefix flow/tile/,floorplan.tcl scan_flops.tcl keepout.tcl pdn.tcl pins.tcl))

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_BUILD)/stamps/floorplan
	$(TILE_ORFS) do-yosys do-1_synth do-floorplan

place-tile: $(TILE_RESULTS)/3_place.odb

$(TILE_BUILD)/stamps/place: $(TILE_RESULTS)/2_floorplan.odb FORCE
	$(call update_stamp,$(TILE_RESULTS)/2_floorplan.odb $(TILE_CONFIG) \
	  flow/scan/stitch_tile.tcl flow/tile/scan_ports.tcl flow/tile/placed.tcl)

$(TILE_RESULTS)/3_place.odb: $(TILE_BUILD)/stamps/place
	$(TILE_ORFS) do-place
	grep -A2 'report_worst_slack\|report_tns' $(TILE_REPORTS)/3_detailed_place.rpt

# Tile clock tree
cts-tile: $(TILE_RESULTS)/4_cts.odb

$(TILE_BUILD)/stamps/cts: $(TILE_RESULTS)/3_place.odb FORCE
	$(call update_stamp,$(TILE_RESULTS)/3_place.odb $(TILE_SDC) $(TILE_CONFIG) \
	  $(addprefix flow/tile/,cts_pre.tcl cts_post.tcl) flow/scan/restitch.tcl flow/scan/chain_order.py)

$(TILE_RESULTS)/4_cts.odb: $(TILE_BUILD)/stamps/cts
	$(TILE_ORFS) do-cts

# Tile routing
# Global routing stops for a look at overflow and timing before the
# detailed route, which takes most of the time
grt-tile: $(TILE_RESULTS)/5_1_grt.odb

$(TILE_BUILD)/stamps/grt: $(TILE_RESULTS)/4_cts.odb FORCE
	$(call update_stamp,$(TILE_RESULTS)/4_cts.odb $(TILE_CONFIG))

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_BUILD)/stamps/grt
	$(TILE_ORFS) do-5_1_grt
	grep -A2 'report_worst_slack\|report_tns' $(TILE_REPORTS)/5_global_route.rpt
	grep -A10 'Final congestion report' $(TILE_LOGS)/5_1_grt.log | tail -8

route-tile: $(TILE_RESULTS)/5_route.odb

$(TILE_BUILD)/stamps/route: $(TILE_RESULTS)/5_1_grt.odb FORCE
	$(call update_stamp,$(TILE_RESULTS)/5_1_grt.odb $(TILE_CONFIG))

$(TILE_RESULTS)/5_route.odb: $(TILE_BUILD)/stamps/route
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Tile final layout
# The database, DEF, GDS, netlist, extracted wires and SDC of the routed tile
TILE_FINAL := $(TILE_BUILD)/final

final-tile: $(TILE_FINAL)/mxu_tile.def

$(TILE_BUILD)/stamps/final: $(TILE_RESULTS)/5_route.odb FORCE
	$(call update_stamp,$(TILE_RESULTS)/5_route.odb $(TILE_CONFIG) flow/tile/final.tcl)

$(TILE_FINAL)/mxu_tile.def: $(TILE_BUILD)/stamps/final
	$(TILE_ORFS) do-finish do-gds
	mkdir -p $(@D)
	for kind in odb gds v spef sdc def; do \
	  cp $(TILE_RESULTS)/6_final.$$kind $(@D)/mxu_tile.$$kind || exit 1; \
	done
	cp $(TILE_RESULTS)/scan_chains.json $(@D)/mxu_tile_scan_chains.json
	sed -n '/^Corner slow$$/,$$p' $(TILE_LOGS)/6_report.log | grep '^Corner\|MET\|VIOLATED\|skew$$'

# Tile views for the top
# Each corner's timing view is written in a session of its own, because with
# several corners loaded every view takes the slow clock-to-output. The SDC
# goes without its driving cells, which the top's own drivers replace.
TILE_VIEWS := $(TILE_BUILD)/views

views-tile: $(TILE_VIEWS)/mxu_tile.lef $(addprefix $(TILE_VIEWS)/mxu_tile_,slow.lib fast.lib typical.lib)

$(TILE_VIEWS)/mxu_tile.sdc: $(TILE_SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(TILE_VIEWS)/mxu_tile_%.lib: $(TILE_FINAL)/mxu_tile.def $(TILE_VIEWS)/mxu_tile.sdc flow/tile/views.tcl
	TILE_CORNER=$* TILE_DB=$(TILE_FINAL)/mxu_tile.odb TILE_SPEF=$(TILE_FINAL)/mxu_tile.spef \
	TILE_VIEW_SDC=$(TILE_VIEWS)/mxu_tile.sdc TILE_LIB=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_EXE) -exit -threads $(THREADS) flow/tile/views.tcl > $(TILE_VIEWS)/$*.log 2>&1 \
	  || { tail -20 $(TILE_VIEWS)/$*.log; exit 1; }

$(TILE_VIEWS)/mxu_tile.lef: $(TILE_FINAL)/mxu_tile.def flow/tile/abstract.tcl
	mkdir -p $(@D)
	TILE_DB=$(TILE_FINAL)/mxu_tile.odb TILE_LEF=$@ \
	  $(PNR_EXE) -exit flow/tile/abstract.tcl > $(TILE_VIEWS)/abstract.log 2>&1 \
	  || { tail -20 $(TILE_VIEWS)/abstract.log; exit 1; }

# Tile picture
picture-tile: doc/images/mxu_tile.png

doc/images/mxu_tile.png: $(TILE_FINAL)/mxu_tile.def flow/tile/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen TILE_DEF=$< TILE_IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -exit flow/tile/picture.tcl > $(TILE_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/picture.log; exit 1; }

# Tile checks
equivalence-tile: $(addprefix $(TILE_BUILD)/equivalence/,synth/passed place/passed final/passed)

$(TILE_BUILD)/stamps/equivalence-%: $(TILE_NETLIST) FORCE
	$(call update_stamp,$(TILE_NETLIST) $(TILE_SYNTH)/reference.v $(call equivalence_job,mxu_tile) \
	  $(if $(filter place,$*),$(TILE_RESULTS)/3_place.v) $(if $(filter final,$*),$(TILE_FINAL)/mxu_tile.v))

$(TILE_BUILD)/stamps/equivalence-place: $(TILE_RESULTS)/3_place.odb
$(TILE_BUILD)/stamps/equivalence-final: $(TILE_FINAL)/mxu_tile.def

$(TILE_BUILD)/equivalence/synth/passed: $(TILE_BUILD)/stamps/equivalence-synth
	$(call prove_equal,mxu_tile,$(TILE_SYNTH),$(TILE_NETLIST),$(@D))
	touch $@

$(TILE_BUILD)/equivalence/place/passed: $(TILE_BUILD)/stamps/equivalence-place
	$(call prove_equal,mxu_tile,$(TILE_SYNTH),$(TILE_RESULTS)/3_place.v,$(@D),scan_out)
	touch $@

$(TILE_BUILD)/equivalence/final/passed: $(TILE_BUILD)/stamps/equivalence-final
	$(call prove_equal,mxu_tile,$(TILE_SYNTH),$(TILE_FINAL)/mxu_tile.v,$(@D),scan_out)
	touch $@

check-floorplan-tile: $(TILE_RESULTS)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(TILE_RESULTS)/3_place.def \
	  --config $(TILE_CONFIG) --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Tile scan chains
# Both the stitched placement and the routed tile, whose hold buffers can
# sit in the chains
TILE_CELL_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
TILE_CHAINS := $(TILE_RESULTS)/scan_chains.json
TILE_PLACE_CHAINS := $(TILE_RESULTS)/scan_chains_place.json

check-scan-tile: $(TILE_RESULTS)/3_place.odb $(TILE_FINAL)/mxu_tile.def
	$(PYTHON) scripts/check_scan.py --def $(TILE_RESULTS)/3_place.def --chains $(TILE_PLACE_CHAINS) \
	  $(addprefix --lef ,$(TILE_CELL_LEFS))
	$(PYTHON) scripts/check_scan.py --def $(TILE_FINAL)/mxu_tile.def --chains $(TILE_CHAINS) \
	  $(addprefix --lef ,$(TILE_CELL_LEFS))

scan-shift-tile: $(TILE_RESULTS)/3_place.odb $(TILE_FINAL)/mxu_tile.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/scan_shift.py --level tile \
	  --netlist $(TILE_RESULTS)/3_place.v --chains $(TILE_PLACE_CHAINS) \
	  --work $(TILE_BUILD)/scan_shift/place --simulator '$(gate_simulator)'
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/scan_shift.py --level tile \
	  --netlist $(TILE_FINAL)/mxu_tile.v --chains $(TILE_CHAINS) \
	  --work $(TILE_BUILD)/scan_shift/final --simulator '$(gate_simulator)'

# Hold buffers of the routed tile by class, and the scan links' hold slack
# without them
hold-cells-tile: $(TILE_FINAL)/mxu_tile.def
	HOLD_DB=$(TILE_FINAL)/mxu_tile.odb HOLD_SDC=$(TILE_SDC) HOLD_SPEF=$(TILE_FINAL)/mxu_tile.spef \
	HOLD_REPORT=$(TILE_BUILD)/hold_cells.txt HOLD_SUMMARY=$(TILE_BUILD)/hold_cells_summary.txt \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_EXE) -exit -threads $(THREADS) scripts/hold_cells.tcl \
	  > $(TILE_BUILD)/hold_cells.log 2>&1 || { tail -20 $(TILE_BUILD)/hold_cells.log; exit 1; }
	cat $(TILE_BUILD)/hold_cells_summary.txt

# Rules that name the results above: the routed unit's BIST and the hand-off views
include tb/rules.mk
include flow/handoff/rules.mk
include flow/abstract/rules.mk
include flow/power/rules.mk
include flow/crosstalk/rules.mk
include flow/handoff/tile_changes.mk
