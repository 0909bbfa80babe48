# Release checks of pdet_top, included from the root Makefile

RELEASE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RELEASE_BUILD := $(abspath $(or $(BUILD),$(RELEASE_ROOT)/build))/release
RELEASE_FILES ?= $(RELEASE_ROOT)/flow/files.f
RELEASE_RTL = $(shell grep -v '^\#' $(RELEASE_FILES))
RELEASE_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5
RELEASE_DEPENDS = $(foreach file,$(RELEASE_RTL),$(if $(filter /%,$(file)),,$(RELEASE_ROOT)/)$(file)) \
                  $(wildcard $(RELEASE_ROOT)/rtl/common/* $(RELEASE_ROOT)/rtl/geometry/*/*)

.PHONY: release-recheck four-state four-state-plant release-runs

RELEASE_JOBS ?= 2

# Record the design list in each build folder, rewritten only when it changes, so that a build
# follows a new list and the other builds keep theirs
$(RELEASE_BUILD)/%/design_files.txt: release-recheck
	@mkdir -p $(dir $@)
	@echo "$(RELEASE_RTL)" | tr ' ' '\n' > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

# Four-state run in Icarus. ICARUS_BIN picks another installation by its folder (with a
# trailing slash), and each version builds apart because a VPI module fits one version only.
ICARUS_BIN ?=
ICARUS_VERSION := $(word 4,$(shell $(ICARUS_BIN)iverilog -V 2>/dev/null | head -1))
FOUR_STATE_GEOMETRY ?= $(or $(GEOMETRY),full)
FOUR_STATE_BUILD := $(RELEASE_BUILD)/four_state/$(FOUR_STATE_GEOMETRY)/icarus-$(or $(ICARUS_VERSION),missing)
FOUR_STATE_INCLUDES := -I$(RELEASE_CELLS) -I$(RELEASE_ROOT)/rtl/common \
                       -I$(RELEASE_ROOT)/rtl/geometry/$(FOUR_STATE_GEOMETRY)
# common_sim.vh brings in the I/O and flip-flop cells of cells_ff.vh and cells_io.vh
FOUR_STATE_MODELS := $(RELEASE_CELLS)/common_sim.vh $(FOUR_STATE_BUILD)/cells.v \
                     $(RELEASE_ROOT)/tb/release/ehxplll_model.v
FOUR_STATE_BENCH := $(RELEASE_ROOT)/tb/release/four_state_tb.v
FOUR_STATE_VPI_FLAGS := $(filter -I%,$(shell $(ICARUS_BIN)iverilog-vpi --cflags 2>/dev/null)) \
                        $(filter -L%,$(shell $(ICARUS_BIN)iverilog-vpi --ldflags 2>/dev/null))

# Block RAM and DDR output models of the testbench, without the cells that yosys models
$(FOUR_STATE_BUILD)/cells.v: $(RELEASE_ROOT)/tb/models/ecp5_cells.v $(RELEASE_ROOT)/tb/release/pick_modules.py
	mkdir -p $(dir $@)
	python3 $(RELEASE_ROOT)/tb/release/pick_modules.py $< --out $@ DP16KD ODDRX1F

$(FOUR_STATE_BUILD)/register_state.vpi: $(RELEASE_ROOT)/tb/release/register_state.c
	mkdir -p $(dir $@)
	gcc -std=c99 -O2 -fPIC -shared -Wall -Wextra $(FOUR_STATE_VPI_FLAGS) -o $@ $< -lvpi

$(FOUR_STATE_BUILD)/four_state.vvp: $(FOUR_STATE_BUILD)/design_files.txt $(RELEASE_DEPENDS) $(FOUR_STATE_MODELS) \
        $(FOUR_STATE_BENCH)
	@echo "four-state: compiling pdet_top ($(FOUR_STATE_GEOMETRY) geometry) with iverilog"
	cd $(RELEASE_ROOT) && $(ICARUS_BIN)iverilog -g2012 $(FOUR_STATE_INCLUDES) -s four_state_tb -o $@.tmp \
	    $(FOUR_STATE_BENCH) $(FOUR_STATE_MODELS) $(RELEASE_RTL)
	mv $@.tmp $@

