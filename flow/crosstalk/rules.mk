# Crosstalk estimate from the wires of whole sign-off runs, at the tile, the top and flat

.PHONY: crosstalk crosstalk-tile crosstalk-top crosstalk-flat

# Each level is timed in one session per mode, corner and coupling factor:
# setup at SS with the coupling grounded at 1 and 2 times its extracted value,
# hold at FF at 1 and 0 times. Factor 1 must give sign-off's own slack. The
# factor applies to clock nets as well, so the others are estimates and not
# bounds. At the tops the tiles are timed by their Liberty views, which keep
# factor 1 inside, so only the flat unit scales the tiles' own wires.
# Sessions run side by side under make -j, one thread each unless
# CROSSTALK_THREADS says otherwise.
STA ?= sta
OPENROAD ?= openroad
CROSSTALK_BUILD ?= build/crosstalk
CROSSTALK_THREADS ?= 1
CROSSTALK_TILE_SIGNOFF ?= build/signoff/mxu_tile
CROSSTALK_TOP_SIGNOFF ?= build/signoff/mxu_top
CROSSTALK_TILE_SDC ?= flow/constraints/mxu_tile.sdc
CROSSTALK_TOP_SDC ?= flow/constraints/mxu_top.sdc
CROSSTALK_SRAM_LIB ?= $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
CROSSTALK_TILE_VIEWS ?= build/mxu_tile/views
CROSSTALK_TILE_MODES := func shift

# Negative estimates that stand, each with the least slack allowed and why
CROSSTALK_LISTED ?= flow/crosstalk/listed.csv
CROSSTALK_TOP_MODES := func mbist shift

crosstalk_runs = $(foreach mode,$(2),$(addprefix $(1)/$(mode)_,SS_1.status SS_2.status FF_1.status FF_0.status))

# Mode, corner and factor from the target's stem, such as func_SS_2
crosstalk_word = $(word $(1),$(subst _, ,$*))
crosstalk_view_libs = $(CROSSTALK_SRAM_LIB) \
  $(CROSSTALK_TILE_VIEWS)/mxu_tile_$(if $(filter SS,$(call crosstalk_word,2)),slow,fast).lib

# $(call crosstalk_section,LEVEL,SIGNOFF,SDC,MACRO_LIBS[,TILE_SIGNOFF])
# A level alone is read from sign-off's database in OpenROAD, and the flat
# unit, with TILE_SIGNOFF, from both netlists in OpenSTA. Each session leaves
# its exit status beside its section, so that the table holds every figure
# even where one session fails. Sign-off keeps its copies of the register
# libraries under the kit's own path in its liberty folder.
define crosstalk_section
	mkdir -p $(@D)
	rm -f $(@D)/$*.txt
	SIGNOFF_MODE=$(call crosstalk_word,1) CROSSTALK_CORNER=$(call crosstalk_word,2) \
	CROSSTALK_FACTOR=$(call crosstalk_word,3) CROSSTALK_LEVEL=$(1) \
	CROSSTALK_SPEF=$(2)/parasitics/$(call crosstalk_word,2).spef \
	$(if $(5),CROSSTALK_TOP=mxu_top CROSSTALK_NETLIST=$(2)/layout/final.v CROSSTALK_TILE_NETLIST=$(5)/layout/final.v \
	  CROSSTALK_TILE_SPEF=$(5)/parasitics/$(call crosstalk_word,2).spef,CROSSTALK_DB=$(2)/layout/final.odb) \
	CROSSTALK_SDC=$(3) CROSSTALK_MACRO_LIBS="$(4)" CROSSTALK_LIBERTY_DIR=$(2)/liberty$(PLATFORM_DIR)/lib/NLDM \
	CROSSTALK_BASE=$(@D)/$(call crosstalk_word,1)_$(call crosstalk_word,2)_1.tsv \
	CROSSTALK_SECTION=$(@D)/$*.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(if $(5),$(STA),$(OPENROAD)) -exit -no_init -no_splash -threads $(CROSSTALK_THREADS) \
	  scripts/crosstalk.tcl > $(@D)/$*.log 2>&1; echo $$? > $@
