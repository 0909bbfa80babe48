# Tree engines: lint, unit test, rate run, out-of-context timing

ENGINES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ENGINES_OUT := $(abspath $(or $(BUILD),$(ENGINES_ROOT)/build))
ENGINES_BUILD := $(ENGINES_OUT)/engines
ENGINES_RTL := $(addprefix $(ENGINES_ROOT)/rtl/engines/,detect_engines.v tree_engine.v engine_help.v \
                 window_cache.v tree_tables.v)
ENGINES_SIM := $(ENGINES_ROOT)/tb/models/ecp5_cells.v
ENGINES_VLT := $(ENGINES_ROOT)/tb/engines/engines.vlt
ENGINES_VFLAGS := -Wall -DPDET_SIM_CELLS --timescale 1ps/1ps --top-module detect_engines
ENGINES_TB := $(ENGINES_ROOT)/tb/engines/engines_tb.cpp
ENGINES_MODEL := $(ENGINES_OUT)/model/libpdetmodel.a
ENGINES_CYCLEMODEL := $(ENGINES_OUT)/cyclemodel/cyclemodel
ENGINES_BIN := $(ENGINES_BUILD)/obj/engines_tb
ENGINES_FREQ ?= 120

.PHONY: engines-lint engines-test engines-rate engines-timing engines-deps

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

# Out-of-context synthesis and place and route of detect_engines, with a report of every endpoint
engines-timing: $(ENGINES_RTL)
	mkdir -p $(ENGINES_BUILD)/timing
	yosys -q -l $(ENGINES_BUILD)/timing/synth.log \
	    -p "read_verilog $(ENGINES_RTL)" \
	    -p "synth_ecp5 -nowidelut -top detect_engines -json $(ENGINES_BUILD)/timing/detect_engines.json" \
	    -p "tee -o $(ENGINES_BUILD)/timing/synth_stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --freq $(ENGINES_FREQ) --json $(ENGINES_BUILD)/timing/detect_engines.json \
	    --report $(ENGINES_BUILD)/timing/report.json --detailed-timing-report \
	    -l $(ENGINES_BUILD)/timing/pnr.log -q; status=$$?; \
	    python3 $(ENGINES_ROOT)/tb/engines/timing_summary.py $(ENGINES_BUILD)/timing $(ENGINES_FREQ) \
	    && test $$status -eq 0
