# Build flow of pdet_top, included from the root Makefile

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(FLOW_ROOT)/flow

GEOMETRY ?= full
SEED ?= 1
SEEDS ?= 1 2 3 4

FLOW_BUILD := $(abspath $(or $(BUILD),$(FLOW_ROOT)/build))/flow/$(GEOMETRY)
FLOW_DEVICE := --85k --package CABGA554 --speed 8
FLOW_LPF := $(FLOW_ROOT)/constraints/pdet.lpf
FLOW_SOURCES := $(shell grep -v '^\#' $(FLOW_DIR)/files.f)
FLOW_INCLUDES := -Irtl/common -Irtl/geometry/$(GEOMETRY)
FLOW_DEPENDS := $(addprefix $(FLOW_ROOT)/,$(FLOW_SOURCES)) $(FLOW_DIR)/files.f \
                $(wildcard $(FLOW_ROOT)/rtl/common/* $(FLOW_ROOT)/rtl/geometry/$(GEOMETRY)/*)
FLOW_NETLIST := $(FLOW_BUILD)/pdet_top.json
FLOW_PACKED := $(FLOW_BUILD)/packed.json

.PHONY: synth pack pnr bit pnr-seeds pincheck pins-test lint-top flow-selftest
.PRECIOUS: $(FLOW_BUILD)/seed%/pdet_top.config $(FLOW_BUILD)/sweep/seed%/status

# Synthesis
synth: $(FLOW_NETLIST)

$(FLOW_NETLIST): $(FLOW_DEPENDS)
	mkdir -p $(FLOW_BUILD)
	cd $(FLOW_ROOT) && yosys -q -l $(FLOW_BUILD)/synth.log \
	    -p "read_verilog $(FLOW_INCLUDES) $(FLOW_SOURCES)" \
	    -p "synth_ecp5 -nowidelut -top pdet_top -json $@.tmp" \
	    -p "tee -o $(FLOW_BUILD)/synth_stat.txt stat"
	mv $@.tmp $@

# Pin check of the LPF against the frozen map and the top-level ports
pincheck:
	python3 $(FLOW_ROOT)/tools/pincheck.py

pins-test:
	python3 $(FLOW_ROOT)/tests/pins/test_pincheck.py

# Packing with the frozen LPF, then the I/O register check
pack: $(FLOW_PACKED)

$(FLOW_PACKED): $(FLOW_NETLIST) $(FLOW_LPF)
	python3 $(FLOW_ROOT)/tools/pincheck.py --netlist $(FLOW_NETLIST)
	nextpnr-ecp5 $(FLOW_DEVICE) --json $(FLOW_NETLIST) --lpf $(FLOW_LPF) \
	    --pack-only --write $@.tmp -q -l $(FLOW_BUILD)/pack.log
	python3 $(FLOW_DIR)/pack_check.py $@.tmp
	mv $@.tmp $@

# Place and route on one seed, then the clock targets
pnr: $(FLOW_BUILD)/seed$(SEED)/pdet_top.config

$(FLOW_BUILD)/seed%/pdet_top.config: $(FLOW_PACKED) $(FLOW_DIR)/timing_targets.txt
	mkdir -p $(dir $@)
	nextpnr-ecp5 $(FLOW_DEVICE) --json $(FLOW_NETLIST) --lpf $(FLOW_LPF) \
	    --placer static --seed $* --report $(dir $@)report.json --write $(dir $@)routed.json \
	    --textcfg $@.tmp -q -l $(dir $@)pnr.log
	python3 $(FLOW_DIR)/timing_report.py $(dir $@)report.json --log $(dir $@)pnr.log
	mv $@.tmp $@

# Bitstream
bit: $(FLOW_BUILD)/seed$(SEED)/pdet_top.bit

$(FLOW_BUILD)/seed%/pdet_top.bit: $(FLOW_BUILD)/seed%/pdet_top.config
	ecppack --compress --input $< --bit $@

# Four seeds side by side, each run recorded whether it passes or not
pnr-seeds: $(foreach seed,$(SEEDS),$(FLOW_BUILD)/sweep/seed$(seed)/status)
	python3 $(FLOW_DIR)/seed_summary.py --committed $(SEED) \
	    $(foreach seed,$(SEEDS),$(FLOW_BUILD)/sweep/seed$(seed))

$(FLOW_BUILD)/sweep/seed%/status: $(FLOW_PACKED) $(FLOW_DIR)/timing_targets.txt
	mkdir -p $(dir $@)
	rm -f $(dir $@)report.json
	if nextpnr-ecp5 $(FLOW_DEVICE) --json $(FLOW_NETLIST) --lpf $(FLOW_LPF) \
	        --placer static --seed $* --report $(dir $@)report.json \
	        --write $(dir $@)routed.json \
	        --textcfg $(dir $@)pdet_top.config.tmp -q -l $(dir $@)pnr.log && \
	    python3 $(FLOW_DIR)/timing_report.py $(dir $@)report.json --log $(dir $@)pnr.log \
	        > $(dir $@)timing.txt; \
	then mv $(dir $@)pdet_top.config.tmp $(dir $@)pdet_top.config; echo PASS > $@; \
	else echo FAIL > $@; fi

# Lint of the shell with the vendor cell models where yosys installs them
FLOW_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5

lint-top:
	cd $(FLOW_ROOT) && verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-MODDUP --bbox-unsup \
	    -I$(FLOW_CELLS) $(FLOW_INCLUDES) --top-module pdet_top $(FLOW_DIR)/lint.vlt \
	    -v $(FLOW_CELLS)/cells_bb.v -v $(FLOW_CELLS)/cells_sim.v $(FLOW_SOURCES)

# Checks seen to fail on broken inputs
flow-selftest: $(FLOW_PACKED) $(FLOW_BUILD)/seed$(SEED)/pdet_top.config
	python3 $(FLOW_DIR)/test_checks.py --build $(FLOW_BUILD) --seed $(SEED)
