# Overlay unit test

VIDEO_TEST_GEOMETRY ?= ci
VIDEO_BUILD := $(BUILD)/video/$(VIDEO_TEST_GEOMETRY)
VIDEO_GEOMETRY ?= rtl/geometry/$(VIDEO_TEST_GEOMETRY)
VIDEO_RTL := rtl/video/overlay_unit.v rtl/video/overlay.v rtl/video/overlay_list.v \
	rtl/video/overlay_box_ram.v rtl/common/sync_bits.v
VIDEO_MODEL_LIB := build/model/libpdetmodel.a
VIDEO_WIDTH = $(shell sed -n 's/^localparam IMAGE_WIDTH = \([0-9]*\);/\1/p' $(VIDEO_GEOMETRY)/geometry.vh)
VIDEO_HEIGHT = $(shell sed -n 's/^localparam IMAGE_HEIGHT = \([0-9]*\);/\1/p' $(VIDEO_GEOMETRY)/geometry.vh)

.PHONY: video-test video-lint video-timing

video-lint:
	@echo "video-lint: verilator -Wall on overlay_unit"
	verilator --lint-only -Wall -I$(VIDEO_GEOMETRY) -Irtl/common --top-module overlay_unit $(VIDEO_RTL)

$(VIDEO_BUILD)/Voverlay_unit: $(VIDEO_RTL) tb/video/tb_overlay.cpp $(VIDEO_GEOMETRY)/geometry.vh $(VIDEO_MODEL_LIB)
	@mkdir -p $(VIDEO_BUILD)
	verilator --cc --exe --build -O2 -j 2 --Mdir $(VIDEO_BUILD) -I$(VIDEO_GEOMETRY) -Irtl/common \
	  --top-module overlay_unit -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2" \
	  -CFLAGS "-O2 -std=c++17 -I$(abspath model/include) -DIMAGE_WIDTH=$(VIDEO_WIDTH) -DIMAGE_HEIGHT=$(VIDEO_HEIGHT)" \
	  -LDFLAGS "$(abspath $(VIDEO_MODEL_LIB))" $(VIDEO_RTL) tb/video/tb_overlay.cpp

video-test: video-lint
	@echo "video-test: building the reference model library"
	$(MAKE) -C model lib
	$(MAKE) $(VIDEO_BUILD)/Voverlay_unit
	@echo "video-test: running the overlay testbench ($(VIDEO_TEST_GEOMETRY) geometry)"
	$(VIDEO_BUILD)/Voverlay_unit

# Out-of-context timing of the overlay, product geometry, pixel clock at 100 MHz and core at 120 MHz
VIDEO_TIMING := $(BUILD)/video/timing

video-timing:
	@mkdir -p $(VIDEO_TIMING)
	@echo "video-timing: synthesizing overlay_unit"
	yosys -q -l $(VIDEO_TIMING)/yosys.log -p "read_verilog -Irtl/geometry/full -Irtl/common $(VIDEO_RTL); \
	  synth_ecp5 -nowidelut -top overlay_unit -json $(VIDEO_TIMING)/overlay_unit.json"
	printf 'ctx.addClock("pclk", 100)\nctx.addClock("clk", 120)\n' > $(VIDEO_TIMING)/clocks.py
	@echo "video-timing: placing and routing out of context"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	  --json $(VIDEO_TIMING)/overlay_unit.json --pre-pack $(VIDEO_TIMING)/clocks.py \
	  --report $(VIDEO_TIMING)/report.json -l $(VIDEO_TIMING)/nextpnr.log
	@grep -E "Max frequency|TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|MULT18X18D:" $(VIDEO_TIMING)/nextpnr.log | tail -8
