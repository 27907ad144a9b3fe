# Tools and their commands, for the project's Makefile

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# The router stands in for OpenROAD in the stock flow
export OPENROAD_EXE := $(PNR_EXE)

# The top's hooks source the router's own settings from here
export ROUTER_SETTINGS_TCL := $(CURDIR)/tools/router_settings.tcl
export ROUTED_REPAIR_TCL := $(CURDIR)/tools/routed_repair.tcl

# Synthesis of one level into the folder OUT, with its stages and reference:
# $(call synthesize,TOP,OUT,SDC,SOURCES[,BLACKBOXES[,MACRO_LIBS]])
define synthesize
	rm -rf $(2)
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_SOURCES='$(4)' \
	SYNTH_BLACKBOXES='$(5)' SYNTH_MACRO_LIBS='$(6)' SYNTH_THREADS=$(THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH_EXE) --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001\|SLVT cells' $(2)/synth.log
endef

# Equivalence of NETLIST to the RTL reference of a synthesis folder, in the
# job folder JOB from the level's template. The checker takes no path through
# a link and wants its inputs one folder down.
# OUTPUTS are ports that the RTL ties off and the netlist drives, such as
# the stitched scan outputs. Both copies turn them into inner wires, because
# the checker can leave no output out of the comparison.
# $(call prove_equal,TOP,SYNTH_DIR,NETLIST,JOB[,OUTPUTS])
equivalence_job = tools/eqcheck/$(1).yaml

define prove_equal
	rm -rf $(4)
	mkdir -p $(4)/in
	cp $(2)/reference.v $(2)/reference.v.boxes $(4)/in/
	cp -r $(2)/stages $(4)/in/stages
	cp $(3) $(4)/in/netlist.v
	$(foreach port,$(5),perl -0777 -pi \
	  -e 's/(\bmodule\s+$(1)\s*\x28[^;]*?)\s*,\s*$(port)(\s*\x29)/$$1$$2/s;' \
	  -e 's/(\bmodule\s+$(1)\s*\x28[^;]*?)\b$(port)\s*,\s*/$$1/s;' \
	  -e 's/^\s*wire\s+(\[\d+:\d+\]\s+)?$(port)\s*;\n//m;' \
	  -e 's/^(\s*)output(\s+\[\d+:\d+\])?\s+$(port)\s*;/$$1wire$$2 $(port);/m' \
	  $(4)/in/reference.v $(4)/in/netlist.v;)
	sed -e 's#@PLATFORM_DIR@#$(PLATFORM_DIR)#g' -e 's#@THREADS@#$(THREADS)#g' \
	  $(call equivalence_job,$(1)) > $(4)/job.yaml
	cd $$(realpath $(4)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1 \
	  || { tail -20 run.log; exit 1; }
	grep -h 'Verdict' $(4)/run.log
endef

# Simulation of a gate netlist, as the scan shift script calls it: {files}
# is its file list and {top} the testbench. The cell models run without
# their specify blocks.
gate_simulator = $(SIM_EXE) sim -f {files} --top {top} -nospecify

# RTL simulation of SOURCES with top TOP and plusargs ARGS, in four states
# $(call simulate,SOURCES,TOP,ARGS)
simulate = $(SIM_EXE) sim $(1) --top $(2) --threads 2 $(3)
