# Candidate unit test and timing

CANDIDATES_RTL := rtl/candidates/candidate_unit.v rtl/candidates/candidate_keep.v rtl/candidates/candidate_suppress.v
CANDIDATES_TB := tb/candidates/tb_candidates.cpp
CANDIDATES_GEOMETRIES := ci full
CANDIDATES_MODEL_LIB := build/model/libpdetmodel.a
CANDIDATES_SEED ?= 1

candidates_width = $(shell sed -n 's/^localparam IMAGE_WIDTH = \([0-9]*\);/\1/p' rtl/geometry/$(1)/geometry.vh)
candidates_height = $(shell sed -n 's/^localparam IMAGE_HEIGHT = \([0-9]*\);/\1/p' rtl/geometry/$(1)/geometry.vh)

.PHONY: candidates-test candidates-lint candidates-timing candidates-mutants

candidates-lint:
	@echo "candidates-lint: verilator -Wall on candidate_unit, both geometries"
	$(foreach geometry,$(CANDIDATES_GEOMETRIES),\
	  verilator --lint-only -Wall -Irtl/geometry/$(geometry) --top-module candidate_unit $(CANDIDATES_RTL) &&) true

# Testbench binary of one geometry
$(BUILD)/candidates/%/Vcandidate_unit: $(CANDIDATES_RTL) $(CANDIDATES_TB) rtl/geometry/%/geometry.vh $(CANDIDATES_MODEL_LIB)
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -O2 -j 2 --Mdir $(dir $@) -Irtl/geometry/$* \
	  --top-module candidate_unit -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2" \
	  -CFLAGS "-O2 -std=c++17 -I$(abspath model/include) -DIMAGE_WIDTH=$(call candidates_width,$*) \
	  -DIMAGE_HEIGHT=$(call candidates_height,$*)" \
	  -LDFLAGS "$(abspath $(CANDIDATES_MODEL_LIB))" $(CANDIDATES_RTL) $(CANDIDATES_TB)

candidates-test: candidates-lint
	@echo "candidates-test: building the reference model library"
	$(MAKE) -C model lib
	$(MAKE) $(foreach geometry,$(CANDIDATES_GEOMETRIES),$(BUILD)/candidates/$(geometry)/Vcandidate_unit)
	@for geometry in $(CANDIDATES_GEOMETRIES); do \
	  echo "candidates-test: running the candidate testbench ($$geometry geometry)"; \
	  $(BUILD)/candidates/$$geometry/Vcandidate_unit --seed=$(CANDIDATES_SEED) || exit 1; \
	done

# Out-of-context timing of one unit, product geometry, core at 120 MHz
CANDIDATES_TIMING := $(BUILD)/candidates/timing

candidates-timing:
	@mkdir -p $(CANDIDATES_TIMING)
	@echo "candidates-timing: synthesizing candidate_unit"
	yosys -q -l $(CANDIDATES_TIMING)/yosys.log -p "read_verilog -Irtl/geometry/full $(CANDIDATES_RTL); \
	  synth_ecp5 -nowidelut -top candidate_unit -json $(CANDIDATES_TIMING)/candidate_unit.json; \
	  tee -q -o $(CANDIDATES_TIMING)/stat.txt stat"
	@echo "candidates-timing: synthesizing again without flattening, for the cells of each module"
	yosys -q -l $(CANDIDATES_TIMING)/yosys_modules.log -p "read_verilog -Irtl/geometry/full $(CANDIDATES_RTL); \
	  synth_ecp5 -nowidelut -noflatten -top candidate_unit; tee -q -o $(CANDIDATES_TIMING)/stat_modules.txt stat"
	@echo "candidates-timing: placing and routing out of context"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 120 \
	  --json $(CANDIDATES_TIMING)/candidate_unit.json --report $(CANDIDATES_TIMING)/report.json \
	  -l $(CANDIDATES_TIMING)/nextpnr.log
	@grep -E "TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:|MULT18X18D:" $(CANDIDATES_TIMING)/nextpnr.log
	@grep "Max frequency" $(CANDIDATES_TIMING)/nextpnr.log | tail -1

# Broken copies of the unit, each of which the testbench must fail
candidates-mutants:
	$(MAKE) -C model lib
	python3 tb/candidates/mutants.py --work $(BUILD)/candidates/mutants --geometry rtl/geometry/full \
	  --model-lib $(CANDIDATES_MODEL_LIB) --width $(call candidates_width,full) --height $(call candidates_height,full)
