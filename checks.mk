# Model self-test, sign-off runs and the CI sequence

SIGNOFF ?= signoff
CI_THREADS ?= 8

.PHONY: gate-clusters-tile doc-tables reset-cone-top test-model bench-four-state bench-four-state-900 check-placed-tile ci-tile vt-share own-checks signoff-function-top signoff-function-tile signoff-early-tile signoff-early-top \
  signoff-tile signoff-top signoff ci flat-timing

# Reference model self-test, in both simulators
MODEL_BUILD := build/model
MODEL_SOURCES := model/mxu_ref_pkg.sv tests/model_selftest.sv

test-model:
	mkdir -p $(MODEL_BUILD)
	verilator --binary --timing -j $(CI_THREADS) --Mdir $(MODEL_BUILD)/verilator \
	  --top-module model_selftest -o model_selftest $(MODEL_SOURCES) > $(MODEL_BUILD)/verilator.log 2>&1 \
	  || { tail -20 $(MODEL_BUILD)/verilator.log; exit 1; }
	$(MODEL_BUILD)/verilator/model_selftest | tee $(MODEL_BUILD)/selftest_verilator.log
	grep -q "MODEL PASS" $(MODEL_BUILD)/selftest_verilator.log
	$(call simulate,$(MODEL_SOURCES),model_selftest,) | tee $(MODEL_BUILD)/selftest_simulator.log
	grep -q "MODEL PASS" $(MODEL_BUILD)/selftest_simulator.log

