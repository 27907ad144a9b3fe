# Own checks and sign-off runs of the release 1.1 top, included by the ECO rules

.PHONY: own-checks-updates bench-four-state-updates unit-bist-updates reset-cone-top-updates \
  check-floorplan-top-updates check-scan-top-updates scan-shift-top-updates clock-report-top-updates \
  clock-source-updates vt-share-updates flat-timing-updates doc-tables-updates bench-wrap-updates \
  signoff-top-updates signoff-function-top-updates signoff-early-top-updates

ECO_FINAL ?= $(ECO_BUILD)/final
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_CHAINS := $(ECO_FINAL)/mxu_top_scan_chains.json
ECO_SIGNOFF := build/signoff/mxu_top_updates

# Bench of the patched copy in the simulator's four states
bench-four-state-updates: $(ECO_BUILD)/design.json
	$(call bench_four_state,$(ECO_BUILD)/design.json,$(ECO_SRC),$(ECO_CHECKS)/bench)

# Memory BIST of the routed ECO unit through the TAP
unit-bist-updates: $(ECO_FINAL)/mxu_top.v $(UNIT_BIST_TILE) $(UNIT_BIST_SOURCES)
	$(call unit_bist,$(ECO_FINAL)/mxu_top.v,$(ECO_CHECKS)/unit_bist)

# Reset cone of the patched synthesis and of the routed ECO netlist
reset-cone-top-updates:
	$(call reset_cone,$(ECO_BUILD),$(ECO_CHECKS)/reset_cone)

# Floorplan rules and scan chains of the routed ECO top
# The ECO has no placement stage of its own, so both read the final DEF
check-floorplan-top-updates: $(ECO_FINAL)/mxu_top.def
	$(PYTHON) scripts/check_floorplan_top.py $(ECO_FINAL)/mxu_top.def \
	  --tile-lef $(TOP_TILE_LEF) --sram-lef $(TOP_SRAM_LEF) --config $(TOP_CONFIG)

check-scan-top-updates: $(ECO_FINAL)/mxu_top.def $(ECO_CHAINS)
	$(PYTHON) scripts/check_scan.py --def $(ECO_FINAL)/mxu_top.def --chains $(ECO_CHAINS) \
	  --tile-chains $(TOP_TILE_CHAINS) $(addprefix --lef ,$(TOP_CELL_LEFS))

scan-shift-top-updates: $(ECO_FINAL)/mxu_top.v $(ECO_CHAINS) $(TOP_TILE_FINAL)/mxu_tile.v
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/scan_shift.py --level top \
	  --netlist $(ECO_FINAL)/mxu_top.v --chains $(ECO_CHAINS) --expect-chains 40 \
	  --tile-netlist $(TOP_TILE_FINAL)/mxu_tile.v \
	  --work $(ECO_CHECKS)/scan_shift --simulator '$(gate_simulator)'

# Clock insertion and skew at the port registers
clock-report-top-updates: $(ECO_FINAL)/mxu_top.odb $(ECO_FINAL)/mxu_top.spef
	mkdir -p $(ECO_CHECKS)
	for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(ECO_FINAL)/mxu_top.odb CLOCK_SPEF=$(ECO_FINAL)/mxu_top.spef \
	  CLOCK_SDC=$(TOP_SDC) CLOCK_LIBS="$(TOP_SRAM_LIB) $(TOP_TILE_VIEWS)/mxu_tile_$$corner.lib" \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_EXE) -exit -threads $(THREADS) scripts/clock_report.tcl \
	    > $(ECO_CHECKS)/clock_report_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_CHECKS)/clock_report_$$corner.log; exit 1; }; \
	  sed -n '/^Port registers/,$$p' $(ECO_CHECKS)/clock_report_$$corner.log; \
	done

# Clock source of the update counter
# A counter flop on a gated leaf sees no edge while its gate is shut, and
# the count can then read 0, so every u_updates flop must take clk through
# buffers and inverters only. The flops must also sit on two leaf nets at least.
clock-source-updates: $(ECO_FINAL)/mxu_top.v
	$(PYTHON) scripts/clock_source.py --netlist $(ECO_FINAL)/mxu_top.v \
	  --instances 'u_updates.*' --clock clk --leaves 2