four-state: $(FOUR_STATE_BUILD)/four_state.vvp $(FOUR_STATE_BUILD)/register_state.vpi
	cd $(RELEASE_ROOT) && stdbuf -oL $(ICARUS_BIN)vvp -n -M $(FOUR_STATE_BUILD) -m register_state $< \
	    +listing=$(FOUR_STATE_BUILD)/unknown_registers.txt | tee $(FOUR_STATE_BUILD)/four_state.log
	@sed -e 's/\[[0-9]*\]//g' -e 's/ (.*//' $(FOUR_STATE_BUILD)/unknown_registers.txt | sort | uniq -c \
	    | sort -rn | head -40 | sed 's/^ */four-state: unknown at the end: /'
	@grep -qx "four-state: PASS" $(FOUR_STATE_BUILD)/four_state.log

# The same run with the reset of the SDRAM sequencer state removed, which must fail on SDRAM_CKE
FOUR_STATE_PLANT := $(FOUR_STATE_BUILD)/plant
FOUR_STATE_PLANT_FILE ?= rtl/sdram/sdram_controller.v

four-state-plant: $(FOUR_STATE_BUILD)/register_state.vpi $(FOUR_STATE_MODELS) $(FOUR_STATE_BENCH)
	rm -rf $(FOUR_STATE_PLANT) && mkdir -p $(FOUR_STATE_PLANT)
	cd $(RELEASE_ROOT) && python3 tb/release/plant.py --files $(RELEASE_FILES) \
	    --file $(FOUR_STATE_PLANT_FILE) --drop "state <= S_POWER;" --out $(FOUR_STATE_PLANT)
	cd $(RELEASE_ROOT) && $(ICARUS_BIN)iverilog -g2012 $(FOUR_STATE_INCLUDES) -s four_state_tb \
	    -o $(FOUR_STATE_PLANT)/four_state.vvp $(FOUR_STATE_BENCH) $(FOUR_STATE_MODELS) \
	    $$(cat $(FOUR_STATE_PLANT)/files.f)
	cd $(RELEASE_ROOT) && stdbuf -oL $(ICARUS_BIN)vvp -n -M $(FOUR_STATE_BUILD) -m register_state \
	    $(FOUR_STATE_PLANT)/four_state.vvp +listing=$(FOUR_STATE_PLANT)/unknown_registers.txt \
	    | tee $(FOUR_STATE_PLANT)/four_state.log
	@if grep -q "^four-state: SDRAM_CKE .* FAIL$$" $(FOUR_STATE_PLANT)/four_state.log; then \
	    echo "four-state-plant: passed, the missing reset shows on SDRAM_CKE"; \
	else \
	    echo "four-state-plant: FAILED, the missing reset was not reported on SDRAM_CKE"; exit 1; \
	fi

# Netlist smoke test: the top-level testbench's smoke case on the synthesized netlist in Verilator
.PHONY: netlist-smoke netlist-build netlist-model-test

NETLIST_BUILD := $(RELEASE_BUILD)/netlist
NETLIST_INCLUDES := -I$(RELEASE_ROOT)/rtl/common -I$(RELEASE_ROOT)/rtl/geometry/ci
NETLIST_WRAPPER := $(RELEASE_ROOT)/tb/top/tb_top.sv
NETLIST_TAPS := $(RELEASE_ROOT)/tb/release/netlist_taps.py
NETLIST_MODELS := $(RELEASE_CELLS)/common_sim.vh $(RELEASE_CELLS)/ccu2c_sim.vh \
                  $(RELEASE_ROOT)/tb/release/mult18x18d_model.v $(RELEASE_ROOT)/tb/release/dp16kd_wide_model.v
