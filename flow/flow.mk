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

.PHONY: synth reset-check pack pnr bit bit-seeds pnr-seeds pincheck pins-test lint-top flow-selftest
.PRECIOUS: $(FLOW_BUILD)/seed%/status $(FLOW_BUILD)/seed%/pdet_top.config $(FLOW_BUILD)/sweep/seed%/status \
          $(FLOW_BUILD)/sweep/seed%/pdet_top.config

# Synthesis, then the check that no two units share a reset register
synth: $(FLOW_NETLIST)
	python3 $(FLOW_DIR)/reset_check.py $(FLOW_NETLIST)

$(FLOW_NETLIST): $(FLOW_DEPENDS)
	mkdir -p $(FLOW_BUILD)
	cd $(FLOW_ROOT) && yosys -q -l $(FLOW_BUILD)/synth.log \
	    -p "read_verilog $(FLOW_INCLUDES) $(FLOW_SOURCES)" \
	    -p "synth_ecp5 -nowidelut -top pdet_top -json $@.tmp" \
	    -p "tee -o $(FLOW_BUILD)/synth_stat.txt stat"
	mv $@.tmp $@

reset-check: $(FLOW_NETLIST)
	python3 $(FLOW_DIR)/reset_check.py $(FLOW_NETLIST) --list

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

# Block RAM anchors of constraints/anchors.txt, extra nextpnr options and the time after which a
# run counts as failed
FLOW_ANCHORS ?= $(FLOW_ROOT)/constraints/anchors.txt
FLOW_PNR_EXTRA ?=
FLOW_PNR_TIMEOUT ?= 90m

# One routed run in the folder of its status file. nextpnr exits with 1 when a clock fails but
# still writes the routed design, the SDF and the report, so every check runs on every run and
# the status records the outcome.
define flow_route
	mkdir -p $(@D)
	rm -f $(@D)/status $(@D)/report.json $(@D)/routed.json $(@D)/routed.sdf $(@D)/pdet_top.config \
	    $(@D)/placement.png
	cd $(FLOW_ROOT) && start=$$(date +%s); \
	FLOORPLAN=$(FLOW_ANCHORS) timeout $(FLOW_PNR_TIMEOUT) nextpnr-ecp5 $(FLOW_DEVICE) --json $(FLOW_NETLIST) \
	    --lpf $(FLOW_LPF) --placer static --seed $* --pre-place $(FLOW_DIR)/floorplan.py $(FLOW_PNR_EXTRA) \
	    --report $(@D)/report.json \
	    --write $(@D)/routed.json --sdf $(@D)/routed.sdf --textcfg $(@D)/pdet_top.config.tmp \
	    -q -l $(@D)/pnr.log; \
	echo $$? > $(@D)/nextpnr.rc; echo $$(( $$(date +%s) - start )) > $(@D)/seconds
	python3 $(FLOW_DIR)/timing_report.py $(@D)/report.json --log $(@D)/pnr.log > $(@D)/timing.txt 2>&1; \
	echo $$? > $(@D)/timing.rc; cat $(@D)/timing.txt
	python3 $(FLOW_DIR)/hold_check.py $(@D)/routed.sdf --log $(@D)/pnr.log > $(@D)/hold.txt 2>&1; \
	echo $$? > $(@D)/hold.rc; cat $(@D)/hold.txt
	if [ -f $(@D)/routed.json ]; then python3 $(FLOW_DIR)/placement_png.py $(@D)/routed.json \
	    --out $(@D)/placement.png || echo "seed $*: no placement picture"; fi
	cd $(@D) && if [ "$$(cat nextpnr.rc)" = 124 ]; then echo TIMEOUT > status; \
	elif [ "$$(cat nextpnr.rc) $$(cat timing.rc) $$(cat hold.rc)" = "0 0 0" ]; then \
	    mv pdet_top.config.tmp pdet_top.config; echo PASS > status; \
	else echo FAIL > status; fi; \
	echo "seed $*: $$(cat status) after $$(cat seconds) s, nextpnr exit $$(cat nextpnr.rc)"
endef

FLOW_ROUTE_INPUTS := $(FLOW_PACKED) $(FLOW_DIR)/timing_targets.txt $(FLOW_ANCHORS) $(FLOW_DIR)/floorplan.py

# Place and route on the committed seed, then the clock targets and hold
pnr: $(FLOW_BUILD)/seed$(SEED)/status
	python3 $(FLOW_DIR)/seed_summary.py --committed $(SEED) --single $(FLOW_BUILD)/seed$(SEED)

$(FLOW_BUILD)/seed%/status: $(FLOW_ROUTE_INPUTS)
	$(flow_route)

$(FLOW_BUILD)/seed%/pdet_top.config: $(FLOW_BUILD)/seed%/status
	test "$$(cat $<)" = PASS

# Bitstream
bit: $(FLOW_BUILD)/seed$(SEED)/pdet_top.bit

$(FLOW_BUILD)/seed%/pdet_top.bit: $(FLOW_BUILD)/seed%/pdet_top.config
	ecppack --compress --input $< --bit $@

# Bitstream of the committed seed of the last four-seed run, without another route
bit-seeds: $(FLOW_BUILD)/sweep/seed$(SEED)/pdet_top.bit

$(FLOW_BUILD)/sweep/seed%/pdet_top.config: $(FLOW_BUILD)/sweep/seed%/status
	test "$$(cat $<)" = PASS

$(FLOW_BUILD)/sweep/seed%/pdet_top.bit: $(FLOW_BUILD)/sweep/seed%/pdet_top.config
	ecppack --compress --input $< --bit $@

# Four seeds side by side (make -j4), each run recorded whether it passes or not
pnr-seeds: $(foreach seed,$(SEEDS),$(FLOW_BUILD)/sweep/seed$(seed)/status)
	python3 $(FLOW_DIR)/seed_summary.py --committed $(SEED) \
	    $(foreach seed,$(SEEDS),$(FLOW_BUILD)/sweep/seed$(seed))

$(FLOW_BUILD)/sweep/seed%/status: $(FLOW_ROUTE_INPUTS)
	$(flow_route)

# Lint of the shell with the vendor cell models where yosys installs them
FLOW_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5

lint-top:
	cd $(FLOW_ROOT) && verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-MODDUP --bbox-unsup \
	    -I$(FLOW_CELLS) $(FLOW_INCLUDES) --top-module pdet_top $(FLOW_DIR)/lint.vlt \
	    -v $(FLOW_CELLS)/cells_bb.v -v $(FLOW_CELLS)/cells_sim.v $(FLOW_SOURCES)

# Checks seen to fail on broken copies of the routed run of the committed seed, and on other runs
# named with --met RUN and --missed RUN. --routed-netlist NETLIST routes a smaller netlist with the
# raised LPF.
FLOW_SELFTEST_RUNS ?=

flow-selftest: $(FLOW_PACKED) $(FLOW_BUILD)/seed$(SEED)/status
	python3 $(FLOW_DIR)/test_checks.py --build $(FLOW_BUILD) --seed $(SEED) $(FLOW_SELFTEST_RUNS)
