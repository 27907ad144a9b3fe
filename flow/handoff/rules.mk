# Hand-off views of both levels, included by the Makefile

.PHONY: handoff check-handoff

STA ?= sta
HANDOFF := build/handoff
HANDOFF_CHECKS := build/handoff_checks
HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow fast typical
HANDOFF_DRIVER := BUFx2_ASAP7_75t_L

# How far the top's timing models may stand from its routed timing, in ps.
# The hand-off run record derives both.
HANDOFF_OPTIMISM := 3
HANDOFF_PESSIMISM := 30

HANDOFF_TOP := $(HANDOFF)/mxu_top
HANDOFF_TILE := $(HANDOFF)/mxu_tile
# Constraints of each mode: func and mbist for each grade (clk at 1.25 ns
# for 800 MHz, 1.111 ns for 900 MHz), shift (10 ns) for both
HANDOFF_GRADES := 800 900
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/mxu_top,.odb .def .gds .v .spef .lef \
  $(HANDOFF_CORNERS:%=_%.lib) $(foreach g,$(HANDOFF_GRADES),_func_$(g).sdc _mbist_$(g).sdc) _shift.sdc \
  _scan_chains.csv)
HANDOFF_TILE_FILES := $(addprefix $(HANDOFF_TILE)/mxu_tile,.odb .def .gds .v .spef .lef \
  $(HANDOFF_CORNERS:%=_%.lib) $(foreach g,$(HANDOFF_GRADES),_func_$(g).sdc) _shift.sdc)

# $(call handoff_mode,STEM) and $(call handoff_period,STEM) of a constraints
# file's stem MODE_GRADE or shift
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_period = $(if $(filter %_800,$(1)),1250,1111)
HANDOFF_FILES := $(HANDOFF_TOP_FILES) $(HANDOFF_TILE_FILES)

handoff: $(HANDOFF)/manifest.tsv

# Routed databases, layout, netlists and extracted wires
# The top's GDS is taken as the final stage merged it, with the tiles' and
# the cells' layout, which is what sign-off reads. The SRAM macros stay
# empty cells, because the kit has no layout for them.
$(addprefix $(HANDOFF_TOP)/mxu_top,.odb .def .gds .v .spef): $(TOP_FINAL)/mxu_top.def
	mkdir -p $(@D)
	cp $(TOP_FINAL)/$(@F) $@

$(addprefix $(HANDOFF_TILE)/mxu_tile,.odb .def .gds .v .spef): $(TILE_FINAL)/mxu_tile.def
	mkdir -p $(@D)
	cp $(TILE_FINAL)/$(@F) $@

# Tile views, as the tile's own rules write them for the top
$(HANDOFF_TILE)/mxu_tile.lef: $(TILE_VIEWS)/mxu_tile.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/mxu_tile_%.lib: $(TILE_VIEWS)/mxu_tile_%.lib
	mkdir -p $(@D)
	cp $< $@

# Top views
# $(call handoff_top,FOLDER,CHECKS,FINAL) writes the LEF, the timing views
# and the constraints of each mode of the routed top in FINAL
define handoff_top
$(1)/mxu_top.lef: $(3)/mxu_top.def flow/handoff/abstract.tcl
	mkdir -p $$(@D) $(2)
	HANDOFF_DB=$(3)/mxu_top.odb HANDOFF_LEF=$$@ \
	  $$(PNR_EXE) -exit -threads $$(HANDOFF_THREADS) flow/handoff/abstract.tcl > $(2)/abstract.log 2>&1 \
	  || { tail -20 $(2)/abstract.log; exit 1; }

# One corner a session, from the flow's constraints without their driving
# cells, as for the tile. The session also writes those constraints out,
# for the comparison with the routed timing.
$(2)/mxu_top_view.sdc: $$(TOP_SDC)
	mkdir -p $$(@D)
	grep -v set_driving_cell $$< > $$@

$(1)/mxu_top_%.lib $(2)/mxu_top_view_%.sdc: $(3)/mxu_top.def \
  $(2)/mxu_top_view.sdc $$(TOP_TILE_VIEWS)/mxu_tile_%.lib flow/handoff/timing.tcl
	mkdir -p $(1)
	HANDOFF_CORNER=$$* HANDOFF_DB=$(3)/mxu_top.odb HANDOFF_SPEF=$(3)/mxu_top.spef \
	HANDOFF_MACRO_LIBS="$$(TOP_SRAM_LIB) $$(TOP_TILE_VIEWS)/mxu_tile_$$*.lib" \
	HANDOFF_SDC=$(2)/mxu_top_view.sdc HANDOFF_SDC_OUT=$(2)/mxu_top_view_$$*.sdc \
	HANDOFF_LIB=$(1)/mxu_top_$$*.lib HANDOFF_LIB_NAME=mxu_top_$$* PLATFORM_DIR=$$(PLATFORM_DIR) \
	  $$(PNR_EXE) -exit -threads $$(HANDOFF_THREADS) flow/handoff/timing.tcl > $(2)/mxu_top_$$*.log 2>&1 \
	  || { tail -20 $(2)/mxu_top_$$*.log; exit 1; }

