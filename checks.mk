# Model self-test, sign-off runs and the CI sequence

SIGNOFF ?= signoff
CI_THREADS ?= 8

.PHONY: doc-tables reset-cone-top test-model bench-four-state check-placed-tile ci-tile vt-share own-checks signoff-function-top signoff-function-tile signoff-early-tile signoff-early-top \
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
BENCH_SOURCES = $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); \
  print(' '.join(d['files'] + d['bench']['files']))") macros/fakeregfile_64x64.sv $(wildcard tb/cells/*.sv)
BENCH_RUNS = $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); \
  print(' '.join(a.replace(' ', ',') for a in d['bench']['plusargs']))")

bench-four-state:
	mkdir -p build/bench
	@for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=build/bench/$$(echo $$run | tr -c 'a-z0-9_\n' '_').log; \
	  $(call simulate,$(BENCH_SOURCES) -Itb,mxu_tb,$$args +period_ns=1.25) > $$log 2>&1; \
	  if tail -1 $$log | grep -q "BENCH PASS"; then echo "$$run: pass"; \
	  else echo "$$run: FAIL ($$log)"; exit 1; fi; \
	done

# Sign-off runs, each with its own output folder
signoff-function-top:
	$(SIGNOFF) run signoff/mxu_top.toml -j $(CI_THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/mxu_top.function

signoff-function-tile:
	$(SIGNOFF) run signoff/mxu_tile.toml -j $(CI_THREADS) --only lock,design \
	  --out build/signoff/mxu_tile.function

signoff-early-tile: place-tile
	$(SIGNOFF) run signoff/mxu_tile.toml -j $(CI_THREADS) --early $(TILE_RESULTS)/3_place.def \
	  --out build/signoff/mxu_tile.early

signoff-early-top: views-tile synth-top
	$(SIGNOFF) run signoff/mxu_top.toml -j $(CI_THREADS) --early build/mxu_top/synth/mxu_top.v \
	  --out build/signoff/mxu_top.early

# A whole run writes its figures into runs/signoff.csv; SIGNOFF_RECORD= leaves
# the record alone
SIGNOFF_RECORD ?= --record

signoff-tile: final-tile views-tile equivalence-tile check-scan-tile scan-shift-tile
	$(SIGNOFF) run signoff/mxu_tile.toml -j $(CI_THREADS) $(SIGNOFF_RECORD)

signoff-top: final-top check-scan-top scan-shift-top clock-report-top
	$(SIGNOFF) run signoff/mxu_top.toml -j $(CI_THREADS) $(SIGNOFF_RECORD)

# SLVT share of each routed level
vt-share: final-tile final-top
	$(PYTHON) scripts/vt_share.py --def $(TILE_FINAL)/mxu_tile.def
	$(PYTHON) scripts/vt_share.py --def $(TOP_FINAL)/mxu_top.def

# Reset ports against register data pins in every mode, on the synthesized
# and the routed netlist of the top as they stand
RESET_CONE_BUILD := build/reset_cone

reset-cone-top:
	mkdir -p $(RESET_CONE_BUILD)
	@failed=0; \
	for stage in synth final; do \
	  RESET_CONE_NETLIST=$(TOP_BUILD)/$$stage/mxu_top.v RESET_CONE_SDC=$(TOP_SDC) \
	  RESET_CONE_TILE_LIB=$(TOP_TILE_VIEWS)/mxu_tile_slow.lib PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(STA) -exit -no_init -no_splash scripts/reset_cone.tcl > $(RESET_CONE_BUILD)/$$stage.log 2>&1 \
	    || failed=1; \
	  grep -h '^PASS\|^FAIL' $(RESET_CONE_BUILD)/$$stage.log \
	    || { echo "FAIL $$stage: no verdict, see $(RESET_CONE_BUILD)/$$stage.log"; failed=1; }; \
	done; \
	exit $$failed

# Generated tables and drop maps of the documents, from the routed layouts
# and the whole sign-off runs of both levels. The drop table fails when the
# two levels' drops at 1.25 times the workload's power exceed 3% on a rail.
doc-tables:
	mkdir -p doc/generated
	$(PYTHON) scripts/chain_table.py --top-def $(TOP_FINAL)/mxu_top.def \
	  --top-record $(TOP_FINAL)/mxu_top_scan_chains.json --tile-record $(TILE_FINAL)/mxu_tile_scan_chains.json \
	  --rst doc/generated/chains.rst
	$(PYTHON) scripts/ir_table.py --tile build/signoff/mxu_tile --top build/signoff/mxu_top \
	  --rst doc/generated/ir.rst --tile-map doc/images/ir_tile.png --top-map doc/images/ir_top.png \
	  --supply doc/generated/supply.rst --bumps signoff/mxu_top.bumps.toml

# The project's own checks of what sign-off does not judge
own-checks: unit-bist doc-tables reset-cone-top bench-four-state check-floorplan-tile check-floorplan-top check-scan-tile check-scan-top \
  scan-shift-tile scan-shift-top clock-report-top vt-share flat-timing

signoff: signoff-tile
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory own-checks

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
ci: test-model bench-four-state signoff-function-top signoff-function-tile ci-tile \
  signoff-early-tile signoff-early-top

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
FLAT_SECTIONS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_BUILD)/$(mode)_$(corner)))
FLAT_SDC ?= flow/constraints/mxu_top.sdc
FLAT_TOP_SPEF ?= build/mxu_top/final/mxu_top.spef
FLAT_TILE_SPEF ?= build/mxu_tile/final/mxu_tile.spef

flat-timing: $(addsuffix .status,$(FLAT_SECTIONS))
	@failed=0; rm -f $(FLAT_BUILD)/report.txt; \
	for section in $(FLAT_SECTIONS); do \
	  if [ ! -s $$section.txt ]; then \
	    echo "== $$(basename $$section): no report section" >> $(FLAT_BUILD)/report.txt; failed=1; \
	  else \
	    cat $$section.txt >> $(FLAT_BUILD)/report.txt; \
	  fi; \
	  echo >> $(FLAT_BUILD)/report.txt; \
	  if [ "$$(cat $$section.status)" != 0 ]; then \
	    grep -h '^FAIL' $$section.log || echo "FAIL $$(basename $$section): exit $$(cat $$section.status), see $$section.log"; \
	    failed=1; \
	  else \
	    grep -h '^PASS' $$section.log; \
	  fi; \
	done; \
	exit $$failed

$(FLAT_BUILD)/%.status: FORCE
	mkdir -p $(@D)
	rm -f $(FLAT_BUILD)/$*.txt
	SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	FLAT_TOP_NETLIST=build/mxu_top/final/mxu_top.v FLAT_TILE_NETLIST=build/mxu_tile/final/mxu_tile.v \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_SDC=$(FLAT_SDC) \
	FLAT_SECTION=$(FLAT_BUILD)/$*.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(STA) -exit -no_init -no_splash -threads $(FLAT_THREADS) scripts/flat_timing.tcl \
	  > $(FLAT_BUILD)/$*.log 2>&1; echo $$? > $@
