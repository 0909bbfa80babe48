# Capture path unit test

CAPTURE_TEST_GEOMETRY ?= ci
CAPTURE_BUILD := $(BUILD)/capture/$(CAPTURE_TEST_GEOMETRY)
CAPTURE_GEOMETRY ?= rtl/geometry/$(CAPTURE_TEST_GEOMETRY)
CAPTURE_RTL := rtl/capture/capture_port.v rtl/capture/capture.v rtl/capture/clock_monitor.v \
	rtl/common/async_fifo.v rtl/common/reset_bridge.v rtl/common/sync_bits.v
CAPTURE_WIDTH = $(shell sed -n 's/^localparam IMAGE_WIDTH = \([0-9]*\);/\1/p' $(CAPTURE_GEOMETRY)/geometry.vh)
CAPTURE_HEIGHT = $(shell sed -n 's/^localparam IMAGE_HEIGHT = \([0-9]*\);/\1/p' $(CAPTURE_GEOMETRY)/geometry.vh)

.PHONY: capture-test capture-lint capture-timing

capture-lint:
	@echo "capture-lint: verilator -Wall on capture_port"
	verilator --lint-only -Wall -I$(CAPTURE_GEOMETRY) -Irtl/common --top-module capture_port $(CAPTURE_RTL)

$(CAPTURE_BUILD)/Vcapture_port: $(CAPTURE_RTL) tb/capture/tb_capture.cpp $(CAPTURE_GEOMETRY)/geometry.vh
	@mkdir -p $(CAPTURE_BUILD)
	verilator --cc --exe --build -O2 -j 2 --Mdir $(CAPTURE_BUILD) -I$(CAPTURE_GEOMETRY) -Irtl/common \
	  --top-module capture_port -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2" -CFLAGS "-O2 -std=c++17 -DIMAGE_WIDTH=$(CAPTURE_WIDTH) -DIMAGE_HEIGHT=$(CAPTURE_HEIGHT)" \
	  $(CAPTURE_RTL) tb/capture/tb_capture.cpp

capture-test: capture-lint $(CAPTURE_BUILD)/Vcapture_port
	@echo "capture-test: running the capture testbench ($(CAPTURE_TEST_GEOMETRY) geometry)"
	$(CAPTURE_BUILD)/Vcapture_port

# Out-of-context timing of the capture path, product geometry, pixel clock at 100 MHz and core at 120 MHz
CAPTURE_TIMING := $(BUILD)/capture/timing

capture-timing:
	@mkdir -p $(CAPTURE_TIMING)
	@echo "capture-timing: synthesizing capture_port"
	yosys -q -l $(CAPTURE_TIMING)/yosys.log -p "read_verilog -Irtl/geometry/full -Irtl/common $(CAPTURE_RTL); \
	  synth_ecp5 -nowidelut -top capture_port -json $(CAPTURE_TIMING)/capture_port.json"
	printf 'ctx.addClock("pclk", 100)\nctx.addClock("clk", 120)\n' > $(CAPTURE_TIMING)/clocks.py
	@echo "capture-timing: placing and routing out of context"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	  --json $(CAPTURE_TIMING)/capture_port.json --pre-pack $(CAPTURE_TIMING)/clocks.py \
	  --report $(CAPTURE_TIMING)/report.json -l $(CAPTURE_TIMING)/nextpnr.log
	@grep -E "Max frequency|TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|MULT18X18D:" $(CAPTURE_TIMING)/nextpnr.log | tail -8
