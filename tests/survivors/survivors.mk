# Checks of the mutants that survived the release 1.0 mutant runs, run from
# the project's root: make -f tests/survivors/survivors.mk survivors

include tools/tools.mk

PYTHON ?= python3
SBY ?= sby
SURVIVORS := tests/survivors
SURVIVORS_BUILD := build/survivors
CUT_MODULES := mxu_queue mxu_link mxu_drain mxu_register_port mxu_registers mxu_tap mxu_bist mxu_reset_sync \
  mxu_cell mxu_clock_gate
KIT_CELLS := $(wildcard tb/cells/*.sv)

PROOFS := pair_tile_16 pair_tile_22 pair_top_3 align_stage round_stage tile_control write_gate bist_top_94 tap_top_99

.PHONY: survivors survivors-seen-failing survivor-bench $(PROOFS)

survivors: $(PROOFS)

# Mutated copies of the modules around each survivor
$(SURVIVORS_BUILD)/%/mutant.sv: $(SURVIVORS)/mutate.py FORCE
	$(PYTHON) $(SURVIVORS)/mutate.py $* $@

# RTL without its concurrent assertions, and the modules that the control
# check cuts, as black boxes
$(SURVIVORS_BUILD)/rtl_plain/stamp: $(SURVIVORS)/strip_assertions.py FORCE
	$(PYTHON) $(SURVIVORS)/strip_assertions.py $(dir $@) rtl/*.sv
	touch $@

$(SURVIVORS_BUILD)/cut_boxes.v: $(SURVIVORS_BUILD)/rtl_plain/stamp $(SURVIVORS)/macro_box.v
	yosys -q -p "read_slang $(addprefix --top ,$(CUT_MODULES)) $(KIT_CELLS) \
	  $(wildcard $(SURVIVORS_BUILD)/rtl_plain/mxu_*.sv) $(SURVIVORS)/macro_box.v; \
	  blackbox $(CUT_MODULES); write_verilog -blackboxes -noattr $@"

# Each proof must end in PASS
define prove
	$(SBY) -f $(SURVIVORS)/$(1).sby -d $(SURVIVORS_BUILD)/$(1) > $(SURVIVORS_BUILD)/$(1).log 2>&1 \
	  || { grep -h "summary\|DONE" $(SURVIVORS_BUILD)/$(1).log; exit 1; }
	grep -h "DONE" $(SURVIVORS_BUILD)/$(1).log
endef

pair_tile_16: $(SURVIVORS_BUILD)/tile_16/mutant.sv
	$(call prove,$@)

pair_tile_22: $(SURVIVORS_BUILD)/tile_22/mutant.sv
	$(call prove,$@)

pair_top_3: $(SURVIVORS_BUILD)/top_3/mutant.sv
	$(call prove,$@)

align_stage round_stage write_gate:
	mkdir -p $(SURVIVORS_BUILD)
	$(call prove,$@)

tile_control: $(SURVIVORS_BUILD)/cut_boxes.v
	$(call prove,$@)

bist_top_94: $(SURVIVORS_BUILD)/top_94/mutant.sv
	$(call prove,$@)

tap_top_99: $(SURVIVORS_BUILD)/top_99/mutant.sv
	$(call prove,$@)

# Each check against an input that it must reject: the observable tile mutant
# 4, and copies of the checks or the RTL with one rule taken out
BAD := $(SURVIVORS_BUILD)/bad

define refute
	! $(SBY) -f $(1) -d $(2) > $(2).log 2>&1
	grep -h "failed assertion\|DONE" $(2).log | sort -u
endef

survivors-seen-failing: $(SURVIVORS_BUILD)/tile_4/mutant.sv $(SURVIVORS_BUILD)/tile_22/mutant.sv \
  $(SURVIVORS_BUILD)/top_94/mutant.sv $(SURVIVORS_BUILD)/top_99/mutant.sv $(SURVIVORS_BUILD)/cut_boxes.v
	rm -rf $(BAD)
	mkdir -p $(BAD)/rtl
	sed -e 's/CHECK_PAIR_VALUE/CHECK_PAIR_EQUAL/' $(SURVIVORS)/pair_tile_22.sby > $(BAD)/pair_equal_tile_22.sby
	$(call refute,$(BAD)/pair_equal_tile_22.sby,$(BAD)/pair_equal_tile_22)
	sed -e 's#/tile_22/#/tile_4/#' $(SURVIVORS)/pair_tile_22.sby > $(BAD)/pair_tile_4.sby
	$(call refute,$(BAD)/pair_tile_4.sby,$(BAD)/pair_tile_4)
	sed -e "/assume (accumulator_bits\[22:0\] == '0);/d" \
	  -e "/      if (sum\[0\] != '0)/,+1d" $(SURVIVORS)/align_round.sv > $(BAD)/align_round.sv
	sed -e 's#^tests/survivors/align_round.sv#align_round.sv $(BAD)/align_round.sv#' $(SURVIVORS)/align_stage.sby > $(BAD)/align_stage.sby
	$(call refute,$(BAD)/align_stage.sby,$(BAD)/align_stage)
	sed -e 's#^tests/survivors/align_round.sv#align_round.sv $(BAD)/align_round.sv#' $(SURVIVORS)/round_stage.sby > $(BAD)/round_stage.sby
	$(call refute,$(BAD)/round_stage.sby,$(BAD)/round_stage)
	sed -e 's/ || older_q\[head_accumulator\] || column_read_q;/ || column_read_q;/' \
	  -e 's/ || (older_q\[head_accumulator\] && integer_q\[head_accumulator\] != head_integer);/;/' \
	  $(SURVIVORS_BUILD)/rtl_plain/mxu_issue.sv > $(BAD)/rtl/mxu_issue.sv
	sed -e 's#^mxu_issue.sv .*#mxu_issue.sv $(BAD)/rtl/mxu_issue.sv#' $(SURVIVORS)/tile_control.sby > $(BAD)/tile_control.sby
	$(call refute,$(BAD)/tile_control.sby,$(BAD)/tile_control)
	sed -e '/always_comb assume (!scan_en);/d' $(SURVIVORS)/write_gate.sv > $(BAD)/write_gate.sv
	sed -e 's#^tests/survivors/write_gate.sv#write_gate.sv $(BAD)/write_gate.sv#' $(SURVIVORS)/write_gate.sby > $(BAD)/write_gate.sby
	$(call refute,$(BAD)/write_gate.sby,$(BAD)/write_gate)
	sed -e "s/data_q <= element_q == 3'd1 || element_q == 3'd3;/data_q <= 1'b1;/" \
	  $(SURVIVORS_BUILD)/top_94/mutant.sv > $(BAD)/bist_mutant.sv
	sed -e 's#^mutant.sv .*#mutant.sv $(BAD)/bist_mutant.sv#' $(SURVIVORS)/bist_top_94.sby > $(BAD)/bist_top_94.sby
	$(call refute,$(BAD)/bist_top_94.sby,$(BAD)/bist_top_94)
	sed -e 's/^read_slang --top survivor_tap_abort/read_slang -G QUIET=1 --top survivor_tap_abort/' \
	  -e 's/^depth 60$$/depth 30/' $(SURVIVORS)/tap_top_99.sby > $(BAD)/tap_top_99.sby
	$(call refute,$(BAD)/tap_top_99.sby,$(BAD)/tap_top_99)

# One bench run of the tree in TREE, in the simulator
TREE ?= .
RUN ?= +test=hazards+arith
survivor-bench:
	cd $(TREE) && $(call simulate,$(shell cd $(TREE) && $(PYTHON) -c "import json; d = json.load(open('design.json')); \
	  print(' '.join(d['files'] + d['bench']['files']))") macros/fakeregfile_64x64.sv $(wildcard $(TREE)/tb/cells/*.sv) -Itb,mxu_tb,$(RUN) +period_ns=1.25)

FORCE:
