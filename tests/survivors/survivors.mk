# Checks of the mutants that survived the release 1.0 mutant runs and the
# second draw of release 1.1, run from the project's root:
# make -f tests/survivors/survivors.mk survivors

include tools/tools.mk

PYTHON ?= python3
SBY ?= sby
SURVIVORS := tests/survivors
SURVIVORS_BUILD := build/survivors
CUT_MODULES := mxu_queue mxu_link mxu_drain mxu_register_port mxu_registers mxu_updates mxu_tap mxu_bist \
  mxu_reset_sync mxu_cell mxu_clock_gate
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
	sed -e 's/pair_float_update <= multiply_float_update;/pair_float_update <= multiply_update;/' \
	  $(SURVIVORS_BUILD)/rtl_plain/mxu_tile.sv > $(BAD)/rtl/mxu_tile.sv
	sed -e 's#^mxu_tile.sv .*#mxu_tile.sv $(BAD)/rtl/mxu_tile.sv#' $(SURVIVORS)/tile_control.sby > $(BAD)/tile_control_class.sby
	$(call refute,$(BAD)/tile_control_class.sby,$(BAD)/tile_control_class)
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

# Second draw (seed 2), on the sources with the update counter
SEED2_RTL ?= rtl
SEED2_BUILD := $(SURVIVORS_BUILD)/seed2
SEED2_PROOFS := pair_seed2_12 queue_reads tile_inputs
SEED2_TOP_CUT := mxu_tile mxu_drain mxu_register_port mxu_registers mxu_updates mxu_tap mxu_reset_sync
SEED2_STAGES := mxu_cell_multiply mxu_cell_pair mxu_cell_align mxu_cell_round

.PHONY: $(SEED2_PROOFS) survivors-seed2-seen-failing survivors-seed2-tests

survivors: $(SEED2_PROOFS)

$(SEED2_BUILD)/rtl_plain/stamp: $(SURVIVORS)/strip_assertions.py FORCE
	test -f $(SEED2_RTL)/mxu_updates.sv || { echo "$(SEED2_RTL) holds no update counter"; exit 1; }
	$(PYTHON) $(SURVIVORS)/strip_assertions.py $(dir $@) $(SEED2_RTL)/*.sv
	touch $@

$(SEED2_BUILD)/top_boxes.v: $(SEED2_BUILD)/rtl_plain/stamp
	yosys -q -p "read_slang $(addprefix --top ,$(SEED2_TOP_CUT)) $(KIT_CELLS) $(wildcard $(SEED2_BUILD)/rtl_plain/mxu_*.sv); \
	  blackbox $(SEED2_TOP_CUT); write_verilog -blackboxes -noattr $@"

$(SEED2_BUILD)/stage_boxes.v: $(SEED2_BUILD)/rtl_plain/stamp
	yosys -q -p "read_slang $(addprefix --top ,$(SEED2_STAGES)) $(SEED2_BUILD)/rtl_plain/mxu_pkg.sv \
	  $(wildcard $(SEED2_BUILD)/rtl_plain/mxu_cell_*.sv); blackbox $(SEED2_STAGES); write_verilog -blackboxes -noattr $@"

$(SEED2_BUILD)/draw_%/mutant.sv: $(SURVIVORS)/seed2_mutants.py FORCE
	$(PYTHON) $(SURVIVORS)/seed2_mutants.py renamed $* $@ --rtl $(SEED2_RTL)

pair_seed2_12: $(SEED2_BUILD)/rtl_plain/stamp $(SEED2_BUILD)/draw_12/mutant.sv
	$(call prove,$@)

queue_reads: $(SEED2_BUILD)/top_boxes.v
	$(call prove,$@)

tile_inputs: $(SEED2_BUILD)/stage_boxes.v
	$(call prove,$@)

# Each seed 2 check against an input that it must reject, in a run that must
# end in a counterexample. The queue and tile checks keep only their end
# property there, so that no helper invariant fails first.
SEED2_BAD := $(SEED2_BUILD)/bad
END_PROPERTY_ONLY = sed -E -e '/$(1)/! s/([a-z_]+): assert \(/\1: cover (/'
BOUNDED = -e 's/^mode prove/mode bmc/' -e 's/^depth .*/depth $(1)/'

