# Band reader: lint, unit testbench, planted faults, out-of-context timing

BANDS_BUILD := $(or $(BUILD),build)/bands
BANDS_RTL := rtl/bands/band_reader.v rtl/bands/band_smoother.v
BANDS_TB := tb/bands/bands_tb.cpp
BANDS_MODEL_LIB := build/model/libpdetmodel.a
BANDS_SIZE = $(shell sed -n 's/^localparam IMAGE_\(WIDTH\|HEIGHT\) = \([0-9]*\);/-DIMAGE_\1=\2/p' \
	rtl/geometry/$(1)/geometry.vh)

.PHONY: bands-test bands-lint bands-model bands-plant bands-timing

# Lint with both geometries, and fail on any yosys warning from this unit's files
bands-lint:
	@mkdir -p $(BANDS_BUILD)
	@for geometry in ci full; do \
		echo "bands-lint: verilator -Wall on band_reader ($$geometry geometry)"; \
		verilator --lint-only -Wall -Irtl/geometry/$$geometry --top-module band_reader $(BANDS_RTL) || exit 1; \
	done
	@echo "bands-lint: yosys read of the unit"
	yosys -q -l $(BANDS_BUILD)/read.log -p "read_verilog -Irtl/geometry/full $(BANDS_RTL); \
	  hierarchy -check -top band_reader; proc"
	@if grep -i warning $(BANDS_BUILD)/read.log | grep -v -e 'geometry.vh' -e '^Warnings: '; then \
		echo "bands-lint: FAILED, yosys warnings above"; exit 1; fi
	@echo "bands-lint: passed"

bands-model:
	$(MAKE) -C model lib

$(BANDS_BUILD)/%/Vband_reader: $(BANDS_RTL) $(BANDS_TB) rtl/geometry/%/geometry.vh $(wildcard $(BANDS_MODEL_LIB)) | bands-model
	@mkdir -p $(dir $@)
	@echo "bands: building the testbench ($* geometry)"
	verilator --cc --exe --build -O2 -j 2 --Mdir $(dir $@) -Irtl/geometry/$* \
	  --top-module band_reader -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2" \
	  -CFLAGS "-O2 -std=c++17 -Wall -I$(abspath model/include) $(call BANDS_SIZE,$*)" \
	  -LDFLAGS "$(abspath $(BANDS_MODEL_LIB))" $(BANDS_RTL) $(BANDS_TB)

# Runs: two seeds of 320x256 and one of 1280x720, every band of every scale in four buffers each
BANDS_RUNS := ci:1 ci:2 full:3

bands-test: bands-lint bands-plant $(BANDS_BUILD)/ci/Vband_reader $(BANDS_BUILD)/full/Vband_reader
	@for run in $(BANDS_RUNS); do \
		geometry=$${run%%:*}; seed=$${run#*:}; \
		echo "bands-test: $$geometry geometry, seed $$seed"; \
		if ! $(BANDS_BUILD)/$$geometry/Vband_reader +seed=$$seed > $(BANDS_BUILD)/$${geometry}_$$seed.log; then \
			grep -m 30 -e FAIL $(BANDS_BUILD)/$${geometry}_$$seed.log; tail -3 $(BANDS_BUILD)/$${geometry}_$$seed.log; \
			echo "bands-test: FAILED in the $$geometry run with seed $$seed"; exit 1; fi; \
		grep -e "ideal port" -e "one frame" -e "below ring_limit" -e "PASS" $(BANDS_BUILD)/$${geometry}_$$seed.log; \
	done
	@echo "bands-test: passed"

# Each check must catch its planted fault
BANDS_PLANTS := data:"channel" limit:"at or above ring_limit" ready:"ahead" abort:"ring write after abort" \
	drain:"still owed" status:"end_status" twice:"written twice" command:"outside the band" \
	port:"port_up low" reset:"during reset" complete:"complete band wrote" hang:"hung" held:"held the reader back" \
	rest:"not the expected read"

bands-plant: $(BANDS_BUILD)/ci/Vband_reader
	@for plant in $(BANDS_PLANTS); do \
		name=$${plant%%:*}; expected=$$(echo $${plant#*:} | tr -d '"'); \
		echo "bands-plant: planted '$$name', the run must fail with '$$expected'"; \
		if $(BANDS_BUILD)/ci/Vband_reader +seed=1 +plant=$$name > $(BANDS_BUILD)/plant_$$name.log; then \
			echo "bands-plant: FAILED, the planted '$$name' fault was not caught"; exit 1; fi; \
		if ! grep -m1 "FAIL at.*$$expected" $(BANDS_BUILD)/plant_$$name.log; then \
			tail -5 $(BANDS_BUILD)/plant_$$name.log; \
			echo "bands-plant: FAILED, '$$name' failed for another reason"; exit 1; fi; \
	done
	@echo "bands-plant: every planted fault caught"

# Out-of-context timing at 120 MHz with the product geometry, placer seed BANDS_SEED
BANDS_TIMING := $(BANDS_BUILD)/timing
BANDS_SEED ?= 1

bands-timing:
	@mkdir -p $(BANDS_TIMING)
	@echo "bands-timing: synthesizing band_reader"
	yosys -q -l $(BANDS_TIMING)/synth.log -p "read_verilog -Irtl/geometry/full $(BANDS_RTL); \
	  synth_ecp5 -nowidelut -top band_reader -json $(BANDS_TIMING)/band_reader.json; \
	  tee -q -o $(BANDS_TIMING)/band_reader.stat stat"
	@echo "bands-timing: placing and routing band_reader at 120 MHz, seed $(BANDS_SEED)"
	rm -f $(BANDS_TIMING)/band_reader.report.json
	-nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 120 --seed $(BANDS_SEED) \
	  --json $(BANDS_TIMING)/band_reader.json --report $(BANDS_TIMING)/band_reader.report.json \
	  -q -l $(BANDS_TIMING)/band_reader.pnr.log
	python3 rtl/bands/bands_timing.py --clock-mhz 120 --stat $(BANDS_TIMING)/band_reader.stat \
	  $(BANDS_TIMING)/band_reader.report.json