endef

# A session at factor 2 or 0 lists the endpoints that moved most against
# factor 1, so it waits for that session
crosstalk_order = $(foreach mode,$(2),$(eval $(1)/$(mode)_SS_2.status: $(1)/$(mode)_SS_1.status) \
  $(eval $(1)/$(mode)_FF_0.status: $(1)/$(mode)_FF_1.status))

# Levels
CROSSTALK_TILE_RUNS := $(call crosstalk_runs,$(CROSSTALK_BUILD)/tile,$(CROSSTALK_TILE_MODES))
CROSSTALK_TOP_RUNS := $(call crosstalk_runs,$(CROSSTALK_BUILD)/top,$(CROSSTALK_TOP_MODES))
CROSSTALK_FLAT_RUNS := $(call crosstalk_runs,$(CROSSTALK_BUILD)/flat,$(CROSSTALK_TOP_MODES))

$(call crosstalk_order,$(CROSSTALK_BUILD)/tile,$(CROSSTALK_TILE_MODES))
$(call crosstalk_order,$(CROSSTALK_BUILD)/top,$(CROSSTALK_TOP_MODES))
$(call crosstalk_order,$(CROSSTALK_BUILD)/flat,$(CROSSTALK_TOP_MODES))

$(CROSSTALK_BUILD)/tile/%.status: FORCE
	$(call crosstalk_section,tile,$(CROSSTALK_TILE_SIGNOFF),$(CROSSTALK_TILE_SDC),)

$(CROSSTALK_BUILD)/top/%.status: FORCE
	$(call crosstalk_section,top,$(CROSSTALK_TOP_SIGNOFF),$(CROSSTALK_TOP_SDC),$(crosstalk_view_libs))

# The top with each of its eight tiles by the tile's netlist and wires
$(CROSSTALK_BUILD)/flat/%.status: FORCE
	$(call crosstalk_section,flat,$(CROSSTALK_TOP_SIGNOFF),$(CROSSTALK_TOP_SDC),$(CROSSTALK_SRAM_LIB),$(CROSSTALK_TILE_SIGNOFF))

# Tables
crosstalk_level_tile = tile $(CROSSTALK_BUILD)/tile "$(CROSSTALK_TILE_MODES)" $(CROSSTALK_TILE_SIGNOFF)
crosstalk_level_top = top $(CROSSTALK_BUILD)/top "$(CROSSTALK_TOP_MODES)" $(CROSSTALK_TOP_SIGNOFF)
crosstalk_level_flat = flat $(CROSSTALK_BUILD)/flat "$(CROSSTALK_TOP_MODES)" -

crosstalk-tile: $(CROSSTALK_TILE_RUNS)
	$(PYTHON) scripts/crosstalk_table.py --listed $(CROSSTALK_LISTED) --out $(CROSSTALK_BUILD)/tile --level $(crosstalk_level_tile)

crosstalk-top: $(CROSSTALK_TOP_RUNS)
	$(PYTHON) scripts/crosstalk_table.py --listed $(CROSSTALK_LISTED) --out $(CROSSTALK_BUILD)/top --level $(crosstalk_level_top)

crosstalk-flat: $(CROSSTALK_FLAT_RUNS)
	$(PYTHON) scripts/crosstalk_table.py --listed $(CROSSTALK_LISTED) --out $(CROSSTALK_BUILD)/flat --level $(crosstalk_level_flat)

crosstalk: $(CROSSTALK_TILE_RUNS) $(CROSSTALK_TOP_RUNS) $(CROSSTALK_FLAT_RUNS)
	$(PYTHON) scripts/crosstalk_table.py --listed $(CROSSTALK_LISTED) --out $(CROSSTALK_BUILD) --level $(crosstalk_level_tile) \
	  --level $(crosstalk_level_top) --level $(crosstalk_level_flat)
