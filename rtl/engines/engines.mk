# Tree engines: lint, unit test, rate run, out-of-context timing

ENGINES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ENGINES_OUT := $(abspath $(or $(BUILD),$(ENGINES_ROOT)/build))
ENGINES_BUILD := $(ENGINES_OUT)/engines
ENGINES_RTL := $(addprefix $(ENGINES_ROOT)/rtl/engines/,detect_engines.v tree_engine.v engine_help.v \
                 window_cache.v tree_tables.v)
ENGINES_SIM := $(ENGINES_ROOT)/tb/models/ecp5_cells.v
ENGINES_VLT := $(ENGINES_ROOT)/tb/engines/engines.vlt
ENGINES_FRAME_BITS ?= 2
ENGINES_VFLAGS := -Wall -DPDET_SIM_CELLS --timescale 1ps/1ps --top-module detect_engines \
                  -GFRAME_BITS=$(ENGINES_FRAME_BITS)
ENGINES_TB := $(ENGINES_ROOT)/tb/engines/engines_tb.cpp
# the model library and the cycle model always build under the checkout's own build folder
ENGINES_MODEL := $(ENGINES_ROOT)/build/model/libpdetmodel.a
ENGINES_CYCLEMODEL := $(ENGINES_ROOT)/build/cyclemodel/cyclemodel
ENGINES_BIN := $(ENGINES_BUILD)/obj/engines_tb
ENGINES_FREQ ?= 120

.PHONY: engines-lint engines-test engines-rate engines-scattered engines-timing engines-area engines-deps

engines-lint:
	@echo "engines-lint: verilator"
	verilator --lint-only $(ENGINES_VFLAGS) $(ENGINES_VLT) $(ENGINES_RTL) $(ENGINES_SIM)
	@echo "engines-lint: yosys read_verilog"
	yosys -q -p "read_verilog $(ENGINES_RTL); hierarchy -top detect_engines"
	@echo "engines-lint: passed"

# model library and cycle model, rebuilt by their own makefiles when their sources change
engines-deps:
	$(MAKE) -C $(ENGINES_ROOT)/model lib
	$(MAKE) -C $(ENGINES_ROOT)/cyclemodel

$(ENGINES_BIN): $(ENGINES_RTL) $(ENGINES_SIM) $(ENGINES_VLT) $(ENGINES_TB) $(ENGINES_MODEL) | engines-deps
	mkdir -p $(ENGINES_BUILD)
	verilator $(ENGINES_VFLAGS) --cc --exe --build -j 2 \
	    --Mdir $(ENGINES_BUILD)/obj -o engines_tb \
	    -CFLAGS "-std=c++17 -O2 -I$(ENGINES_ROOT)/model/include" \
	    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
	    -LDFLAGS "$(ENGINES_MODEL)" \
	    $(ENGINES_VLT) $(ENGINES_RTL) $(ENGINES_SIM) $(ENGINES_TB)

$(ENGINES_MODEL): | engines-deps

# Short frames: budget, deep and deep-window tables, and two flushes in mid-window; the rate on the
# budget table is compared with the cycle model on the same windows
engines-test: engines-lint engines-deps $(ENGINES_BIN)
	cd $(ENGINES_ROOT) && $(ENGINES_BIN) --size 320x256 --depths $(ENGINES_BUILD)/ci
	cd $(ENGINES_ROOT) && python3 tb/engines/compare_rate.py $(ENGINES_CYCLEMODEL) 320x256 \
	    $(ENGINES_BUILD)/ci_budget tests/cases/table_budget.tbl

# Full-size frame pair on the budget table, outside CI
engines-rate: engines-deps $(ENGINES_BIN)
	cd $(ENGINES_ROOT) && $(ENGINES_BIN) --size 1280x720 --cases budget --depths $(ENGINES_BUILD)/full
	cd $(ENGINES_ROOT) && python3 tb/engines/compare_rate.py $(ENGINES_CYCLEMODEL) 1280x720 \
	    $(ENGINES_BUILD)/full_budget tests/cases/table_budget.tbl --target 650

# Full-size frame pair in which one window in every 49 band columns passes every tree, outside CI
engines-scattered: engines-deps $(ENGINES_BIN)
	cd $(ENGINES_ROOT) && $(ENGINES_BIN) --size 1280x720 --cases scattered --depths $(ENGINES_BUILD)/full
	cd $(ENGINES_ROOT) && python3 tb/engines/compare_rate.py $(ENGINES_CYCLEMODEL) 1280x720 \
	    $(ENGINES_BUILD)/full_scattered $(ENGINES_BUILD)/full_scattered.tbl --time-limit 33.3

# Out-of-context synthesis and place and route of detect_engines on each seed side by side, with a
# report of every late endpoint
ENGINES_SEEDS ?= 1 2
ENGINES_SYNTH ?= synth_ecp5 -nowidelut
ENGINES_TIMING := $(ENGINES_BUILD)/timing

engines-timing: $(ENGINES_RTL)
	mkdir -p $(ENGINES_TIMING)
	@echo "engines-timing: $(ENGINES_SYNTH)"
	yosys -q -l $(ENGINES_TIMING)/synth.log \
	    -p "read_verilog $(ENGINES_RTL)" \
	    -p "chparam -set FRAME_BITS $(ENGINES_FRAME_BITS) detect_engines" \
	    -p "$(ENGINES_SYNTH) -top detect_engines -json $(ENGINES_TIMING)/detect_engines.json" \
	    -p "tee -o $(ENGINES_TIMING)/synth_stat.txt stat"
	@echo "engines-timing: nextpnr on seeds $(ENGINES_SEEDS) at $(ENGINES_FREQ) MHz"
	for seed in $(ENGINES_SEEDS); do \
	    mkdir -p $(ENGINES_TIMING)/seed$$seed; rm -f $(ENGINES_TIMING)/seed$$seed/status; \
	    (nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed $$seed \
	        --freq $(ENGINES_FREQ) --json $(ENGINES_TIMING)/detect_engines.json \
	        --report $(ENGINES_TIMING)/seed$$seed/report.json --detailed-timing-report \
	        -l $(ENGINES_TIMING)/seed$$seed/pnr.log -q > /dev/null 2>&1; \
	        echo $$? > $(ENGINES_TIMING)/seed$$seed/status) & \
	done; wait
	status=0; for seed in $(ENGINES_SEEDS); do \
	    echo "engines-timing: seed $$seed, nextpnr exit status $$(cat $(ENGINES_TIMING)/seed$$seed/status)"; \
	    test "$$(cat $(ENGINES_TIMING)/seed$$seed/status)" = 0 || status=1; \
	    python3 $(ENGINES_ROOT)/tb/engines/timing_summary.py $(ENGINES_TIMING) $(ENGINES_TIMING)/seed$$seed \
	        $(ENGINES_FREQ) || status=1; \
	done; exit $$status

# Resources of each module, synthesized with the hierarchy kept
engines-area: $(ENGINES_RTL)
	mkdir -p $(ENGINES_BUILD)/area
	yosys -q -l $(ENGINES_BUILD)/area/synth.log \
	    -p "read_verilog $(ENGINES_RTL)" \
	    -p "chparam -set FRAME_BITS $(ENGINES_FRAME_BITS) detect_engines" \
	    -p "$(ENGINES_SYNTH) -noflatten -top detect_engines" \
	    -p "tee -o $(ENGINES_BUILD)/area/stat.txt stat"
	python3 $(ENGINES_ROOT)/tb/engines/area_summary.py $(ENGINES_BUILD)/area/stat.txt
