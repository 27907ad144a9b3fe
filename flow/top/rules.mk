# mxu_top rules, included by the Makefile

.PHONY: hold-cells-top repair-buffers-top synth-top floorplan-top place-top cts-top grt-top route-top final-top \
  check-floorplan-top check-scan-top scan-shift-top clock-report-top picture-top

TOP_BUILD := build/mxu_top
TOP_SDC := flow/constraints/mxu_top.sdc
TOP_CONFIG := flow/top/config.mk
TOP_SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
TOP_SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# Tile views
# The top reads the routed tile: its LEF, one timing view a corner, its GDS,
# netlist and chain record, as the tile's own rules write them
TOP_TILE_VIEWS := build/mxu_tile/views
TOP_TILE_LEF := $(TOP_TILE_VIEWS)/mxu_tile.lef
TOP_TILE_LIBS := $(addprefix $(TOP_TILE_VIEWS)/mxu_tile_,slow.lib fast.lib typical.lib)
TOP_TILE_FINAL := build/mxu_tile/final
TOP_TILE_DEF := $(TOP_TILE_FINAL)/mxu_tile.def
TOP_TILE_CHAINS := build/mxu_tile/flow/results/asap7/mxu_tile/base/scan_chains.json

# Synthesis
TOP_SOURCES := rtl/mxu_pkg.sv \
  $(filter-out rtl/mxu_pkg.sv rtl/mxu_tile.sv rtl/mxu_cell%.sv,$(sort $(wildcard rtl/*.sv))) \
  rtl/mxu_tile.sv
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_NETLIST := $(TOP_SYNTH)/mxu_top.v

synth-top: $(TOP_NETLIST)

$(TOP_BUILD)/stamps/synth: $(TOP_TILE_VIEWS)/mxu_tile_slow.lib FORCE
	$(call update_stamp,$(TOP_SOURCES) $(TOP_SDC) tools/synth.tcl $(TOP_TILE_VIEWS)/mxu_tile_slow.lib)

$(TOP_NETLIST): $(TOP_BUILD)/stamps/synth
	$(call synthesize,mxu_top,$(TOP_SYNTH),$(TOP_SDC),$(TOP_SOURCES),mxu_tile fakeregfile_64x64,$(TOP_SRAM_LIB) $(TOP_TILE_VIEWS)/mxu_tile_slow.lib)

# Stock flow
TOP_FLOW := $(TOP_BUILD)/flow
TOP_RESULTS := $(TOP_FLOW)/results/asap7/mxu_top/base
TOP_REPORTS := $(TOP_FLOW)/reports/asap7/mxu_top/base
TOP_LOGS := $(TOP_FLOW)/logs/asap7/mxu_top/base
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(CURDIR)/$(TOP_FLOW) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP_NETLIST) TILE_LEF=$(CURDIR)/$(TOP_TILE_LEF) \
  TILE_LIB_SLOW=$(CURDIR)/$(TOP_TILE_VIEWS)/mxu_tile_slow.lib \
  TILE_LIB_FAST=$(CURDIR)/$(TOP_TILE_VIEWS)/mxu_tile_fast.lib \
  TILE_GDS=$(CURDIR)/$(TOP_TILE_FINAL)/mxu_tile.gds TILE_SCAN_CHAINS=$(CURDIR)/$(TOP_TILE_CHAINS) \
  TOP_BUMPS=$(CURDIR)/$(TOP_BUILD)/bumps.toml

# Floorplan, scan flops and power grid
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_BUILD)/stamps/floorplan: $(TOP_NETLIST) $(TOP_TILE_LEF) $(TOP_TILE_LIBS) FORCE
	$(call update_stamp,$(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(TOP_TILE_LEF) $(TOP_TILE_LIBS) \
	  $(addprefix flow/top/,floorplan.tcl scan_flops.tcl macro_place.tcl pdn.tcl bumps.tcl) tools/router_settings.tcl)

# A new floorplan also drops the later stages, whose stamps must not outlive it
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan
	rm -rf $(TOP_FLOW) $(addprefix $(TOP_BUILD)/stamps/,place cts grt route final)
	$(TOP_ORFS) do-yosys do-1_synth do-floorplan
	grep -h 'Scan flops' $(TOP_LOGS)/2_1_floorplan.log

# Placement and scan stitching
place-top: $(TOP_RESULTS)/3_place.odb

$(TOP_BUILD)/stamps/place: $(TOP_RESULTS)/2_floorplan.odb $(TOP_TILE_DEF) FORCE
	$(call update_stamp,$(TOP_RESULTS)/2_floorplan.odb $(TOP_CONFIG) $(TOP_TILE_CHAINS) \
	  flow/scan/stitch_top.tcl $(addprefix flow/top/,pins.tcl scan_ports.tcl placed_def.tcl))

$(TOP_RESULTS)/3_place.odb: $(TOP_BUILD)/stamps/place
	$(TOP_ORFS) do-place
	grep -h '^Scan:' $(TOP_LOGS)/3_3_place_gp.log
	grep -A2 'report_worst_slack\|report_tns' $(TOP_REPORTS)/3_detailed_place.rpt

# Clock tree and timing repair against the port budgets of the built tree
cts-top: $(TOP_RESULTS)/4_cts.odb

$(TOP_BUILD)/stamps/cts: $(TOP_RESULTS)/3_place.odb FORCE
	$(call update_stamp,$(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(TOP_CONFIG) tools/cts_skew.tcl \
	  $(addprefix flow/top/,cts_pre.tcl cts_post.tcl) flow/scan/restitch.tcl flow/scan/chain_order.py)

$(TOP_RESULTS)/4_cts.odb: $(TOP_BUILD)/stamps/cts
	$(TOP_ORFS) do-cts
	grep -h 'CTS-0901\| through sram_clock_buffer' $(TOP_LOGS)/4_1_cts.log

# Routing
# Global routing stops for a look at overflow and timing before the
# detailed route, which takes most of the time
grt-top: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_BUILD)/stamps/grt: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call update_stamp,$(TOP_RESULTS)/4_cts.odb $(TOP_CONFIG))

# Before routing, the built tree holds the clk port registers within 5% of
# 1.111 ns of their mean and op_ready's registers near 280 ps at the slow
# corner, by the placement's wire estimate
.PHONY: check-clock-cts-top
TOP_SPREAD_MAX_PS := $(shell sed -n 's/^export PORT_SPREAD_MAX_PS = //p' $(TOP_CONFIG))
TOP_READY_MAX_PS := $(shell sed -n 's/^export READY_CEILING_PS = //p' $(TOP_CONFIG))

check-clock-cts-top: $(TOP_RESULTS)/4_cts.odb
	CLOCK_CORNER=slow CLOCK_DB=$(TOP_RESULTS)/4_cts.odb CLOCK_SDC=$(TOP_SDC) \
	CLOCK_LIBS="$(TOP_SRAM_LIB) $(TOP_TILE_VIEWS)/mxu_tile_slow.lib" \
	CLOCK_SPREAD_MAX_PS=$(TOP_SPREAD_MAX_PS) CLOCK_READY_MAX_PS=$(TOP_READY_MAX_PS) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_EXE) -exit -threads $(THREADS) scripts/clock_report.tcl \
	  > $(TOP_BUILD)/clock_cts_slow.log 2>&1 \
	  || { sed -n '/^Port registers/,$$p' $(TOP_BUILD)/clock_cts_slow.log; exit 1; }
	sed -n '/^Port registers/,/^$$/p;/^PASS\|^FAIL/p' $(TOP_BUILD)/clock_cts_slow.log

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_BUILD)/stamps/grt
	$(MAKE) --no-print-directory check-clock-cts-top
	$(TOP_ORFS) do-5_1_grt
	grep -A2 'report_worst_slack\|report_tns' $(TOP_REPORTS)/5_global_route.rpt
	grep -A10 'Final congestion report' $(TOP_LOGS)/5_1_grt.log | tail -8

route-top: $(TOP_RESULTS)/5_route.odb

$(TOP_BUILD)/stamps/route: $(TOP_RESULTS)/5_1_grt.odb FORCE
	$(call update_stamp,$(TOP_RESULTS)/5_1_grt.odb $(TOP_CONFIG) flow/top/route_post.tcl tools/routed_repair.tcl)

$(TOP_RESULTS)/5_route.odb: $(TOP_BUILD)/stamps/route
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final layout
# The database, DEF, GDS with the tile's merged in, netlist, extracted wires
# and SDC of the routed top
TOP_FINAL := $(TOP_BUILD)/final

final-top: $(TOP_FINAL)/mxu_top.def

$(TOP_BUILD)/stamps/final: $(TOP_RESULTS)/5_route.odb $(TOP_TILE_DEF) FORCE
	$(call update_stamp,$(TOP_RESULTS)/5_route.odb $(TOP_CONFIG) $(TOP_TILE_FINAL)/mxu_tile.gds \
	  $(addprefix flow/top/,supply_rc.tcl final.tcl))

$(TOP_FINAL)/mxu_top.def: $(TOP_BUILD)/stamps/final
	$(TOP_ORFS) do-finish do-gds
	mkdir -p $(@D)
	for kind in odb gds v spef sdc def; do \
	  cp $(TOP_RESULTS)/6_final.$$kind $(@D)/mxu_top.$$kind || exit 1; \
	done
	cp $(TOP_RESULTS)/scan_chains.json $(@D)/mxu_top_scan_chains.json
	sed -n '/^Corner slow$$/,$$p' $(TOP_LOGS)/6_report.log | grep '^Corner\|MET\|VIOLATED'

# Floorplan rules
check-floorplan-top: $(TOP_RESULTS)/3_place.odb
	$(PYTHON) scripts/check_floorplan_top.py $(TOP_RESULTS)/3_place.def \
	  --tile-lef $(TOP_TILE_LEF) --sram-lef $(TOP_SRAM_LEF) --config $(TOP_CONFIG)

# Scan chains
# Both the stitched placement and the routed top, whose hold buffers can sit
# in the chains
TOP_CELL_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) \
  $(TOP_SRAM_LEF) $(TOP_TILE_LEF)
TOP_CHAINS := $(TOP_RESULTS)/scan_chains.json
TOP_PLACE_CHAINS := $(TOP_RESULTS)/scan_chains_place.json

check-scan-top: $(TOP_RESULTS)/3_place.odb $(TOP_FINAL)/mxu_top.def
	$(PYTHON) scripts/check_scan.py --def $(TOP_RESULTS)/3_place.def --chains $(TOP_PLACE_CHAINS) \
	  --tile-chains $(TOP_TILE_CHAINS) $(addprefix --lef ,$(TOP_CELL_LEFS))
	$(PYTHON) scripts/check_scan.py --def $(TOP_FINAL)/mxu_top.def --chains $(TOP_CHAINS) \
	  --tile-chains $(TOP_TILE_CHAINS) $(addprefix --lef ,$(TOP_CELL_LEFS))

scan-shift-top: $(TOP_RESULTS)/3_place.odb $(TOP_FINAL)/mxu_top.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/scan_shift.py --level top \
	  --netlist $(TOP_RESULTS)/3_place.v --chains $(TOP_PLACE_CHAINS) \
	  --tile-netlist $(TOP_TILE_FINAL)/mxu_tile.v \
	  --work $(TOP_BUILD)/scan_shift/place --simulator '$(gate_simulator)'
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/scan_shift.py --level top \
	  --netlist $(TOP_FINAL)/mxu_top.v --chains $(TOP_CHAINS) \
	  --tile-netlist $(TOP_TILE_FINAL)/mxu_tile.v \
	  --work $(TOP_BUILD)/scan_shift/final --simulator '$(gate_simulator)'

# Clock insertion and skew at the port registers of the routed top
clock-report-top: $(TOP_FINAL)/mxu_top.def
	for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(TOP_FINAL)/mxu_top.odb CLOCK_SPEF=$(TOP_FINAL)/mxu_top.spef \
	  CLOCK_SDC=$(TOP_SDC) CLOCK_LIBS="$(TOP_SRAM_LIB) $(TOP_TILE_VIEWS)/mxu_tile_$$corner.lib" \
	  CLOCK_SPREAD_MAX_PS=$(TOP_SPREAD_MAX_PS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_EXE) -exit -threads $(THREADS) scripts/clock_report.tcl \
	    > $(TOP_BUILD)/clock_report_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/clock_report_$$corner.log; exit 1; }; \
	  sed -n '/^Port registers/,$$p' $(TOP_BUILD)/clock_report_$$corner.log; \
	done

# Layout picture
picture-top: doc/images/mxu_top.png

doc/images/mxu_top.png: $(TOP_FINAL)/mxu_top.def flow/top/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen TOP_DEF=$< TOP_IMAGE=$@ TILE_LEF=$(TOP_TILE_LEF) \
	SRAM_LEF=$(TOP_SRAM_LEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -exit flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/picture.log; exit 1; }

# Hold buffers of the routed top by class, and the repair buffers that global
# routing added, by the net they serve
hold-cells-top: $(TOP_FINAL)/mxu_top.def
	HOLD_DB=$(TOP_FINAL)/mxu_top.odb HOLD_SDC=$(TOP_SDC) HOLD_SPEF=$(TOP_FINAL)/mxu_top.spef \
	HOLD_EXTRA_LIBS="$(TOP_SRAM_LIB) $(TOP_TILE_VIEWS)/mxu_tile_fast.lib" \
	HOLD_REPORT=$(TOP_BUILD)/hold_cells.txt HOLD_SUMMARY=$(TOP_BUILD)/hold_cells_summary.txt \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_EXE) -exit -threads $(THREADS) scripts/hold_cells.tcl \
	  > $(TOP_BUILD)/hold_cells.log 2>&1 || { tail -20 $(TOP_BUILD)/hold_cells.log; exit 1; }
	cat $(TOP_BUILD)/hold_cells_summary.txt

repair-buffers-top: $(TOP_RESULTS)/5_1_grt.odb
	REPAIR_DB=$(TOP_RESULTS)/4_cts.odb REPAIR_LIST=$(TOP_BUILD)/cts_instances.txt \
	  $(PNR_EXE) -exit scripts/repair_buffers.tcl > $(TOP_BUILD)/repair_buffers.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/repair_buffers.log; exit 1; }
	REPAIR_DB=$(TOP_RESULTS)/5_1_grt.odb REPAIR_BEFORE=$(TOP_BUILD)/cts_instances.txt \
	REPAIR_REPORT=$(TOP_BUILD)/repair_buffers.txt \
	  $(PNR_EXE) -exit scripts/repair_buffers.tcl > $(TOP_BUILD)/repair_buffers.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/repair_buffers.log; exit 1; }
	grep -E '^[A-Za-z_ ]+ +[0-9]+$$' $(TOP_BUILD)/repair_buffers.log