define refute_counterexample
	! $(SBY) -f $(1) -d $(2) > $(2).log 2>&1
	grep -q "DONE (FAIL" $(2).log
	grep -h "failed assertion" $(2).log | sort -u
endef

survivors-seed2-seen-failing: $(SEED2_BUILD)/draw_12/mutant.sv $(SEED2_BUILD)/top_boxes.v $(SEED2_BUILD)/stage_boxes.v
	rm -rf $(SEED2_BAD)
	mkdir -p $(SEED2_BAD)
	sed -e "s/n == 12 && 1'b1/n == 8 \&\& 1'b1/" $(SEED2_BUILD)/draw_12/mutant.sv > $(SEED2_BAD)/leaf_8.sv
	sed -e 's#^mutant.sv .*#mutant.sv $(SEED2_BAD)/leaf_8.sv#' $(SURVIVORS)/pair_seed2_12.sby > $(SEED2_BAD)/pair_leaf_8.sby
	$(call refute_counterexample,$(SEED2_BAD)/pair_leaf_8.sby,$(SEED2_BAD)/pair_leaf_8)
	sed -e 's/assign unit_empty = !link_valid && /assign unit_empty = /' \
	  $(SEED2_BUILD)/rtl_plain/mxu_top.sv > $(SEED2_BAD)/mxu_top.sv
	sed -e 's#^mxu_top.sv .*#mxu_top.sv $(SEED2_BAD)/mxu_top.sv#' $(call BOUNDED,30) \
	  $(SURVIVORS)/queue_reads.sby > $(SEED2_BAD)/queue_reads_104.sby
	$(call refute_counterexample,$(SEED2_BAD)/queue_reads_104.sby,$(SEED2_BAD)/queue_reads_104)
	$(call END_PROPERTY_ONLY,unmarked_read) -e 's/assume \(!scan_en && !scan_mode\);/assume (!scan_en);/' \
	  $(SURVIVORS)/queue_reads.sv > $(SEED2_BAD)/queue_reads_scan_mode.sv
	sed -e 's#^tests/survivors/queue_reads.sv#queue_reads.sv $(SEED2_BAD)/queue_reads_scan_mode.sv#' $(call BOUNDED,30) \
	  $(SURVIVORS)/queue_reads.sby > $(SEED2_BAD)/queue_reads_scan_mode.sby
	$(call refute_counterexample,$(SEED2_BAD)/queue_reads_scan_mode.sby,$(SEED2_BAD)/queue_reads_scan_mode)
	$(call END_PROPERTY_ONLY,same_slice) -e '/always_comb assume \(!scan_en\);/d' \
	  $(SURVIVORS)/tile_inputs.sv > $(SEED2_BAD)/tile_inputs_scan.sv
	sed -e 's#^tests/survivors/tile_inputs.sv#tile_inputs.sv $(SEED2_BAD)/tile_inputs_scan.sv#' $(call BOUNDED,20) \
	  $(SURVIVORS)/tile_inputs.sby > $(SEED2_BAD)/tile_inputs_scan.sby
	$(call refute_counterexample,$(SEED2_BAD)/tile_inputs_scan.sby,$(SEED2_BAD)/tile_inputs_scan)