NETLIST_CELLS := BB CCU2C DP16KD DP16KD_WIDE EHXPLLL L6MUX21 LUT4 MULT18X18D ODDRX1F PFUMX TRELLIS_DPR16X4 \
                 TRELLIS_FF

# Keep the observed modules and signals of the testbench through synthesis. The script is
# replaced only when it changes, because a new one means a new synthesis.
$(NETLIST_BUILD)/keep.ys: $(RELEASE_ROOT)/tb/top/find_taps.py $(NETLIST_WRAPPER) $(NETLIST_TAPS)
	mkdir -p $(dir $@)
	python3 $(NETLIST_TAPS) keep --wrapper $(NETLIST_WRAPPER) --out $@.tmp
	if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

# Synthesize at the CI geometry as the build flow does
$(NETLIST_BUILD)/synth.il: $(NETLIST_BUILD)/design_files.txt $(RELEASE_DEPENDS) $(NETLIST_BUILD)/keep.ys
	@echo "netlist-smoke: synthesizing pdet_top at 320x256"
	cd $(RELEASE_ROOT) && yosys -q -l $(NETLIST_BUILD)/synth.log \
	    -p "read_verilog $(NETLIST_INCLUDES) $(RELEASE_RTL)" \
	    -p "hierarchy -top pdet_top" \
	    -p "script $(NETLIST_BUILD)/keep.ys" \
	    -p "synth_ecp5 -nowidelut -top pdet_top" \
	    -p "write_rtlil $@.tmp"
	mv $@.tmp $@

# Write the Verilog netlist. The block RAM clock inverters are checked unused and their
# parameters dropped, because the block RAM model of the testbench does not declare them.
# Bidirectional I/O cells go back to BB, the same buffer, because Verilator rejects the test
# for a floating T in the yosys I/O model. Block RAMs in the 36-bit pseudo dual-port mode become
# DP16KD_WIDE, which has a model of its own. The kept instances get plain names, which the
# testbench reaches through its tap macros.
NETLIST_CONVERT := -p "select -assert-none t:DP16KD r:CLKAMUX=INV %i t:DP16KD r:CLKBMUX=INV %i %u" \
                   -p "setparam -unset CLKAMUX -unset CLKBMUX t:DP16KD" \
                   -p "select -assert-none t:TRELLIS_IO r:DIR=BIDIR %d" \
                   -p "chtype -set BB t:TRELLIS_IO" \
                   -p "setparam -unset DIR t:BB" \
                   -p "chtype -set DP16KD_WIDE t:DP16KD r:DATA_WIDTH_A=36 %i t:DP16KD r:DATA_WIDTH_B=36 %i %u"

$(NETLIST_BUILD)/convert.txt: release-recheck
	@mkdir -p $(dir $@)
	@echo '$(NETLIST_CONVERT)' > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

$(NETLIST_BUILD)/pdet_top.v: $(NETLIST_BUILD)/synth.il $(NETLIST_BUILD)/convert.txt
	yosys -q -l $(NETLIST_BUILD)/write.log \
	    -p "read_rtlil $<" \
	    $(NETLIST_CONVERT) \
	    -p "rename -unescape t:*" \
	    -p "tee -q -o $(NETLIST_BUILD)/stat.txt stat" \
	    -p "write_json $(NETLIST_BUILD)/pdet_top.json" \
	    -p "write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# The product netlist, only for its cell counts
$(NETLIST_BUILD)/product.json: $(NETLIST_BUILD)/design_files.txt $(RELEASE_DEPENDS)
	mkdir -p $(dir $@)
	cd $(RELEASE_ROOT) && yosys -q -l $(NETLIST_BUILD)/product_synth.log \
	    -p "read_verilog $(NETLIST_INCLUDES) $(RELEASE_RTL)" \
	    -p "synth_ecp5 -nowidelut -top pdet_top -json $@.tmp"
	mv $@.tmp $@

