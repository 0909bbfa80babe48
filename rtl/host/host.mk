# Host port unit test

HOST_TEST_GEOMETRY ?= ci
HOST_BUILD := $(BUILD)/host/$(HOST_TEST_GEOMETRY)
HOST_GEOMETRY ?= rtl/geometry/$(HOST_TEST_GEOMETRY)
HOST_RTL := rtl/host/host.v rtl/host/spi_port.v rtl/host/host_regs.v rtl/host/mailbox.v rtl/common/sync_bits.v
HOST_WIDTH = $(shell sed -n 's/^localparam IMAGE_WIDTH = \([0-9]*\);/\1/p' $(HOST_GEOMETRY)/geometry.vh)
HOST_HEIGHT = $(shell sed -n 's/^localparam IMAGE_HEIGHT = \([0-9]*\);/\1/p' $(HOST_GEOMETRY)/geometry.vh)

# The lamps divide the core clock, so the testbench runs a 90 kHz core to see them blink
HOST_TEST_HZ := 90000

.PHONY: host-test host-lint host-timing

host-lint:
	@echo "host-lint: verilator -Wall on host"
	verilator --lint-only -Wall -I$(HOST_GEOMETRY) -Irtl/common --top-module host $(HOST_RTL)

$(HOST_BUILD)/Vhost: $(HOST_RTL) tb/host/tb_host.cpp $(HOST_GEOMETRY)/geometry.vh
	@mkdir -p $(HOST_BUILD)
	verilator --cc --exe --build -O2 -j 2 --Mdir $(HOST_BUILD) -I$(HOST_GEOMETRY) -Irtl/common \
	  --top-module host -GCORE_HZ=$(HOST_TEST_HZ) -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2" \
	  -CFLAGS "-O2 -std=c++17 -DCORE_HZ=$(HOST_TEST_HZ) -DIMAGE_WIDTH=$(HOST_WIDTH) -DIMAGE_HEIGHT=$(HOST_HEIGHT)" \
	  $(HOST_RTL) tb/host/tb_host.cpp

host-test: host-lint $(HOST_BUILD)/Vhost
	@echo "host-test: running the host port testbench ($(HOST_TEST_GEOMETRY) geometry)"
	$(HOST_BUILD)/Vhost

# Out-of-context timing of the host port, product geometry, core at 120 MHz
HOST_TIMING := $(BUILD)/host/timing

host-timing:
	@mkdir -p $(HOST_TIMING)
	@echo "host-timing: synthesizing host"
	yosys -q -l $(HOST_TIMING)/yosys.log -p "read_verilog -Irtl/geometry/full -Irtl/common $(HOST_RTL); \
	  synth_ecp5 -nowidelut -top host -json $(HOST_TIMING)/host.json"
	@echo "host-timing: placing and routing out of context"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 120 \
	  --json $(HOST_TIMING)/host.json --report $(HOST_TIMING)/report.json -l $(HOST_TIMING)/nextpnr.log
	@grep -E "Max frequency|TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|MULT18X18D:" $(HOST_TIMING)/nextpnr.log | tail -8
