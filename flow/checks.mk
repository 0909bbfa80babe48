# Clock crossing checks, included from the root Makefile after flow/flow.mk

CDC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CDC_TOOLS := $(CDC_ROOT)/tools/cdc
CDC_BUILD := $(abspath $(or $(BUILD),$(CDC_ROOT)/build))/cdc
CDC_SCRIPTS := $(wildcard $(CDC_TOOLS)/*.py) $(CDC_TOOLS)/crossings.txt
CDC_DEVICE := --85k --package CABGA554 --speed 8
CDC_INCLUDES := -Irtl/common -Irtl/geometry/full
CDC_SEED ?= 1
CDC_TOP_NETLIST := $(or $(FLOW_NETLIST),$(CDC_ROOT)/build/flow/full/pdet_top.json)
CDC_TOP_SEED := $(or $(SEED),1)

# Whole-image runs for the routed check: the folder that holds the netlist of make synth, the
# route of make pnr (seedN) and those of make pnr-seeds (sweep/seedN)
CDC_FLOW ?= $(or $(FLOW_BUILD),$(CDC_ROOT)/build/flow/full)
CDC_SEEDS ?= $(or $(SEEDS),1 2 3 4)
CDC_RUN ?= $(CDC_FLOW)/seed$(CDC_TOP_SEED)
CDC_ROUTED := $(CDC_BUILD)/routed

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

.PHONY: cdc cdc-units cdc-top cdc-routed cdc-routed-units cdc-routed-top cdc-routed-seeds \
        cdc-routed-inventory cdc-selftest cdc-selftest-top cdc-plant-top cdc-plant-routed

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

# Routed delays of the whole image. The netlist is read as it is, without a rule that could
# synthesize it again, because the inventory must describe exactly the netlist that was routed.
CDC_SEED_CHECKS := $(addprefix cdc-routed-seed,$(sort $(CDC_SEEDS) $(CDC_TOP_SEED)))
.PHONY: $(CDC_SEED_CHECKS)

cdc-routed-inventory:
	@echo "cdc: inventory of $(CDC_FLOW)/pdet_top.json for the routed checks"
	mkdir -p $(CDC_ROUTED)
	python3 $(CDC_TOOLS)/crossings.py $(CDC_FLOW)/pdet_top.json --design pdet_top \
	    --json $(CDC_ROUTED)/crossings.json.tmp
	mv $(CDC_ROUTED)/crossings.json.tmp $(CDC_ROUTED)/crossings.json

# The route of make pnr, or any other run folder given as CDC_RUN
cdc-routed-top: cdc-routed-inventory
	@echo "cdc: routed crossings of $(CDC_RUN)"
	mkdir -p $(CDC_ROUTED)/run
	python3 $(CDC_TOOLS)/routed.py $(CDC_ROUTED)/crossings.json --whole \
	    --netlist $(CDC_FLOW)/pdet_top.json --routed $(CDC_RUN)/routed.json --sdf $(CDC_RUN)/routed.sdf \
	    --json $(CDC_ROUTED)/run/delays.json

# Every seed of make pnr-seeds. Each seed is checked even when another fails, and the summary
# fails on a seed without results.
cdc-routed-seeds: $(addprefix cdc-routed-seed,$(CDC_SEEDS))
	python3 $(CDC_TOOLS)/seeds.py \
	    $(foreach seed,$(CDC_SEEDS),$(seed)=$(CDC_ROUTED)/seed$(seed)/delays.json)

$(CDC_SEED_CHECKS): cdc-routed-seed%: cdc-routed-inventory
	@echo "cdc: routed crossings of $(CDC_FLOW)/sweep/seed$*"
	mkdir -p $(CDC_ROUTED)/seed$*
	rm -f $(CDC_ROUTED)/seed$*/delays.json
	python3 $(CDC_TOOLS)/routed.py $(CDC_ROUTED)/crossings.json --whole \
	    --netlist $(CDC_FLOW)/pdet_top.json --routed $(CDC_FLOW)/sweep/seed$*/routed.json \
	    --sdf $(CDC_FLOW)/sweep/seed$*/routed.sdf --json $(CDC_ROUTED)/seed$*/delays.json \
	    > $(CDC_ROUTED)/seed$*/routed.txt 2>&1; \
	echo "seed $*: routed check exit $$?, report in $(CDC_ROUTED)/seed$*/routed.txt"; \
	grep "^routed: " $(CDC_ROUTED)/seed$*/routed.txt | cut -c1-200

# Checks seen to fail on planted faults
cdc-selftest: $(CDC_BUILD)/capture_port/delays.json
	python3 $(CDC_TOOLS)/selftest.py --build $(CDC_BUILD)/selftest --routed $(CDC_BUILD)/capture_port

# Edited lists against the image of make synth, which also checks the committed list (about 20 s)
cdc-selftest-top: $(CDC_TOP_NETLIST)
	python3 $(CDC_TOOLS)/top_selftest.py lists --netlist $(CDC_TOP_NETLIST) --build $(CDC_BUILD)/selftest-top

test: cdc-selftest-top

# An unsynchronized crossing planted in a copy of the RTL, with the whole image synthesized again
# (about 10 minutes)
cdc-plant-top:
	python3 $(CDC_TOOLS)/top_selftest.py rtl --build $(CDC_BUILD)/plant-top

# One crossing of the committed seed of make pnr-seeds routed past its bound in a copy of the SDF
cdc-plant-routed: cdc-routed-seed$(CDC_TOP_SEED)
	python3 $(CDC_TOOLS)/top_selftest.py sdf --build $(CDC_BUILD)/plant-routed \
	    --inventory $(CDC_ROUTED)/crossings.json --delays $(CDC_ROUTED)/seed$(CDC_TOP_SEED)/delays.json \
	    --routed $(CDC_FLOW)/sweep/seed$(CDC_TOP_SEED)/routed.json \
	    --sdf $(CDC_FLOW)/sweep/seed$(CDC_TOP_SEED)/routed.sdf

# SPI pin budget of every seed of make pnr-seeds. Each seed is checked even when another fails,
# and the summary fails on a seed without a result.
SPI_BUILD := $(abspath $(or $(BUILD),$(CDC_ROOT)/build))/spi
SPI_SEED_CHECKS := $(addprefix spi-budget-seed,$(CDC_SEEDS))
.PHONY: spi-budget-seeds spi-budget-selftest spi-budget-plant $(SPI_SEED_CHECKS)

spi-budget-seeds: $(SPI_SEED_CHECKS)
	@failed=""; \
	for seed in $(CDC_SEEDS); do \
	    rc=$$(cat $(SPI_BUILD)/seed$$seed/rc 2>/dev/null); \
	    echo "spi-budget: seed $$seed exit $${rc:-missing}, $$(tail -n 1 $(SPI_BUILD)/seed$$seed/budget.txt 2>/dev/null)"; \
	    [ "$$rc" = 0 ] || failed="$$failed $$seed"; \
	done; \
	if [ -n "$$failed" ]; then echo "spi-budget: FAILED on seeds$$failed"; exit 1; fi; \
	echo "spi-budget: every seed passes"

$(SPI_SEED_CHECKS): spi-budget-seed%:
	@echo "spi-budget: checking $(CDC_FLOW)/sweep/seed$*/routed.sdf"
	mkdir -p $(SPI_BUILD)/seed$*
	rm -f $(SPI_BUILD)/seed$*/rc
	python3 $(CDC_ROOT)/tools/spi_budget.py $(CDC_FLOW)/sweep/seed$*/routed.sdf \
	    > $(SPI_BUILD)/seed$*/budget.txt 2>&1; \
	echo $$? > $(SPI_BUILD)/seed$*/rc; \
	sed "s/^/seed $*: /" $(SPI_BUILD)/seed$*/budget.txt

# The check on a small SDF of the closing run and on broken copies of it (about 2 s)
spi-budget-selftest:
	python3 $(CDC_ROOT)/tests/spi_budget/selftest.py --build $(SPI_BUILD)/selftest

# The same broken copies made from the routed SDF of the committed seed
spi-budget-plant:
	python3 $(CDC_ROOT)/tests/spi_budget/selftest.py --build $(SPI_BUILD)/plant \
	    --sdf $(CDC_FLOW)/sweep/seed$(CDC_TOP_SEED)/routed.sdf
