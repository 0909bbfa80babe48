# Top-level testbench: build, short cases for CI, full-size case

TB_BUILD ?= $(abspath $(or $(BUILD),build))/tb
TB_FILES ?= flow/files.f
TB_RTL = $(shell grep -v '^\#' $(TB_FILES))
TB_MODELS := tb/models/ehxplll.v tb/models/ecp5_cells.v tb/sdram/sdram_device.sv tb/sdram/sdram_pair_model.sv
TB_WRAPPER := tb/top/tb_top.sv
TB_CPP := tb/top/main.cpp tb/top/bench.cpp tb/top/cases.cpp tb/top/dpi.cpp tb/top/reference.cpp tb/top/selftest.cpp \
	tb/models/sensor.cpp tb/models/spi_host.cpp tb/models/video_checker.cpp
TB_HEADERS := $(wildcard tb/top/*.h tb/models/*.h)
TB_MODEL_LIB := build/model/libpdetmodel.a
TB_DEFINES := -DPDET_SIM_PLL -DPDET_SIM_CELLS
TB_SHORT_CASES := harness smoke stalls faults resets table kept follow-fault cause-reset deep-share \
	deep-share-0.9 deep-share-1.4 deep-share-1.7 deep-share-0.97 deep-share-1.455 return-share \
	return-share-early return-share-1.15
TB_JOBS ?= 6
TB_BUILD_JOBS ?= 2

.PHONY: tb-build tb-build-full tb-short tb-full
.PRECIOUS: $(TB_BUILD)/%/taps.svh

# Taps: the instances of the integrated units that the harness observes
$(TB_BUILD)/%/taps.svh: $(TB_FILES) $(TB_RTL) $(TB_MODELS) tb/top/find_taps.py
	@echo "tb: finding the observation points in pdet_top ($* geometry)"
	@mkdir -p $(TB_BUILD)/$*/json
	verilator --json-only --timing -Wno-fatal -Wno-lint -Wno-style $(TB_DEFINES) -Irtl/common -Irtl/geometry/$* \
	    --top-module pdet_top --Mdir $(TB_BUILD)/$*/json $(TB_MODELS) $(TB_RTL) > $(TB_BUILD)/$*/json.log 2>&1 \
	    || (cat $(TB_BUILD)/$*/json.log; exit 1)
	python3 tb/top/find_taps.py $(TB_BUILD)/$*/json/Vpdet_top.tree.json --out $@

$(TB_BUILD)/%/Vtb_top: $(TB_BUILD)/%/taps.svh $(TB_RTL) $(TB_MODELS) $(TB_WRAPPER) $(TB_CPP) $(TB_HEADERS) $(TB_MODEL_LIB)
	@echo "tb: building the top-level testbench ($* geometry)"
	verilator --cc --exe --build -j $(TB_BUILD_JOBS) --timing -Wno-fatal -Wno-lint -Wno-style $(TB_DEFINES) \
	    -I$(TB_BUILD)/$* -Irtl/common -Irtl/geometry/$* --top-module tb_top --Mdir $(TB_BUILD)/$*/obj \
	    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
	    -CFLAGS "-std=c++17 -O2 -I$(abspath model/include)" -LDFLAGS "$(abspath $(TB_MODEL_LIB))" \
	    -o $@ $(TB_MODELS) $(TB_RTL) $(TB_WRAPPER) $(abspath $(TB_CPP)) > $(TB_BUILD)/$*/build.log 2>&1 \
	    || (tail -40 $(TB_BUILD)/$*/build.log; exit 1)
	@grep -E "^%Warning" $(TB_BUILD)/$*/build.log | head -20 || true

# The model library comes from the root Makefile's model-lib, shared with the other targets
tb-build: model-lib
	$(MAKE) $(TB_BUILD)/ci/Vtb_top

tb-build-full: model-lib
	$(MAKE) $(TB_BUILD)/full/Vtb_top

# Short cases at 320x256, then one line 'N passed, N failed'
tb-short: tb-build
	python3 tb/top/run_cases.py --binary $(TB_BUILD)/ci/Vtb_top --logs $(TB_BUILD)/ci/logs --jobs $(TB_JOBS) \
	    --known-misses tests/known_misses.txt $(TB_SHORT_CASES)

# Engine share of the deep-share case at camera offsets of 0.9 to 1.7 ms in steps of 0.025 ms, and
# of both return cases at 0.9 to 1.7 ms in steps of 0.05 and 0.1 ms, with a table of every figure
TB_SHARE_CASES := $(shell python3 -c "print(' '.join(['deep-share-%.3f' % (0.9 + 0.025 * i) for i in range(33)] \
	+ ['return-share-%.3f' % (0.9 + 0.05 * i) for i in range(17)] \
	+ ['return-share-early-%.3f' % (0.9 + 0.1 * i) for i in range(9)]))")

.PHONY: tb-share-sweep

tb-share-sweep: tb-build
	@status=0; \
	python3 tb/top/run_cases.py --binary $(TB_BUILD)/ci/Vtb_top --logs $(TB_BUILD)/ci/sweep --jobs $(TB_JOBS) \
	    --known-misses tests/known_misses.txt $(TB_SHARE_CASES) || status=1; \
	python3 tb/top/share_table.py --logs $(TB_BUILD)/ci/sweep --known-misses tests/known_misses.txt \
	    $(TB_SHARE_CASES) > $(TB_BUILD)/ci/share_sweep.txt || status=1; \
	cat $(TB_BUILD)/ci/share_sweep.txt; \
	exit $$status

# Full-size run, outside CI: needs the full-size scenes of tools/scenes
tb-full: tb-build-full build/scenes/test_cam0.txt build/scenes/test_cam1.txt
	python3 tb/top/run_cases.py --binary $(TB_BUILD)/full/Vtb_top --logs $(TB_BUILD)/full/logs --jobs 1 \
	    --known-misses tests/known_misses.txt full

# Long full-size cases, outside CI, one target each. Each takes one core for 40 to 60 minutes.
TB_LONG_CASES := limit-inphase limit-phase budget-long deep-full cut-full
TB_LONG_TARGETS := $(addprefix tb-,$(TB_LONG_CASES))

.PHONY: tb-long $(TB_LONG_TARGETS)

$(TB_LONG_TARGETS): tb-%: tb-build-full build/scenes/test_cam0.txt build/scenes/test_cam1.txt
	python3 tb/top/run_cases.py --binary $(TB_BUILD)/full/Vtb_top --logs $(TB_BUILD)/full/logs --figures \
	    --known-misses tests/known_misses.txt $*

tb-long: tb-build-full build/scenes/test_cam0.txt build/scenes/test_cam1.txt
	python3 tb/top/run_cases.py --binary $(TB_BUILD)/full/Vtb_top --logs $(TB_BUILD)/full/logs --jobs $(TB_JOBS) \
	    --figures --known-misses tests/known_misses.txt $(TB_LONG_CASES)