# Constraints of each mode and grade, written by the timer at SS from the
# routed level, so that the port budgets count from the reference pins of
# the built clock tree
$(1)/mxu_top_%.sdc: $(3)/mxu_top.def $$(TOP_SDC) $$(TOP_TILE_VIEWS)/mxu_tile_slow.lib \
  flow/handoff/timing.tcl
	mkdir -p $$(@D) $(2)
	SIGNOFF_MODE=$$(call handoff_mode,$$*) CLK_PERIOD_PS=$$(call handoff_period,$$*) \
	HANDOFF_CORNER=slow HANDOFF_DB=$(3)/mxu_top.odb \
	HANDOFF_SPEF=$(3)/mxu_top.spef HANDOFF_MACRO_LIBS="$$(TOP_SRAM_LIB) $$(TOP_TILE_VIEWS)/mxu_tile_slow.lib" \
	HANDOFF_SDC=$$(TOP_SDC) HANDOFF_SDC_OUT=$$@ PLATFORM_DIR=$$(PLATFORM_DIR) \
	  $$(PNR_EXE) -exit -threads $$(HANDOFF_THREADS) flow/handoff/timing.tcl > $(2)/mxu_top_$$*_sdc.log 2>&1 \
	  || { tail -20 $(2)/mxu_top_$$*_sdc.log; exit 1; }

# Scan chain table for the tester
$(1)/mxu_top_scan_chains.csv: scripts/chain_table.py $(3)/mxu_top.def $$(TILE_FINAL)/mxu_tile.def
	mkdir -p $$(@D)
	$$(PYTHON) scripts/chain_table.py --top-def $(3)/mxu_top.def \
	  --top-record $(3)/mxu_top_scan_chains.json \
	  --tile-record $$(TILE_FINAL)/mxu_tile_scan_chains.json --csv $$@
endef

$(eval $(call handoff_top,$(HANDOFF_TOP),$(HANDOFF_CHECKS),$(TOP_FINAL)))

$(HANDOFF_TILE)/mxu_tile_%.sdc: $(TILE_FINAL)/mxu_tile.def $(TILE_SDC) flow/handoff/timing.tcl
	mkdir -p $(@D) $(HANDOFF_CHECKS)
	SIGNOFF_MODE=$(call handoff_mode,$*) CLK_PERIOD_PS=$(call handoff_period,$*) \
	HANDOFF_CORNER=slow HANDOFF_DB=$(TILE_FINAL)/mxu_tile.odb \
	HANDOFF_SPEF=$(TILE_FINAL)/mxu_tile.spef HANDOFF_MACRO_LIBS= \
	HANDOFF_SDC=$(TILE_SDC) HANDOFF_SDC_OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_EXE) -exit -threads $(HANDOFF_THREADS) flow/handoff/timing.tcl > $(HANDOFF_CHECKS)/mxu_tile_$*_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECKS)/mxu_tile_$*_sdc.log; exit 1; }

# Read-back and comparison
# Each view is read by the tool that consumes it, and the top's timing
# models are timed against its routed netlist at their own corners
HANDOFF_CHECK_SCRIPTS := scripts/check_views.py \
  $(addprefix flow/handoff/,read_lef.tcl read_liberty.tcl read_netlist.tcl port_timing.tcl)

check-handoff: $(HANDOFF_CHECKS)/passed

$(HANDOFF_CHECKS)/passed: $(HANDOFF_FILES) $(HANDOFF_CORNERS:%=$(HANDOFF_CHECKS)/mxu_top_view_%.sdc) \
  $(HANDOFF_CHECK_SCRIPTS)
	rm -f $@
	$(PYTHON) scripts/check_views.py --handoff $(HANDOFF) --work $(HANDOFF_CHECKS) --views $(HANDOFF_CHECKS) \
	  --platform $(PLATFORM_DIR) --sram-lib $(TOP_SRAM_LIB) --sram-lef $(TOP_SRAM_LEF) \
	  --chain-record $(TOP_FINAL)/mxu_top_scan_chains.json --driver $(HANDOFF_DRIVER) \
	  --optimism $(HANDOFF_OPTIMISM) --pessimism $(HANDOFF_PESSIMISM) \
	  --sta $(STA) --openroad $(OPENROAD) --threads $(HANDOFF_THREADS)
	touch $@

# Manifest of the checked views
# $(call manifest,FOLDER,FILES) lists each file with its size and SHA-256
define manifest
	cd $(1) && { \
	  printf 'file\tbytes\tsha256\n'; \
	  for file in $(2:$(1)/%=%); do \
	    test -f $$file || exit 1; \
	    printf '%s\t%s\t%s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	  done; } > manifest.tsv.new
	mv $@.new $@
endef

$(HANDOFF)/manifest.tsv: $(HANDOFF_CHECKS)/passed
	$(call manifest,$(HANDOFF),$(HANDOFF_FILES))
