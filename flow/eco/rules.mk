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
