# Clock crossing checks, included from the root Makefile after flow/flow.mk

CDC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CDC_TOOLS := $(CDC_ROOT)/tools/cdc
CDC_BUILD := $(abspath $(or $(BUILD),$(CDC_ROOT)/build))/cdc
CDC_SCRIPTS := $(wildcard $(CDC_TOOLS)/*.py) $(CDC_TOOLS)/crossings.txt
CDC_DEVICE := --85k --package CABGA554 --speed 8
CDC_INCLUDES := -Irtl/common -Irtl/geometry/full
CDC_SEED ?= 1
CDC_TOP_NETLIST := $(or $(FLOW_NETLIST),$(CDC_ROOT)/build/flow/full/pdet_top.json)
CDC_TOP_LPF := $(CDC_ROOT)/constraints/pdet.lpf
CDC_TOP_SEED := $(or $(SEED),1)

cdc_sources = $(patsubst $(CDC_ROOT)/%,%,$(wildcard $(addprefix $(CDC_ROOT)/,$(1))))

# Units that hold crossings, each synthesized alone
CDC_UNITS := reset_bridge capture_port overlay_unit sdram_pair host

CDC_SOURCES_reset_bridge := $(call cdc_sources,rtl/common/reset_bridge.v rtl/common/sync_bits.v)
CDC_SOURCES_capture_port := $(call cdc_sources,rtl/capture/*.v rtl/common/async_fifo.v \
	rtl/common/reset_bridge.v rtl/common/sync_bits.v)
CDC_SOURCES_overlay_unit := $(call cdc_sources,rtl/video/*.v rtl/common/sync_bits.v)
CDC_SOURCES_sdram_pair := $(call cdc_sources,rtl/sdram/*.v rtl/common/async_fifo.v \
	rtl/common/reset_bridge.v rtl/common/sync_bits.v)
CDC_SOURCES_host := $(call cdc_sources,rtl/host/*.v rtl/common/sync_bits.v)

# Product clocks of each unit for its out-of-context route
CDC_CLOCKS_reset_bridge := a_clk:90 b_clk:75
CDC_CLOCKS_capture_port := pclk:75 clk:90
CDC_CLOCKS_overlay_unit := pclk:75 clk:90
CDC_CLOCKS_sdram_pair := core_clk:90 sdram_clk:125 capture_clk:125
CDC_CLOCKS_host := clk:90

.PHONY: cdc cdc-units cdc-top cdc-routed cdc-routed-units cdc-routed-top cdc-selftest

# Crossing inventory of every unit and of the top level
cdc: cdc-units cdc-top

cdc-units: $(foreach unit,$(CDC_UNITS),$(CDC_BUILD)/$(unit)/crossings.json)

define cdc_unit
$(CDC_BUILD)/$(1)/netlist.json: $(addprefix $(CDC_ROOT)/,$(CDC_SOURCES_$(1)))
	@echo "cdc: synthesizing $(1)"
	mkdir -p $(CDC_BUILD)/$(1)
	cd $(CDC_ROOT) && yosys -q -l $(CDC_BUILD)/$(1)/synth.log \
	    -p "read_verilog $(CDC_INCLUDES) $(CDC_SOURCES_$(1))" \
	    -p "synth_ecp5 -nowidelut -top $(1) -json $$@.tmp"
	mv $$@.tmp $$@

$(CDC_BUILD)/$(1)/crossings.json: $(CDC_BUILD)/$(1)/netlist.json $(CDC_SCRIPTS)
	python3 $(CDC_TOOLS)/crossings.py $$< --design $(1) --json $$@.tmp
	mv $$@.tmp $$@

$(CDC_BUILD)/$(1)/routed.json: $(CDC_BUILD)/$(1)/netlist.json
	@echo "cdc: routing $(1) out of context at its product clocks, seed $(CDC_SEED)"
	rm -f $(CDC_BUILD)/$(1)/clocks.py
	for clock in $(CDC_CLOCKS_$(1)); do \
	    echo "ctx.addClock(\"$$$${clock%%:*}\", $$$${clock##*:})" >> $(CDC_BUILD)/$(1)/clocks.py; \
	done
	nextpnr-ecp5 $(CDC_DEVICE) --out-of-context --placer static --threads 1 --seed $(CDC_SEED) \
	    --json $$< --pre-pack $(CDC_BUILD)/$(1)/clocks.py --report $(CDC_BUILD)/$(1)/report.json \
	    --write $$@.tmp --sdf $(CDC_BUILD)/$(1)/routed.sdf -q -l $(CDC_BUILD)/$(1)/pnr.log
	mv $$@.tmp $$@
endef

$(foreach unit,$(CDC_UNITS),$(eval $(call cdc_unit,$(unit))))

cdc-top: $(CDC_BUILD)/top/crossings.json

$(CDC_BUILD)/top/crossings.json: $(CDC_TOP_NETLIST) $(CDC_SCRIPTS)
	mkdir -p $(dir $@)
	python3 $(CDC_TOOLS)/crossings.py $(CDC_TOP_NETLIST) --design pdet_top --json $@.tmp
	mv $@.tmp $@

# Routed delays of every crossing
cdc-routed: cdc-routed-units cdc-routed-top

cdc-routed-units: $(foreach unit,$(CDC_UNITS),$(CDC_BUILD)/$(unit)/delays.json)

$(CDC_BUILD)/%/delays.json: $(CDC_BUILD)/%/crossings.json $(CDC_BUILD)/%/routed.json
	python3 $(CDC_TOOLS)/routed.py $< --routed $(dir $@)routed.json --sdf $(dir $@)routed.sdf \
	    --json $@.tmp
	mv $@.tmp $@

# The top level routed as make pnr routes it, with the routed design and its delays kept
cdc-routed-top: $(CDC_BUILD)/top/delays.json

$(CDC_BUILD)/top/routed.json: $(CDC_TOP_NETLIST) $(CDC_TOP_LPF)
	@echo "cdc: routing pdet_top with the frozen LPF, seed $(CDC_TOP_SEED)"
	mkdir -p $(dir $@)
	nextpnr-ecp5 $(CDC_DEVICE) --json $(CDC_TOP_NETLIST) --lpf $(CDC_TOP_LPF) \
	    --placer static --threads 1 --seed $(CDC_TOP_SEED) --report $(dir $@)report.json \
	    --write $@.tmp --sdf $(dir $@)routed.sdf -q -l $(dir $@)pnr.log
	mv $@.tmp $@

# Checks seen to fail on planted faults
cdc-selftest: $(CDC_BUILD)/capture_port/delays.json
	python3 $(CDC_TOOLS)/selftest.py --build $(CDC_BUILD)/selftest --routed $(CDC_BUILD)/capture_port