$(NETLIST_BUILD)/taps.svh: $(NETLIST_BUILD)/pdet_top.v
	python3 $(RELEASE_ROOT)/tb/release/netlist_cells.py $(NETLIST_BUILD)/pdet_top.json --models $(NETLIST_CELLS)
	python3 $(NETLIST_TAPS) taps $(NETLIST_BUILD)/pdet_top.json --wrapper $(NETLIST_WRAPPER) --out $@

# The testbench of tb/top built on the netlist, with the yosys cell models where yosys has them.
# The netlist gives some 200 MB of C++, so the code that runs once is compiled without optimization.
NETLIST_OPT ?= OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O2

$(NETLIST_BUILD)/Vtb_top: $(NETLIST_BUILD)/taps.svh $(NETLIST_BUILD)/pdet_top.v $(NETLIST_MODELS) \
        $(wildcard $(RELEASE_ROOT)/tb/top/* $(RELEASE_ROOT)/tb/models/* $(RELEASE_ROOT)/tb/sdram/*)
	@test -n "$(TB_CPP)" || (echo "netlist-smoke: FAILED, tb/top/top.mk is not included"; exit 1)
	@echo "netlist-smoke: building the testbench on the netlist"
	cd $(RELEASE_ROOT) && verilator --cc --exe --build -j $(RELEASE_JOBS) --timing -Wno-fatal -Wno-lint -Wno-style \
	    $(TB_DEFINES) -DNO_INCLUDES -I$(NETLIST_BUILD) -I$(RELEASE_CELLS) --top-module tb_top \
	    --Mdir $(NETLIST_BUILD)/obj -MAKEFLAGS "$(NETLIST_OPT)" \
	    -CFLAGS "-std=c++17 -I$(RELEASE_ROOT)/model/include" -LDFLAGS "$(abspath $(TB_MODEL_LIB))" \
	    -o $@ $(NETLIST_MODELS) $(TB_MODELS) $(NETLIST_BUILD)/pdet_top.v $(TB_WRAPPER) $(abspath $(TB_CPP)) \
	    > $(NETLIST_BUILD)/build.log 2>&1 || (tail -40 $(NETLIST_BUILD)/build.log; exit 1)

netlist-build: model-lib
	$(MAKE) $(NETLIST_BUILD)/Vtb_top $(NETLIST_BUILD)/product.json

# The cell models against RTL: block RAMs of 36 bits in both reset modes and of 9 bits, three
# multipliers, a distributed RAM and an adder, synthesized and converted as above, then run beside
# their own RTL on random inputs
NETLIST_MODEL_TEST := $(NETLIST_BUILD)/model_test
NETLIST_MODEL_SOURCES := $(RELEASE_ROOT)/tb/release/model_test.v $(RELEASE_ROOT)/tb/release/model_test_tb.sv \
                         $(RELEASE_ROOT)/tb/release/model_test.cpp

$(NETLIST_MODEL_TEST)/model_test_netlist.v: $(RELEASE_ROOT)/tb/release/model_test.v
	mkdir -p $(dir $@)
	yosys -q -l $(NETLIST_MODEL_TEST)/synth.log \
	    -p "read_verilog $<" \
	    -p "synth_ecp5 -nowidelut -top model_test" \
	    $(NETLIST_CONVERT) \
	    -p "select -assert-any t:DP16KD_WIDE r:RESETMODE=SYNC %i" -p "select -assert-any t:DP16KD_WIDE r:RESETMODE=ASYNC %i" \
	    -p "select -assert-any t:DP16KD" -p "select -assert-any t:MULT18X18D" \
	    -p "select -assert-any t:TRELLIS_DPR16X4" -p "select -assert-any t:CCU2C" \
	    -p "rename model_test model_test_netlist" \
	    -p "write_verilog -noattr $@.tmp"
	mv $@.tmp $@

$(NETLIST_MODEL_TEST)/Vmodel_test_tb: $(NETLIST_MODEL_TEST)/model_test_netlist.v $(NETLIST_MODEL_SOURCES) \
        $(NETLIST_MODELS) $(RELEASE_ROOT)/tb/models/ecp5_cells.v
	cd $(RELEASE_ROOT) && verilator --cc --exe --build -j $(RELEASE_JOBS) -Wno-fatal -Wno-lint -Wno-style -DPDET_SIM_CELLS \
	    -DNO_INCLUDES -I$(RELEASE_CELLS) --top-module model_test_tb --Mdir $(NETLIST_MODEL_TEST)/obj \
	    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" -CFLAGS "-std=c++17 -O2" -o $@ \
	    $(NETLIST_MODELS) tb/models/ecp5_cells.v $< $(NETLIST_MODEL_SOURCES) \
	    > $(NETLIST_MODEL_TEST)/build.log 2>&1 || (tail -40 $(NETLIST_MODEL_TEST)/build.log; exit 1)

netlist-model-test: $(NETLIST_MODEL_TEST)/Vmodel_test_tb
	$<

netlist-smoke: netlist-model-test netlist-build
	python3 $(RELEASE_ROOT)/tb/release/netlist_cells.py $(NETLIST_BUILD)/pdet_top.json \
	    --product $(NETLIST_BUILD)/product.json --models $(NETLIST_CELLS)
	cd $(RELEASE_ROOT) && python3 tb/top/run_cases.py --binary $(NETLIST_BUILD)/Vtb_top \
	    --logs $(NETLIST_BUILD)/logs --jobs 1 smoke

# Line coverage of the RTL over the short cases of the top-level testbench
.PHONY: coverage coverage-build coverage-plant

COVERAGE_BUILD := $(RELEASE_BUILD)/coverage
COVERAGE_MINIMUM := 90
COVERAGE_CASES = $(TB_SHORT_CASES)
COVERAGE_WRITER := $(RELEASE_ROOT)/tb/release/coverage_write.sv $(RELEASE_ROOT)/tb/release/coverage_write.cpp
COVERAGE_INCLUDES := -I$(RELEASE_ROOT)/rtl/common -I$(RELEASE_ROOT)/rtl/geometry/ci
COVERAGE_TB := $(wildcard $(RELEASE_ROOT)/tb/top/* $(RELEASE_ROOT)/tb/models/* $(RELEASE_ROOT)/tb/sdram/*)

# Observation points, found as tb/top/top.mk finds them
$(COVERAGE_BUILD)/taps.svh: $(COVERAGE_BUILD)/design_files.txt $(RELEASE_DEPENDS) $(COVERAGE_TB)
	@test -n "$(TB_CPP)" || (echo "coverage: FAILED, tb/top/top.mk is not included"; exit 1)
	mkdir -p $(COVERAGE_BUILD)/json
	cd $(RELEASE_ROOT) && verilator --json-only --timing -Wno-fatal -Wno-lint -Wno-style $(TB_DEFINES) \
	    $(COVERAGE_INCLUDES) --top-module pdet_top --Mdir $(COVERAGE_BUILD)/json $(TB_MODELS) $(RELEASE_RTL) \
	    > $(COVERAGE_BUILD)/json.log 2>&1 || (cat $(COVERAGE_BUILD)/json.log; exit 1)
	cd $(RELEASE_ROOT) && python3 tb/top/find_taps.py $(COVERAGE_BUILD)/json/Vpdet_top.tree.json --out $@

# The testbench of tb/top with line coverage, and a writer of the counters at the end of a run
$(COVERAGE_BUILD)/Vtb_top: $(COVERAGE_BUILD)/taps.svh $(RELEASE_DEPENDS) $(COVERAGE_TB) $(COVERAGE_WRITER)
	@echo "coverage: building the top-level testbench with line coverage"
	cd $(RELEASE_ROOT) && verilator --cc --exe --build -j $(RELEASE_JOBS) --timing --coverage-line \
	    -Wno-fatal -Wno-lint -Wno-style $(TB_DEFINES) -I$(COVERAGE_BUILD) $(COVERAGE_INCLUDES) \
	    --top-module tb_top --Mdir $(COVERAGE_BUILD)/obj -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
	    -CFLAGS "-std=c++17 -O2 -I$(RELEASE_ROOT)/model/include" -LDFLAGS "$(abspath $(TB_MODEL_LIB))" \
	    -o $@ $(TB_MODELS) $(RELEASE_RTL) $(TB_WRAPPER) $(COVERAGE_WRITER) $(abspath $(TB_CPP)) \
	    > $(COVERAGE_BUILD)/build.log 2>&1 || (tail -40 $(COVERAGE_BUILD)/build.log; exit 1)

coverage-build: model-lib
	$(MAKE) $(COVERAGE_BUILD)/Vtb_top

# One run a case. A failing case still counts its lines, and the report shows its verdict.
$(COVERAGE_BUILD)/runs/%.dat: $(COVERAGE_BUILD)/Vtb_top
	@mkdir -p $(dir $@)
	@echo "coverage: running $*"
	@cd $(RELEASE_ROOT) && $(COVERAGE_BUILD)/Vtb_top --case $* +verilator+coverage+file+$@.tmp \
	    > $(COVERAGE_BUILD)/runs/$*.log 2>&1; echo "coverage: $* ended with status $$?"
	@test -s $@.tmp || (echo "coverage: FAILED, $* wrote no counters, see $(COVERAGE_BUILD)/runs/$*.log"; exit 1)
	@mv $@.tmp $@

$(COVERAGE_BUILD)/coverage.info: $(foreach case,$(COVERAGE_CASES),$(COVERAGE_BUILD)/runs/$(case).dat)
	@test -n "$(COVERAGE_CASES)" || (echo "coverage: FAILED, no short cases are listed"; exit 1)
	verilator_coverage --write-info $@.tmp $^
	mv $@.tmp $@

coverage: coverage-build
	$(MAKE) -j$(RELEASE_JOBS) $(COVERAGE_BUILD)/coverage.info
	python3 $(RELEASE_ROOT)/tb/release/coverage_report.py $(COVERAGE_BUILD)/coverage.info \
	    --root $(RELEASE_ROOT) --files $(RELEASE_FILES) --minimum $(COVERAGE_MINIMUM) \
	    --uncovered $(COVERAGE_BUILD)/uncovered.txt \
	    --logs $(foreach case,$(COVERAGE_CASES),$(COVERAGE_BUILD)/runs/$(case).log)

# The same report on the counters of the harness case alone, which simulates no design and must fail
coverage-plant: coverage-build
	$(MAKE) $(COVERAGE_BUILD)/runs/harness.dat
	verilator_coverage --write-info $(COVERAGE_BUILD)/harness.info $(COVERAGE_BUILD)/runs/harness.dat
	@if python3 $(RELEASE_ROOT)/tb/release/coverage_report.py $(COVERAGE_BUILD)/harness.info \
	        --root $(RELEASE_ROOT) --files $(RELEASE_FILES) --minimum $(COVERAGE_MINIMUM); then \
	    echo "coverage-plant: FAILED, the report passed counters of a run that simulated nothing"; exit 1; \
	else \
	    echo "coverage-plant: passed, the report failed the harness-only counters"; \
	fi

# Every release run of one commit, from a clean clone into an empty folder
RELEASE_COMMIT ?= HEAD
RELEASE_FOLDER ?=

release-runs:
	@test -n "$(RELEASE_FOLDER)" || (echo "release-runs: FAILED, set RELEASE_FOLDER to an empty place"; exit 1)
	$(RELEASE_ROOT)/flow/release_runs.sh $$(git -C $(RELEASE_ROOT) rev-parse $(RELEASE_COMMIT)) $(RELEASE_FOLDER)