# Directed tests in the simulator: every test passes on the patched RTL, and
# each fails on the mutant that it was written for (test:draw)
SEED2_KILLS := queue_full:11 int_nan:26 bist_length:95 bist_length:101 bist_takeover:104
SEED2_TESTS := queue_full int_nan bist_length bist_takeover
seed2_sources = $(1)/mxu_pkg.sv $$(ls $(1)/*.sv | grep -v /mxu_pkg.sv) $(SEED2_RTL)/../model/mxu_ref_pkg.sv \
  $(SEED2_RTL)/../macros/fakeregfile_64x64.sv $(KIT_CELLS) $(SURVIVORS)/directed_tb.sv

survivors-seed2-tests: $(SEED2_BUILD)/rtl_plain/stamp
	rm -rf $(SEED2_BUILD)/tests
	mkdir -p $(SEED2_BUILD)/tests
	for test in $(SEED2_TESTS); do \
	  $(call simulate,$(call seed2_sources,$(SEED2_RTL)),mxu_directed_tb,+test=$$test +period_ns=1.25) \
	    > $(SEED2_BUILD)/tests/$$test.log 2>&1; \
	  tail -1 $(SEED2_BUILD)/tests/$$test.log | grep -q "^BENCH PASS" || { echo "$$test fails on the RTL"; exit 1; }; \
	  echo "$$test: BENCH PASS"; \
	done
	for kill in $(SEED2_KILLS); do \
	  test=$${kill%:*}; draw=$${kill#*:}; tree=$(SEED2_BUILD)/tests/draw_$$draw; \
	  $(PYTHON) $(SURVIVORS)/seed2_mutants.py tree $$draw $$tree --rtl $(SEED2_RTL) || exit 1; \
	  $(call simulate,$(call seed2_sources,$$tree),mxu_directed_tb,+test=$$test +period_ns=1.25) \
	    > $$tree/$$test.log 2>&1; \
	  ! grep -q "^BENCH PASS" $$tree/$$test.log || { echo "draw $$draw passes $$test"; exit 1; }; \
	  echo "draw $$draw, $$test: $$(grep -h -m1 '^FAIL' $$tree/$$test.log)"; \
	done

FORCE:

# Release 1.2 tile: mutants of the class flops that enable the stage clock
# gates, and of the read control, each in a miter against the tile as written.
# The miter takes each gate as a clock enable, which gate_enable checks, and a
# tile of one cell column, since the four cells are alike and share all control.
# reset_rules checks what the top's reset gives a tile, which draw 96 needs.
GATES_BUILD := $(SURVIVORS_BUILD)/gates
GATE_PROOFS := tile_31 tile_107 tile_92 tile_96 tile_seed2_113 tile_seed3_90 tile_seed3_97

.PHONY: gate_enable reset_rules $(GATE_PROOFS) survivors-gates-seen-failing

survivors: gate_enable reset_rules $(GATE_PROOFS)

$(GATES_BUILD)/mxu_pkg.sv: rtl/mxu_pkg.sv
	mkdir -p $(@D)
	sed -e 's/localparam int COLS = 4;/localparam int COLS = 1;/' $< > $@
	grep -q 'localparam int COLS = 1;' $@

$(GATES_BUILD)/original.sv: $(SURVIVORS)/tile_enables.py FORCE
	$(PYTHON) $(SURVIVORS)/tile_enables.py original $@

$(GATES_BUILD)/%/mutant.sv: $(SURVIVORS)/tile_enables.py FORCE
	$(PYTHON) $(SURVIVORS)/tile_enables.py $* $@

gate_enable reset_rules:
	mkdir -p $(SURVIVORS_BUILD)
	rm -rf $(SURVIVORS_BUILD)/$@
	$(call prove,$@)

$(GATE_PROOFS): %: $(GATES_BUILD)/mxu_pkg.sv $(GATES_BUILD)/original.sv $(GATES_BUILD)/%/mutant.sv
	rm -rf $(GATES_BUILD)/$@/proof
	$(SBY) -f $(SURVIVORS)/tile_gates.sby $@ -d $(GATES_BUILD)/$@/proof > $(GATES_BUILD)/$@/proof.log 2>&1 \
	  || { grep -h "summary\|DONE" $(GATES_BUILD)/$@/proof.log; exit 1; }
	grep -h "DONE" $(GATES_BUILD)/$@/proof.log

# Each check against an input that it must reject, in a run that must end in
# a counterexample. The tile checks run bounded from reset with their output
# properties only: the slice gate without its reset term, the A1 float gate
# opened by the integer class, draw 96 without the reset rules, and draw 92
# with a float update that forwards from an INT8 update. The gate
# check runs with scan_en free, and the reset rules check with scan_mode free
# and with spine B's read flop left out of the reset.
GATES_BAD := $(GATES_BUILD)/bad
GATES_BOUNDED := -e 's/^mode prove/mode bmc/' -e 's/^depth .*/depth 12/' -e 's/read_slang /read_slang -D NO_STAGE_INVARIANTS /'

define refute_gates
	! $(SBY) -f $(1) $(2) -d $(3) > $(3).log 2>&1
	grep -q "DONE (FAIL" $(3).log
	grep -h "failed assertion" $(3).log | sort -u
endef

survivors-gates-seen-failing: $(GATES_BUILD)/mxu_pkg.sv $(GATES_BUILD)/original.sv $(GATES_BUILD)/tile_92/mutant.sv \
  $(GATES_BUILD)/tile_96/mutant.sv $(GATES_BUILD)/slice_no_reset/mutant.sv $(GATES_BUILD)/float_by_integer/mutant.sv
	rm -rf $(GATES_BAD)
	mkdir -p $(GATES_BAD)
	sed $(GATES_BOUNDED) -e 's#/tile_92/#/slice_no_reset/#' $(SURVIVORS)/tile_gates.sby > $(GATES_BAD)/slice_no_reset.sby
	$(call refute_gates,$(GATES_BAD)/slice_no_reset.sby,tile_92,$(GATES_BAD)/slice_no_reset)
	sed $(GATES_BOUNDED) -e 's#/tile_92/#/float_by_integer/#' $(SURVIVORS)/tile_gates.sby > $(GATES_BAD)/float_by_integer.sby
	$(call refute_gates,$(GATES_BAD)/float_by_integer.sby,tile_92,$(GATES_BAD)/float_by_integer)
	sed $(GATES_BOUNDED) -e 's/ -D ASSUME_RESET_RULES//' $(SURVIVORS)/tile_gates.sby > $(GATES_BAD)/no_reset_rules.sby
	$(call refute_gates,$(GATES_BAD)/no_reset_rules.sby,tile_96,$(GATES_BAD)/no_reset_rules)
	sed $(GATES_BOUNDED) -e 's/ -D ASSUME_FORWARD_KIND/ -D MIXED_FORWARD/' $(SURVIVORS)/tile_gates.sby > $(GATES_BAD)/mixed_forward.sby
	$(call refute_gates,$(GATES_BAD)/mixed_forward.sby,tile_92,$(GATES_BAD)/mixed_forward)
	sed -e '/always_comb assume (!scan_en);/d' $(SURVIVORS)/gate_enable.sv > $(GATES_BAD)/gate_enable.sv
	sed -e 's#^tests/survivors/gate_enable.sv#gate_enable.sv $(GATES_BAD)/gate_enable.sv#' \
	  $(SURVIVORS)/gate_enable.sby > $(GATES_BAD)/gate_enable.sby
	$(call refute_gates,$(GATES_BAD)/gate_enable.sby,,$(GATES_BAD)/gate_enable)
	sed -e '/always_comb assume (!scan_mode);/d' $(SURVIVORS)/reset_rules.sv > $(GATES_BAD)/reset_rules.sv
	sed -e 's#^tests/survivors/reset_rules.sv#reset_rules.sv $(GATES_BAD)/reset_rules.sv#' \
	  $(SURVIVORS)/reset_rules.sby > $(GATES_BAD)/reset_rules_scan.sby
	$(call refute_gates,$(GATES_BAD)/reset_rules_scan.sby,,$(GATES_BAD)/reset_rules_scan)
	sed -e "s/read_low_q <= 1'b0;/read_low_q <= read_low_q;/" rtl/mxu_spine_copy.sv > $(GATES_BAD)/mxu_spine_copy.sv
	sed -e 's#^rtl/mxu_spine_copy.sv#mxu_spine_copy.sv $(GATES_BAD)/mxu_spine_copy.sv#' \
	  $(SURVIVORS)/reset_rules.sby > $(GATES_BAD)/reset_rules_spine.sby
	$(call refute_gates,$(GATES_BAD)/reset_rules_spine.sby,,$(GATES_BAD)/reset_rules_spine)

# Release 1.3: the BIST survivors of the top (draws 94 and 99 of release 1.0),
# and the datapath survivors of the tile's seed 2 and seed 3 draws.
# queue_reads_94 marks the word that the BIST's added write leaves, and
# tap_reset_99 runs the TAP and both synchronizers under the clock ratio.
DATAPATH_BUILD := $(SURVIVORS_BUILD)/datapath
BIST_PROOFS := queue_reads_94 tap_reset_99
DATAPATH_PROOFS := pair_seed2_14 pair_seed3_5 pair_top132_2 round_seed2_16 round_seed3_21

.PHONY: $(BIST_PROOFS) $(DATAPATH_PROOFS) survivors-bist-seen-failing survivors-datapath-seen-failing \
  survivors-datapath-tests

survivors: $(BIST_PROOFS) $(DATAPATH_PROOFS) survivors-datapath-tests

queue_reads_94: $(SEED2_BUILD)/top_boxes.v
	$(call prove,$@)

tap_reset_99: $(SURVIVORS_BUILD)/top_99/mutant.sv
	$(call prove,$@)

$(DATAPATH_BUILD)/%/mutant.sv: $(SURVIVORS)/tile_mutants.py FORCE
	$(PYTHON) $(SURVIVORS)/tile_mutants.py renamed $* $@

# Each proof is one task of its file: pair_seed2_14 runs task seed2_14 of pair_datapath.sby
define prove_task
	rm -rf $(DATAPATH_BUILD)/$(1)
	$(SBY) -f $(SURVIVORS)/$(2).sby $(3) -d $(DATAPATH_BUILD)/$(1) > $(DATAPATH_BUILD)/$(1).log 2>&1 \
	  || { grep -h "summary\|DONE" $(DATAPATH_BUILD)/$(1).log; exit 1; }
	grep -h "DONE" $(DATAPATH_BUILD)/$(1).log
endef

pair_seed2_14 pair_seed3_5 pair_top132_2: pair_%: $(DATAPATH_BUILD)/%/mutant.sv
	$(call prove_task,$@,pair_datapath,$*)

round_seed2_16 round_seed3_21: round_%: $(DATAPATH_BUILD)/%/mutant.sv
	$(call prove_task,$@,round_mutant,$*)

# Each BIST check against an input that it must reject, in a run that must
# end in a counterexample: the queue check with scan_mode free, where a
# blocked write leaves the added word to be read, and the TAP check without
# the clock ratio, and with its end property replaced by a witness that a
# TAP request can start the BIST under the ratio
BIST_BAD := $(SURVIVORS_BUILD)/bist_bad

survivors-bist-seen-failing: $(SEED2_BUILD)/top_boxes.v $(SURVIVORS_BUILD)/top_99/mutant.sv
	rm -rf $(BIST_BAD)
	mkdir -p $(BIST_BAD)
	$(call END_PROPERTY_ONLY,unmarked_read) -e 's/assume \(!scan_en && !scan_mode\);/assume (!scan_en);/' \
	  $(SURVIVORS)/queue_reads.sv > $(BIST_BAD)/queue_reads_scan_mode.sv
	sed -e 's#^tests/survivors/queue_reads.sv#queue_reads.sv $(BIST_BAD)/queue_reads_scan_mode.sv#' \
	  -e 's/^smtbmc yices/abc pdr/' -e '/^depth/d' $(SURVIVORS)/queue_reads_94.sby > $(BIST_BAD)/queue_reads_94_scan_mode.sby
	$(call refute_counterexample,$(BIST_BAD)/queue_reads_94_scan_mode.sby,$(BIST_BAD)/queue_reads_94_scan_mode)
	sed -e "s/assume (clk_seen);/assume (1'b1);/" $(SURVIVORS)/clock_ratio.v > $(BIST_BAD)/clock_ratio.v
	sed -e 's/^read_slang /read_slang -D END_PROPERTY_ONLY /' \
	  -e 's#^tests/survivors/clock_ratio.v#clock_ratio.v $(BIST_BAD)/clock_ratio.v#' \
	  $(SURVIVORS)/tap_reset_99.sby > $(BIST_BAD)/tap_reset_fast_tck.sby
	$(call refute_counterexample,$(BIST_BAD)/tap_reset_fast_tck.sby,$(BIST_BAD)/tap_reset_fast_tck)
	sed -e 's/same_outputs: assert (/same_outputs: assert (!(controller[0].bist.start \&\& tap.request_q) \&\& /' \
	  $(SURVIVORS)/tap_reset.sv > $(BIST_BAD)/tap_start.sv
	sed -e 's/^read_slang /read_slang -D END_PROPERTY_ONLY /' \
	  -e 's#^tests/survivors/tap_reset.sv#tap_reset.sv $(BIST_BAD)/tap_start.sv#' \
	  $(SURVIVORS)/tap_reset_99.sby > $(BIST_BAD)/tap_reset_start.sby
	$(call refute_counterexample,$(BIST_BAD)/tap_reset_start.sby,$(BIST_BAD)/tap_reset_start)

# Each datapath check against an observable twin of its mutant, in a bounded
# run that must end in a counterexample: the pair stage mutant of seed 3 draw
# 5 moved to level 2 node 2, release 1.3.2's top 2 moved to level 1 node 3
# (sum bits 25 and 24), the underflow mutant moved to the branch without
# rounding carry, and the count's leaf 24 stuck in place of leaf 25
DATAPATH_BAD := $(DATAPATH_BUILD)/bad

survivors-datapath-seen-failing: $(DATAPATH_BUILD)/seed3_5/mutant.sv $(DATAPATH_BUILD)/seed2_16/mutant.sv \
  $(DATAPATH_BUILD)/seed3_21/mutant.sv $(DATAPATH_BUILD)/top132_2/mutant.sv
	rm -rf $(DATAPATH_BAD)
	mkdir -p $(DATAPATH_BAD)
	sed -e "s/level == 1 && n == 6 && 1'b1/level == 1 \&\& n == 3 \&\& 1'b1/" \
	  $(DATAPATH_BUILD)/top132_2/mutant.sv > $(DATAPATH_BAD)/node_1_3.sv
	grep -q "level == 1 && n == 3 && 1'b1" $(DATAPATH_BAD)/node_1_3.sv
	sed -e 's#^top132_2: mutant.sv .*#top132_2: mutant.sv $(DATAPATH_BAD)/node_1_3.sv#' $(call BOUNDED,8) \
	  $(SURVIVORS)/pair_datapath.sby > $(DATAPATH_BAD)/pair_node_1_3.sby
	$(call refute_gates,$(DATAPATH_BAD)/pair_node_1_3.sby,top132_2,$(DATAPATH_BAD)/pair_node_1_3)
	sed -e "s/level == 2 && n == 3 && 1'b1/level == 2 \&\& n == 2 \&\& 1'b1/" \
	  $(DATAPATH_BUILD)/seed3_5/mutant.sv > $(DATAPATH_BAD)/node_2.sv
	sed -e 's#^seed3_5: mutant.sv .*#seed3_5: mutant.sv $(DATAPATH_BAD)/node_2.sv#' $(call BOUNDED,8) \
	  $(SURVIVORS)/pair_datapath.sby > $(DATAPATH_BAD)/pair_node_2.sby
	$(call refute_gates,$(DATAPATH_BAD)/pair_node_2.sby,seed3_5,$(DATAPATH_BAD)/pair_node_2)
	sed -e "s/(1'b1 ? exponent_carry | 10'sd4 : exponent_carry) <= 10'sd0 : exponent_plain <= 10'sd0;/exponent_carry <= 10'sd0 : (exponent_plain | 10'sd4) <= 10'sd0;/" \
	  $(DATAPATH_BUILD)/seed2_16/mutant.sv > $(DATAPATH_BAD)/plain_underflow.sv
	grep -q "(exponent_plain | 10'sd4)" $(DATAPATH_BAD)/plain_underflow.sv
	sed -e 's#^seed2_16: mutant.sv .*#seed2_16: mutant.sv $(DATAPATH_BAD)/plain_underflow.sv#' $(call BOUNDED,5) \
	  $(SURVIVORS)/round_mutant.sby > $(DATAPATH_BAD)/round_plain_underflow.sby
	$(call refute_gates,$(DATAPATH_BAD)/round_plain_underflow.sby,seed2_16,$(DATAPATH_BAD)/round_plain_underflow)
	sed -e "s/n == 25 && 1'b1/n == 24 \&\& 1'b1/" $(DATAPATH_BUILD)/seed3_21/mutant.sv > $(DATAPATH_BAD)/leaf_24.sv
	sed -e 's#^seed3_21: mutant.sv .*#seed3_21: mutant.sv $(DATAPATH_BAD)/leaf_24.sv#' $(call BOUNDED,5) \
	  $(SURVIVORS)/round_mutant.sby > $(DATAPATH_BAD)/round_leaf_24.sby
	$(call refute_gates,$(DATAPATH_BAD)/round_leaf_24.sby,seed3_21,$(DATAPATH_BAD)/round_leaf_24)

# Directed tests of the datapath survivors that the ports show, in the
# simulator on the RTL and on a copy with each mutant in tile 0 (test:draw)
DATAPATH_KILLS := round_count:seed2_2 round_count:seed2_9 round_count:seed2_21 zero_forward:seed3_6
DATAPATH_TESTS := round_count zero_forward

survivors-datapath-tests:
	rm -rf $(DATAPATH_BUILD)/tests
	mkdir -p $(DATAPATH_BUILD)/tests
	for test in $(DATAPATH_TESTS); do \
	  $(call simulate,$(call seed2_sources,rtl),mxu_directed_tb,+test=$$test +period_ns=1.25) \
	    > $(DATAPATH_BUILD)/tests/$$test.log 2>&1; \
	  tail -1 $(DATAPATH_BUILD)/tests/$$test.log | grep -q "^BENCH PASS" || { echo "$$test fails on the RTL"; exit 1; }; \
	  echo "$$test: BENCH PASS"; \
	done
	for kill in $(DATAPATH_KILLS); do \
	  test=$${kill%:*}; draw=$${kill#*:}; tree=$(DATAPATH_BUILD)/tests/$$draw; \
	  $(PYTHON) $(SURVIVORS)/tile_mutants.py tree $$draw $$tree || exit 1; \
	  $(call simulate,$(call seed2_sources,$$tree),mxu_directed_tb,+test=$$test +period_ns=1.25) \
	    > $$tree/$$test.log 2>&1; \
	  ! grep -q "^BENCH PASS" $$tree/$$test.log || { echo "$$draw passes $$test"; exit 1; }; \
	  echo "$$draw, $$test: $$(grep -h -m1 '^FAIL' $$tree/$$test.log)"; \
	done
