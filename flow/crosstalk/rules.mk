# Crosstalk estimate from the wires of whole sign-off runs, at the tile, the top
# and flat, at both grades

.PHONY: crosstalk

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
CROSSTALK_SIGNOFF ?= build/signoff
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

# $(call crosstalk_section,LEVEL,SIGNOFF,SDC,MACRO_LIBS,TILE_SIGNOFF,PERIOD_PS)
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
	CROSSTALK_SECTION=$(@D)/$*.txt PLATFORM_DIR=$(PLATFORM_DIR) CLK_PERIOD_PS=$(6) \
	  $(if $(5),$(STA),$(OPENROAD)) -exit -no_init -no_splash -threads $(CROSSTALK_THREADS) \
	  scripts/crosstalk.tcl > $(@D)/$*.log 2>&1; echo $$? > $@
endef

# A session at factor 2 or 0 lists the endpoints that moved most against
# factor 1, so it waits for that session
crosstalk_order = $(foreach mode,$(2),$(eval $(1)/$(mode)_SS_2.status: $(1)/$(mode)_SS_1.status) \
  $(eval $(1)/$(mode)_FF_0.status: $(1)/$(mode)_FF_1.status))

# Levels and grades
# Each grade reads its own sign-off runs of the one database: 800 MHz those of
# mxu_tile and mxu_top, 900 MHz those of mxu_tile_900 and mxu_top_900. A
# level's folder and its name in the tables end in the grade.
CROSSTALK_GRADES := 800 900
crosstalk_config = $(if $(filter 900,$(2)),$(1)_900,$(1))
crosstalk_period = $(if $(filter 900,$(1)),1111,1250)
crosstalk_tile_runs = $(call crosstalk_runs,$(CROSSTALK_BUILD)/tile_$(1),$(CROSSTALK_TILE_MODES))
crosstalk_top_runs = $(call crosstalk_runs,$(CROSSTALK_BUILD)/top_$(1),$(CROSSTALK_TOP_MODES))
crosstalk_flat_runs = $(call crosstalk_runs,$(CROSSTALK_BUILD)/flat_$(1),$(CROSSTALK_TOP_MODES))
CROSSTALK_RUNS := $(foreach grade,$(CROSSTALK_GRADES),$(call crosstalk_tile_runs,$(grade)) \
  $(call crosstalk_top_runs,$(grade)) $(call crosstalk_flat_runs,$(grade)))

$(foreach grade,$(CROSSTALK_GRADES), \
  $(call crosstalk_order,$(CROSSTALK_BUILD)/tile_$(grade),$(CROSSTALK_TILE_MODES)) \
  $(call crosstalk_order,$(CROSSTALK_BUILD)/top_$(grade),$(CROSSTALK_TOP_MODES)) \
  $(call crosstalk_order,$(CROSSTALK_BUILD)/flat_$(grade),$(CROSSTALK_TOP_MODES)))

# $(call crosstalk_rules,GRADE) writes the three levels' pattern rules
define crosstalk_rules
$(CROSSTALK_BUILD)/tile_$(1)/%.status: FORCE
	$$(call crosstalk_section,tile_$(1),$(CROSSTALK_SIGNOFF)/$(call crosstalk_config,mxu_tile,$(1)),$(CROSSTALK_TILE_SDC),,,$(call crosstalk_period,$(1)))

$(CROSSTALK_BUILD)/top_$(1)/%.status: FORCE
	$$(call crosstalk_section,top_$(1),$(CROSSTALK_SIGNOFF)/$(call crosstalk_config,mxu_top,$(1)),$(CROSSTALK_TOP_SDC),$$(crosstalk_view_libs),,$(call crosstalk_period,$(1)))

# The top with each of its eight tiles by the tile's netlist and wires
$(CROSSTALK_BUILD)/flat_$(1)/%.status: FORCE
	$$(call crosstalk_section,flat_$(1),$(CROSSTALK_SIGNOFF)/$(call crosstalk_config,mxu_top,$(1)),$(CROSSTALK_TOP_SDC),$(CROSSTALK_SRAM_LIB),$(CROSSTALK_SIGNOFF)/$(call crosstalk_config,mxu_tile,$(1)),$(call crosstalk_period,$(1)))
endef
$(foreach grade,$(CROSSTALK_GRADES),$(eval $(call crosstalk_rules,$(grade))))

# Tables
crosstalk_levels = --level tile_$(1) $(CROSSTALK_BUILD)/tile_$(1) "$(CROSSTALK_TILE_MODES)" $(CROSSTALK_SIGNOFF)/$(call crosstalk_config,mxu_tile,$(1)) \
  --level top_$(1) $(CROSSTALK_BUILD)/top_$(1) "$(CROSSTALK_TOP_MODES)" $(CROSSTALK_SIGNOFF)/$(call crosstalk_config,mxu_top,$(1)) \
  --level flat_$(1) $(CROSSTALK_BUILD)/flat_$(1) "$(CROSSTALK_TOP_MODES)" -

.PHONY: crosstalk-800 crosstalk-900

crosstalk-800: $(call crosstalk_tile_runs,800) $(call crosstalk_top_runs,800) $(call crosstalk_flat_runs,800)
	$(PYTHON) scripts/crosstalk_table.py --listed $(CROSSTALK_LISTED) --out $(CROSSTALK_BUILD)/grade_800 $(call crosstalk_levels,800)

crosstalk-900: $(call crosstalk_tile_runs,900) $(call crosstalk_top_runs,900) $(call crosstalk_flat_runs,900)
	$(PYTHON) scripts/crosstalk_table.py --listed $(CROSSTALK_LISTED) --out $(CROSSTALK_BUILD)/grade_900 $(call crosstalk_levels,900)

crosstalk: $(CROSSTALK_RUNS)
	$(PYTHON) scripts/crosstalk_table.py --listed $(CROSSTALK_LISTED) --out $(CROSSTALK_BUILD) \
	  $(call crosstalk_levels,800) $(call crosstalk_levels,900)