# SLVT share of the routed ECO top and of the tile it holds
vt-share-updates: $(ECO_FINAL)/mxu_top.def $(TILE_FINAL)/mxu_tile.def
	$(PYTHON) scripts/vt_share.py --def $(TILE_FINAL)/mxu_tile.def
	$(PYTHON) scripts/vt_share.py --def $(ECO_FINAL)/mxu_top.def

# Flat timing in every mode, with the ECO top's netlist and extracted wires
ECO_FLAT_BUILD := $(ECO_CHECKS)/flat_timing

flat-timing-updates: $(addsuffix .status,$(call flat_sections,$(ECO_FLAT_BUILD)))
	$(call flat_report,$(ECO_FLAT_BUILD))

$(ECO_FLAT_BUILD)/%.status: FORCE
	$(call flat_section,$(ECO_FLAT_BUILD),$(ECO_FINAL)/mxu_top.v,$(ECO_FINAL)/mxu_top.spef)

# Generated tables and drop maps of the documents, which describe release
# 1.1: the chain table of the routed ECO top, and the drop tables and maps of
# its whole sign-off run with the tile's
doc-tables-updates:
	mkdir -p doc/generated doc/images
	$(PYTHON) scripts/chain_table.py --top-def $(ECO_FINAL)/mxu_top.def \
	  --top-record $(ECO_CHAINS) --tile-record $(TILE_FINAL)/mxu_tile_scan_chains.json \
	  --rst doc/generated/chains.rst
	$(PYTHON) scripts/ir_table.py --tile build/signoff/mxu_tile --top $(ECO_SIGNOFF) \
	  --rst doc/generated/ir.rst --tile-map doc/images/ir_tile.png --top-map doc/images/ir_top.png \
	  --top-layout $(ECO_FINAL)/mxu_top.def --supply doc/generated/supply.rst --bumps signoff/mxu_top.bumps.toml

own-checks-updates: bench-four-state-updates bench-wrap-updates unit-bist-updates reset-cone-top-updates check-floorplan-top-updates \
  check-scan-top-updates scan-shift-top-updates clock-report-top-updates clock-source-updates vt-share-updates \
  flat-timing-updates doc-tables-updates

# Sign-off runs of the ECO top
signoff-top-updates: final-top final-top-updates synth-top-updates views-tile check-scan-top-updates \
  scan-shift-top-updates clock-report-top-updates clock-source-updates
	$(SIGNOFF) run signoff/mxu_top_updates.toml -j $(CI_THREADS) $(SIGNOFF_RECORD) --out $(ECO_SIGNOFF)

signoff-function-top-updates: eco-source
	$(SIGNOFF) run signoff/mxu_top_updates.toml -j $(CI_THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(ECO_SIGNOFF).function

signoff-early-top-updates: views-tile synth-top-updates
	$(SIGNOFF) run signoff/mxu_top_updates.toml -j $(CI_THREADS) --early $(ECO_NETLIST) \
	  --out $(ECO_SIGNOFF).early

# Wrap-around of UPDATES, in a short run that forces the counter close to
# 0xFFFFFFFF. The force names the RTL's counter, so this run stays out of the
# bench that sign-off also runs on netlists.
bench-wrap-updates: $(ECO_BUILD)/design.json
	mkdir -p $(ECO_CHECKS)/bench
	sources="$$($(PYTHON) -c "import json; d = json.load(open('$(ECO_BUILD)/design.json')); \
	  print(' '.join(d['files'] + d['bench']['files']))") $(ECO_SRC)/macros/fakeregfile_64x64.sv \
	  $$(ls $(ECO_SRC)/tb/cells/*.sv)"; \
	$(call simulate,$$sources -I$(ECO_SRC)/tb -DUPDATES_PRESET,mxu_tb,+test=updates_wrap +period_ns=1.25) \
	  > $(ECO_CHECKS)/bench/wrap.log 2>&1 || { tail -5 $(ECO_CHECKS)/bench/wrap.log; exit 1; }
	tail -1 $(ECO_CHECKS)/bench/wrap.log | grep "BENCH PASS"