# Every bench run in the simulator's four states, from unknown start values.
# The bench fails a run where op_ready, drain_valid, drain_beat or reg_ack
# is unknown once its reset has acted.
# $(call bench_sources,DESIGN_JSON,ROOT) and $(call bench_runs,DESIGN_JSON)
bench_sources = $(shell $(PYTHON) -c "import json; d = json.load(open('$(1)')); \
  print(' '.join(d['files'] + d['bench']['files']))") $(2)/macros/fakeregfile_64x64.sv $(wildcard $(2)/tb/cells/*.sv)
bench_runs = $(shell $(PYTHON) -c "import json; d = json.load(open('$(1)')); \
  print(' '.join(a.replace(' ', ',') for a in d['bench']['plusargs']))")

# $(call bench_four_state,DESIGN_JSON,ROOT,FOLDER)
define bench_four_state
	mkdir -p $(3)
	@test -f $(1) || { echo "FAIL no design description $(1)"; exit 1; }
	@for run in $(call bench_runs,$(1)); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(3)/$$(echo $$run | tr -c 'a-z0-9_\n' '_').log; \
	  $(call simulate,$(call bench_sources,$(1),$(2)) -I$(2)/tb,mxu_tb,$$args +period_ns=1.25) > $$log 2>&1; \
	  if tail -1 $$log | grep -q "BENCH PASS"; then echo "$$run: pass"; \
	  else echo "$$run: FAIL ($$log)"; exit 1; fi; \
	done
endef

bench-four-state:
	$(call bench_four_state,design.json,.,build/bench)

# The register-port clear trials at the 900 MHz grade's clk, in four states
BENCH_900_RUN := +test=reserved+updates_clear

bench-four-state-900:
	mkdir -p build/bench_900
	$(call simulate,$(call bench_sources,design.json,.) -I./tb,mxu_tb,$(BENCH_900_RUN) +period_ns=1.111) \
	  > build/bench_900/reserved_updates_clear.log 2>&1 || true
	@if tail -1 build/bench_900/reserved_updates_clear.log | grep -q "BENCH PASS"; then echo "$(BENCH_900_RUN) at 1.111 ns: pass"; \
	else echo "$(BENCH_900_RUN) at 1.111 ns: FAIL (build/bench_900/reserved_updates_clear.log)"; exit 1; fi

# Sign-off runs, each with its own output folder
signoff-function-top:
	$(SIGNOFF) run signoff/mxu_top.toml -j $(CI_THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/mxu_top.function

signoff-function-tile:
	$(SIGNOFF) run signoff/mxu_tile.toml -j $(CI_THREADS) --only lock,design \
	  --out build/signoff/mxu_tile.function

# The 900 MHz grade's descriptions and its bench at 1.111 ns
.PHONY: signoff-function-900 check-designs
signoff-function-900: check-designs
	$(SIGNOFF) run signoff/mxu_top_900.toml -j $(CI_THREADS) --only lock,design,bench \
	  --out build/signoff/mxu_top_900.function
	$(SIGNOFF) run signoff/mxu_tile_900.toml -j $(CI_THREADS) --only lock,design \
	  --out build/signoff/mxu_tile_900.function

# The tile's and the 900 MHz descriptions follow design.json
check-designs:
	$(PYTHON) scripts/design_grades.py --check

signoff-early-tile: place-tile
	$(SIGNOFF) run signoff/mxu_tile.toml -j $(CI_THREADS) --early $(TILE_RESULTS)/3_place.def \
	  --out build/signoff/mxu_tile.early

signoff-early-top: views-tile synth-top
	$(SIGNOFF) run signoff/mxu_top.toml -j $(CI_THREADS) --early build/mxu_top/synth/mxu_top.v \
	  --out build/signoff/mxu_top.early

# A whole run compares its figures with runs/signoff.csv. A development run
# that is to replace them passes SIGNOFF_RECORD=--record, and then no
# release bars, which sign-off does not judge in a run that writes the
# record: SIGNOFF_RELEASE_800= SIGNOFF_RELEASE_900= as well. Both grades are
# judged at the release bars, where extra benches don't count and nothing
# may be open.
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE_800 ?= --release
SIGNOFF_RELEASE_900 ?= --release

# Each level at both grades, on the one database: the 900 MHz top's tile
# macro names the tile's 900 MHz run. Both grades run even where the first
# fails, and the target then fails.
signoff-tile: final-tile views-tile equivalence-tile check-scan-tile scan-shift-tile
	status=0; \
	$(SIGNOFF) run signoff/mxu_tile.toml -j $(CI_THREADS) $(SIGNOFF_RELEASE_800) $(SIGNOFF_RECORD) || status=1; \
	$(SIGNOFF) run signoff/mxu_tile_900.toml -j $(CI_THREADS) $(SIGNOFF_RELEASE_900) $(SIGNOFF_RECORD) || status=1; \
	exit $$status

signoff-top: final-top check-scan-top scan-shift-top clock-report-top clock-source
	status=0; \
	$(SIGNOFF) run signoff/mxu_top.toml -j $(CI_THREADS) $(SIGNOFF_RELEASE_800) $(SIGNOFF_RECORD) || status=1; \
	$(SIGNOFF) run signoff/mxu_top_900.toml -j $(CI_THREADS) $(SIGNOFF_RELEASE_900) $(SIGNOFF_RECORD) || status=1; \
	exit $$status

# SLVT share of each routed level
vt-share: final-tile final-top
	$(PYTHON) scripts/vt_share.py --def $(TILE_FINAL)/mxu_tile.def
	$(PYTHON) scripts/vt_share.py --def $(TOP_FINAL)/mxu_top.def

# Reset ports against register data pins in every mode, and each reset's
# assertion, followed through the registers it clears at once, against data
# and clock-gate enable pins outside the synchronizers, on the synthesized
# and the routed netlist of the top as they stand
RESET_CONE_BUILD := build/reset_cone

# $(call reset_cone,TOP_BUILD,FOLDER) reads TOP_BUILD/synth and TOP_BUILD/final
define reset_cone
	mkdir -p $(2)
	@failed=0; \
	for stage in synth final; do \
	  RESET_CONE_NETLIST=$(1)/$$stage/mxu_top.v RESET_CONE_SDC=$(TOP_SDC) \
	  RESET_CONE_TILE_LIB=$(TOP_TILE_VIEWS)/mxu_tile_slow.lib PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(STA) -exit -no_init -no_splash scripts/reset_cone.tcl > $(2)/$$stage.log 2>&1 \
	    || failed=1; \
	  grep -h '^PASS\|^FAIL' $(2)/$$stage.log \
	    || { echo "FAIL $$stage: no verdict, see $(2)/$$stage.log"; failed=1; }; \
	done; \
	exit $$failed
endef

reset-cone-top:
	$(call reset_cone,$(TOP_BUILD),$(RESET_CONE_BUILD))

# Generated tables and drop maps of the documents: the chain table of the
# routed top, and the drop tables and maps of the whole sign-off runs of both
# levels at each grade. The drop table fails when the two levels' drops at 1.25 times the
# workload's power exceed 3% on a rail.
doc-tables:
	mkdir -p doc/generated doc/images
	$(PYTHON) scripts/chain_table.py --top-def $(TOP_FINAL)/mxu_top.def \
	  --top-record $(TOP_FINAL)/mxu_top_scan_chains.json --tile-record $(TILE_FINAL)/mxu_tile_scan_chains.json \
	  --rst doc/generated/chains.rst
	$(PYTHON) scripts/ir_table.py --tile build/signoff/mxu_tile --top build/signoff/mxu_top \
	  --rst doc/generated/ir.rst --tile-map doc/images/ir_tile.png --top-map doc/images/ir_top.png \
	  --top-layout $(TOP_FINAL)/mxu_top.def --supply doc/generated/supply.rst --bumps signoff/mxu_top.bumps.toml
	$(PYTHON) scripts/ir_table.py --tile build/signoff/mxu_tile_900 --top build/signoff/mxu_top_900 \
	  --rst doc/generated/ir_900.rst --tile-map doc/images/ir_tile_900.png --top-map doc/images/ir_top_900.png \
	  --top-layout $(TOP_FINAL)/mxu_top.def --supply doc/generated/supply_900.rst --bumps signoff/mxu_top.bumps.toml

# Clock source of the update counter
# Every u_updates flop must take clk through buffers and inverters only, on
# two leaf nets at least, so that no gate shared with other logic holds a
# count back.
.PHONY: clock-source
clock-source: final-top
	$(PYTHON) scripts/clock_source.py --netlist $(TOP_FINAL)/mxu_top.v \
	  --instances 'u_updates.*' --clock clk --leaves 2

# Wrap-around of UPDATES, in a short run that forces the counter close to
# 0xFFFFFFFF. The force names the RTL's counter, so this run stays out of the
# bench that sign-off also runs on netlists.
.PHONY: bench-wrap
bench-wrap:
	mkdir -p build/bench
	$(call simulate,$(call bench_sources,design.json,.) -Itb -DUPDATES_PRESET,mxu_tb,+test=updates_wrap +period_ns=1.25) \
	  > build/bench/wrap.log 2>&1 || { tail -5 build/bench/wrap.log; exit 1; }
	tail -1 build/bench/wrap.log | grep "BENCH PASS"

# Formal checks of the mutants that survived the release 1.0 mutant runs
.PHONY: survivors
survivors:
	$(MAKE) --no-print-directory -f tests/survivors/survivors.mk survivors survivors-seed2-tests

# Each clock gate of the routed tile beside the centroid of its flops
gate-clusters-tile: final-tile
	mkdir -p build/gates
	$(PYTHON) scripts/gate_clusters.py --def $(TILE_FINAL)/mxu_tile.def --csv build/gates/mxu_tile.csv

# The project's own checks of what sign-off does not judge
own-checks: survivors unit-bist doc-tables reset-cone-top bench-four-state bench-four-state-900 bench-wrap check-floorplan-tile check-floorplan-top \
  check-scan-tile check-scan-top scan-shift-tile scan-shift-top clock-report-top clock-source vt-share flat-timing \
  check-abstract-tile gate-clusters-tile grade-power

# The tile and the unit at both grades, then the tile's power on the FP8 and
# BF16 streams, the crosstalk estimate, and the own checks of both levels
# Every part runs even where an earlier one failed, and the target then fails.
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-tile || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory power-workloads || status=1; \
	$(MAKE) --no-print-directory -k -j 4 crosstalk || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory power-breakdown || status=1; \
	exit $$status

# The tile through placement, as CI runs it: equivalence of the synthesized
# and placed netlists, the floorplan and scan targets, and a legal placement
# with every supply pin connected
check-placed-tile: place-tile
	PLACED_DEF=$(TILE_RESULTS)/3_place.def PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LEFS= \
	  $(OPENROAD) -exit -no_init scripts/check_placed.tcl > $(TILE_BUILD)/check_placed.log 2>&1 \
	  || { grep FAIL $(TILE_BUILD)/check_placed.log; exit 1; }
	tail -1 $(TILE_BUILD)/check_placed.log

ci-tile: place-tile check-placed-tile check-floorplan-tile
	$(MAKE) --no-print-directory $(TILE_BUILD)/equivalence/synth/passed $(TILE_BUILD)/equivalence/place/passed
	$(PYTHON) scripts/check_scan.py --def $(TILE_RESULTS)/3_place.def --chains $(TILE_CHAINS) \
	  $(addprefix --lef ,$(TILE_CELL_LEFS))

# Continuous integration
ci: test-model bench-four-state bench-four-state-900 bench-wrap check-designs signoff-function-top signoff-function-tile \
  signoff-function-900 ci-tile signoff-early-tile signoff-early-top

# Flat timing of the unit, with each tile by its routed netlist and extracted
# wires, one session per mode and corner: setup at SS, hold at FF. It reads
# the final layouts as they stand, so run final-tile and final-top first.
# Each session leaves its exit status beside its section, so that the report
# holds every figure even where one session fails.
STA ?= sta
FLAT_BUILD := build/flat_timing
FLAT_MODES := func mbist shift
FLAT_CORNERS := SS FF
FLAT_THREADS ?= 4
FLAT_SDC ?= flow/constraints/mxu_top.sdc
FLAT_TOP_NETLIST ?= build/mxu_top/final/mxu_top.v
FLAT_TOP_SPEF ?= build/mxu_top/final/mxu_top.spef
FLAT_TILE_NETLIST ?= build/mxu_tile/final/mxu_tile.v
FLAT_TILE_SPEF ?= build/mxu_tile/final/mxu_tile.spef

flat_sections = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(1)/$(mode)_$(corner)))

# $(call flat_report,FOLDER) gathers the sections of FOLDER into its report
define flat_report
	@failed=0; rm -f $(1)/report.txt; \
	for section in $(call flat_sections,$(1)); do \
	  if [ ! -s $$section.txt ]; then \
	    echo "== $$(basename $$section): no report section" >> $(1)/report.txt; failed=1; \
	  else \
	    cat $$section.txt >> $(1)/report.txt; \
	  fi; \
	  echo >> $(1)/report.txt; \
	  if [ "$$(cat $$section.status)" != 0 ]; then \
	    grep -h '^FAIL' $$section.log || echo "FAIL $$(basename $$section): exit $$(cat $$section.status), see $$section.log"; \
	    failed=1; \
	  else \
	    grep -h '^PASS' $$section.log; \
	  fi; \
	done; \
	exit $$failed
endef

# $(call flat_section,FOLDER,TOP_NETLIST,TOP_SPEF,PERIOD_PS) times the mode
# and corner that the target's stem names, at the grade's clk period
define flat_section
	mkdir -p $(@D)
	rm -f $(1)/$*.txt
	SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	FLAT_TOP_NETLIST=$(2) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	FLAT_TOP_SPEF=$(3) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_SDC=$(FLAT_SDC) \
	FLAT_SECTION=$(1)/$*.txt PLATFORM_DIR=$(PLATFORM_DIR) CLK_PERIOD_PS=$(4) \
	  $(STA) -exit -no_init -no_splash -threads $(FLAT_THREADS) scripts/flat_timing.tcl \
	  > $(1)/$*.log 2>&1; echo $$? > $@
endef

# Both grades time the one database, each at its own clk period
.PHONY: flat-timing-800 flat-timing-900
flat-timing: flat-timing-800 flat-timing-900

flat-timing-800: $(addsuffix .status,$(call flat_sections,$(FLAT_BUILD)/800))
	$(call flat_report,$(FLAT_BUILD)/800)

flat-timing-900: $(addsuffix .status,$(call flat_sections,$(FLAT_BUILD)/900))
	$(call flat_report,$(FLAT_BUILD)/900)

$(FLAT_BUILD)/800/%.status: FORCE
	$(call flat_section,$(FLAT_BUILD)/800,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),1250)

$(FLAT_BUILD)/900/%.status: FORCE
	$(call flat_section,$(FLAT_BUILD)/900,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),1111)

# Setup slack by pipeline stage at SS, in func, at the grade of CLK_PERIOD_PS:
# each level placed (ideal clocks, estimated wires) and routed (built tree,
# extracted wires)
.PHONY: stage-slack
STAGE_BUILD := build/stage_slack

# $(call stage_slack,LEVEL,DB,SPEF,LIBS,NAME)
define stage_slack
	mkdir -p $(STAGE_BUILD)
	STAGE_LEVEL=$(1) STAGE_DB=$(2) $(if $(3),STAGE_SPEF=$(3) STAGE_PROPAGATED=1) STAGE_LIBS="$(4)" \
	STAGE_SDC=flow/constraints/mxu_$(1).sdc SIGNOFF_MODE=func STAGE_CSV=$(STAGE_BUILD)/$(5).csv \
	PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -threads $(THREADS) scripts/stage_slack.tcl \
	  > $(STAGE_BUILD)/$(5).log 2>&1 || { tail -5 $(STAGE_BUILD)/$(5).log; exit 1; }
	sed -n '/^Stage slack/,$$p' $(STAGE_BUILD)/$(5).log | sort -k3 -n | head -12
endef

stage-slack:
	$(call stage_slack,tile,$(TILE_RESULTS)/3_place.odb,,,tile_place_$(CLK_PERIOD_PS))
	$(call stage_slack,tile,$(TILE_FINAL)/mxu_tile.odb,$(TILE_FINAL)/mxu_tile.spef,,tile_final_$(CLK_PERIOD_PS))
	$(call stage_slack,top,$(TOP_RESULTS)/3_place.odb,,$(TOP_SRAM_LIB) $(TOP_TILE_VIEWS)/mxu_tile_slow.lib,top_place_$(CLK_PERIOD_PS))
	$(call stage_slack,top,$(TOP_FINAL)/mxu_top.odb,$(TOP_FINAL)/mxu_top.spef,$(TOP_SRAM_LIB) $(TOP_TILE_VIEWS)/mxu_tile_slow.lib,top_final_$(CLK_PERIOD_PS))
