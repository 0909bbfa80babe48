# Unit resource table and floorplan of pdet_top, included from the root Makefile after flow.mk

FLOORPLAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOORPLAN_BUILD := $(abspath $(or $(BUILD),$(FLOORPLAN_ROOT)/build))/floorplan
FLOORPLAN_SCRIPT := $(FLOORPLAN_ROOT)/flow/floorplan.py
FLOORPLAN_REGIONS := $(FLOORPLAN_ROOT)/constraints/floorplan.txt

.PHONY: unit-resources floorplan-place floorplan-route floorplan-report

# Synthesis with every unit kept as its own module, then the table of the specification
unit-resources: $(FLOORPLAN_BUILD)/hier/pdet_top.json
	python3 $(FLOORPLAN_ROOT)/flow/unit_resources.py $< \
	    --source "commit $$(git -C $(FLOORPLAN_ROOT) rev-parse --short HEAD)$$(git -C $(FLOORPLAN_ROOT) diff --quiet -- rtl || echo ' and uncommitted RTL')" \
	    --out $(FLOORPLAN_ROOT)/doc/spec/unit_resources.rst

$(FLOORPLAN_BUILD)/hier/pdet_top.json: $(FLOW_DEPENDS)
	mkdir -p $(dir $@)
	cd $(FLOORPLAN_ROOT) && yosys -q -l $(dir $@)synth.log \
	    -p "read_verilog $(FLOW_INCLUDES) $(FLOW_SOURCES)" \
	    -p "synth_ecp5 -nowidelut -noflatten -top pdet_top -json $@.tmp"
	mv $@.tmp $@

# Placement only, with the floorplan and without, then the pictures and the placer's estimates
floorplan-place: $(FLOORPLAN_BUILD)/seed$(SEED)/floorplan/placed.json $(FLOORPLAN_BUILD)/seed$(SEED)/free/placed.json
	for run in floorplan free; do \
	    echo "floorplan-place: $$run, seed $(SEED)"; \
	    grep "Max frequency" $(FLOORPLAN_BUILD)/seed$(SEED)/$$run/place.log || exit 1; \
	done

$(FLOORPLAN_BUILD)/seed%/floorplan/placed.json: $(FLOW_PACKED) $(FLOORPLAN_SCRIPT) $(FLOORPLAN_REGIONS)
	mkdir -p $(dir $@)
	nextpnr-ecp5 $(FLOW_DEVICE) --json $(FLOW_NETLIST) --lpf $(FLOW_LPF) --placer static --seed $* \
	    --threads 1 --pre-place $(FLOORPLAN_SCRIPT) --no-route --timing-allow-fail \
	    --write $@.tmp -q -l $(dir $@)place.log > $(dir $@)stdout.txt || (cat $(dir $@)stdout.txt; exit 1)
	grep "^floorplan" $(dir $@)stdout.txt
	python3 $(FLOORPLAN_ROOT)/flow/placement_png.py $@.tmp --out $(dir $@)placement.png
	mv $@.tmp $@

$(FLOORPLAN_BUILD)/seed%/free/placed.json: $(FLOW_PACKED)
	mkdir -p $(dir $@)
	nextpnr-ecp5 $(FLOW_DEVICE) --json $(FLOW_NETLIST) --lpf $(FLOW_LPF) --placer static --seed $* \
	    --threads 1 --no-route --timing-allow-fail --write $@.tmp -q -l $(dir $@)place.log
	python3 $(FLOORPLAN_ROOT)/flow/placement_png.py $@.tmp --out $(dir $@)placement.png
	mv $@.tmp $@

# Place and route with the floorplan on one seed, then the clock targets. nextpnr exits with an
# error when a clock fails but still writes its report, which the target check then reads.
floorplan-route: $(FLOW_PACKED) $(FLOORPLAN_SCRIPT) $(FLOORPLAN_REGIONS)
	mkdir -p $(FLOORPLAN_BUILD)/seed$(SEED)/route
	rm -f $(FLOORPLAN_BUILD)/seed$(SEED)/route/report.json
	-nextpnr-ecp5 $(FLOW_DEVICE) --json $(FLOW_NETLIST) --lpf $(FLOW_LPF) --placer static \
	    --seed $(SEED) --threads 1 --pre-place $(FLOORPLAN_SCRIPT) \
	    --report $(FLOORPLAN_BUILD)/seed$(SEED)/route/report.json \
	    --textcfg $(FLOORPLAN_BUILD)/seed$(SEED)/route/pdet_top.config \
	    -q -l $(FLOORPLAN_BUILD)/seed$(SEED)/route/pnr.log
	python3 $(FLOORPLAN_ROOT)/flow/timing_report.py $(FLOORPLAN_BUILD)/seed$(SEED)/route/report.json \
	    --log $(FLOORPLAN_BUILD)/seed$(SEED)/route/pnr.log

# Unit regions of a routed seed, table and picture for the specification. The header line names
# the commit of this checkout, so give FLOORPLAN_SOURCE with a FLOORPLAN_ROUTED from elsewhere.
FLOORPLAN_ROUTED ?= $(FLOW_BUILD)/sweep/seed$(SEED)/routed.json
FLOORPLAN_SOURCE ?=

floorplan-report:
	@test -f $(FLOORPLAN_ROUTED) || { echo "floorplan-report: FAILED, no routed design at $(FLOORPLAN_ROUTED)"; exit 1; }
	mkdir -p $(FLOORPLAN_BUILD)/report
	rm -f $(FLOORPLAN_BUILD)/report/sites.txt
	FLOORPLAN_SITES=$(FLOORPLAN_BUILD)/report/sites.txt nextpnr-ecp5 $(FLOW_DEVICE) \
	    --run $(FLOORPLAN_ROOT)/flow/floorplan_regions.py -q
	python3 $(FLOORPLAN_ROOT)/flow/floorplan_regions.py $(FLOORPLAN_ROUTED) \
	    --sites $(FLOORPLAN_BUILD)/report/sites.txt \
	    --source "$(or $(FLOORPLAN_SOURCE),seed $(SEED) of commit $$(git -C $(FLOORPLAN_ROOT) rev-parse --short HEAD))" \
	    --table $(FLOORPLAN_ROOT)/doc/spec/floorplan_regions.rst \
	    --picture $(FLOORPLAN_ROOT)/runs/pnr/floorplan_regions.png
