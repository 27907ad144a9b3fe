# Release 1.1: the update counter as an ECO on the routed 1.0 top, included
# by the Makefile after the 1.0 rules

.PHONY: eco-source synth-updates synth-top-updates

ECO_BUILD := build/mxu_top_updates
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/updates.patch
ECO_COPIED := rtl tb model tests macros design.json

# Patched copy
# The 1.0 sources stay as they are, so the patch goes to a copy, and a
# design description of the copy names its files from the project's root.
eco-source: $(ECO_BUILD)/design.json

$(ECO_BUILD)/stamps/source: FORCE
	$(call update_stamp,$(ECO_PATCH) $(sort $(shell find $(ECO_COPIED) -type f)))

$(ECO_BUILD)/design.json: $(ECO_BUILD)/stamps/source
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	$(PYTHON) flow/eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) > $@

# The new module alone, with the 1.0 synthesis settings
ECO_MODULE := $(ECO_BUILD)/module
ECO_MODULE_SDC := flow/constraints/mxu_updates.sdc
ECO_MODULE_SOURCES := $(ECO_SRC)/rtl/mxu_pkg.sv $(ECO_SRC)/rtl/mxu_updates.sv
ECO_MODULE_NETLIST := $(ECO_MODULE)/mxu_updates.v

synth-updates: $(ECO_MODULE_NETLIST)

$(ECO_BUILD)/stamps/module: $(ECO_BUILD)/design.json FORCE
	$(call update_stamp,$(ECO_MODULE_SOURCES) $(ECO_MODULE_SDC) tools/synth.tcl)

$(ECO_MODULE_NETLIST): $(ECO_BUILD)/stamps/module
	$(call synthesize,mxu_updates,$(ECO_MODULE),$(ECO_MODULE_SDC),$(ECO_MODULE_SOURCES))

# The whole patched top, as sign-off's equivalence reference for the ECO
ECO_TOP_SOURCES := $(addprefix $(ECO_SRC)/,$(filter-out rtl/mxu_tile.sv,$(TOP_SOURCES)) rtl/mxu_updates.sv rtl/mxu_tile.sv)
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH)/mxu_top.v

synth-top-updates: $(ECO_NETLIST)

$(ECO_BUILD)/stamps/synth: $(ECO_BUILD)/design.json $(TOP_TILE_VIEWS)/mxu_tile_slow.lib FORCE
	$(call update_stamp,$(ECO_TOP_SOURCES) $(TOP_SDC) tools/synth.tcl $(TOP_TILE_VIEWS)/mxu_tile_slow.lib)

$(ECO_NETLIST): $(ECO_BUILD)/stamps/synth
	$(call synthesize,mxu_top,$(ECO_SYNTH),$(TOP_SDC),$(ECO_TOP_SOURCES),mxu_tile fakeregfile_64x64,$(TOP_SRAM_LIB) $(TOP_TILE_VIEWS)/mxu_tile_slow.lib)

# ECO stage on the routed 1.0 top
# The script adds the module's cells beside the register block, and the
# final stage of the stock flow then writes the layout, netlist and wires of
# the variant 'updates' as it does for 1.0.
ECO_FLOW := $(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/mxu_top/updates
ECO_LOGS := $(ECO_FLOW)/logs/asap7/mxu_top/updates
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_CELLS := $(ECO_BUILD)/module/cells.tcl
ECO_FINAL := $(ECO_BUILD)/final
ECO_ORFS = $(TOP_ORFS) WORK_HOME=$(CURDIR)/$(ECO_FLOW) FLOW_VARIANT=updates

# Region margin around the read-data register, in um; the nearest ungated
# clk leaves that share the new flops; repair margins in ps, as the 1.0 flow
ECO_MARGIN_UM := 1
ECO_LEAVES := 4
ECO_SETUP_MARGIN := 20
ECO_HOLD_MARGIN := 5

.PHONY: eco-top-updates final-top-updates

$(ECO_CELLS): $(ECO_MODULE_NETLIST) flow/eco/module_cells.py
	$(PYTHON) flow/eco/module_cells.py $< mxu_updates > $@

eco-top-updates: $(ECO_RESULTS)/5_route.odb

$(ECO_BUILD)/stamps/eco: $(ECO_CELLS) $(TOP_FINAL)/mxu_top.def FORCE
	$(call update_stamp,$(ECO_CELLS) $(TOP_FINAL)/mxu_top.odb $(TOP_FINAL)/mxu_top_scan_chains.json \
	  $(TOP_SDC) $(TOP_TILE_LIBS) flow/eco/updates.tcl flow/eco/chains.py tools/eco_repair.tcl)

$(ECO_RESULTS)/5_route.odb: $(ECO_BUILD)/stamps/eco
	rm -rf $(ECO_FLOW) $(ECO_REPORTS) $(ECO_FINAL)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	ECO_START_DB=$(TOP_FINAL)/mxu_top.odb ECO_SDC=$(TOP_SDC) ECO_CELLS=$(ECO_CELLS) \
	ECO_CHAIN_RECORD=$(TOP_FINAL)/mxu_top_scan_chains.json ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
	ECO_SLOW_LIBS="$(TOP_SRAM_LIB) $(TOP_TILE_VIEWS)/mxu_tile_slow.lib" \
	ECO_FAST_LIBS="$(TOP_SRAM_LIB) $(TOP_TILE_VIEWS)/mxu_tile_fast.lib" \
	ECO_MARGIN_UM=$(ECO_MARGIN_UM) ECO_LEAVES=$(ECO_LEAVES) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_EXE) -exit -threads $(THREADS) flow/eco/updates.tcl > $(ECO_REPORTS)/eco.log 2>&1 \
	  || { tail -30 $(ECO_REPORTS)/eco.log; exit 1; }
	cp $(TOP_FINAL)/mxu_top.sdc $(ECO_RESULTS)/5_route.sdc
	grep '^ECO:' $(ECO_REPORTS)/eco.log

# Final layout of the ECO top, as for 1.0, with its chain record
final-top-updates: $(ECO_FINAL)/mxu_top.def

$(ECO_FINAL)/mxu_top.def: $(ECO_RESULTS)/5_route.odb flow/top/supply_rc.tcl flow/top/final.tcl
	$(ECO_ORFS) do-finish do-gds
	mkdir -p $(@D)
	for kind in odb gds v spef sdc def; do \
	  cp $(ECO_RESULTS)/6_final.$$kind $(@D)/mxu_top.$$kind || exit 1; \
	done
	$(PYTHON) flow/eco/chains.py update $(TOP_FINAL)/mxu_top_scan_chains.json \
	  $(ECO_REPORTS)/insertions.txt $(@D)/mxu_top_scan_chains.json
	sed -n '/^Corner slow$$/,$$p' $(ECO_LOGS)/6_report.log | grep '^Corner\|MET\|VIOLATED'

# Picture of the ECO region
.PHONY: picture-updates
picture-updates: doc/images/eco_region.png

doc/images/eco_region.png: $(ECO_FINAL)/mxu_top.def flow/eco/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen ECO_DEF=$< ECO_IMAGE=$@ ECO_REGION_UM="$$(cat $(ECO_REPORTS)/region.txt)" \
	TILE_LEF=$(TOP_TILE_LEF) SRAM_LEF=$(TOP_SRAM_LEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -exit flow/eco/picture.tcl > $(ECO_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/picture.log; exit 1; }

# Own checks of the ECO top
include flow/eco/checks.mk
