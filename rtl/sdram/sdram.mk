# SDRAM pair unit: testbench, planted timing faults and out-of-context timing

SDRAM_BUILD := build/sdram
SDRAM_RTL := rtl/common/sync_bits.v rtl/common/reset_bridge.v rtl/common/async_fifo.v \
	rtl/sdram/sdram_arbiter.v rtl/sdram/sdram_controller.v rtl/sdram/sdram_capture.v \
	rtl/sdram/sdram_pair.v
SDRAM_MODEL := tb/sdram/sdram_device.sv tb/sdram/sdram_pair_model.sv
SDRAM_TB := $(SDRAM_MODEL) tb/sdram/sdram_tb_top.sv tb/sdram/sdram_tb.cpp
SDRAM_VERILATOR := verilator --cc --exe --build -j 2 --top-module sdram_tb_top \
	-Wno-fatal -CFLAGS -std=c++17 -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2"

# Faults planted in the controller and the rule the bus model must report for each
SDRAM_FAULTS := 1:tRCD 2:tRP 3:tRAS 4:tRC 5:tWR 6:tRFC 7:refresh_interval 8:tMRD \
	9:CAS_latency 10:burst 11:DQM 12:power-up 13:tRRD 14:DQ_contention 15:DQ_write_data

.PHONY: sdram-test sdram-lint sdram-faults sdram-window sdram-compare sdram-timing

sdram-test: sdram-lint $(SDRAM_BUILD)/tb/Vsdram_tb_top sdram-faults sdram-window sdram-compare
	@echo "sdram: running the unit testbench"
	$(SDRAM_BUILD)/tb/Vsdram_tb_top +seed=1 | tee $(SDRAM_BUILD)/tb.log
	@grep -q '^PASS' $(SDRAM_BUILD)/tb.log
	@echo "sdram: unit testbench passed"

# One flipped read word must fail the data comparison, and a wrong expectation must fail the
# reset checks
sdram-compare: $(SDRAM_BUILD)/tb/Vsdram_tb_top
	@echo "sdram: one read word flipped, expecting a failed comparison"
	@if $(SDRAM_BUILD)/tb/Vsdram_tb_top +seed=1 +corrupt=5000 > $(SDRAM_BUILD)/compare.log 2>&1; then \
		echo "sdram: the flipped word was not caught"; exit 1; fi
	@grep -m1 "read .* expected" $(SDRAM_BUILD)/compare.log
	@echo "sdram: a third sdram_reset_seen expected, expecting a failed count"
	@if $(SDRAM_BUILD)/tb/Vsdram_tb_top +seed=1 +break=1 > $(SDRAM_BUILD)/break1.log 2>&1; then \
		echo "sdram: the pulse count was not checked"; exit 1; fi
	@grep -m1 "sdram_reset_seen pulsed" $(SDRAM_BUILD)/break1.log
	@echo "sdram: error words expected on later reads, expecting a failed check"
	@if $(SDRAM_BUILD)/tb/Vsdram_tb_top +seed=1 +break=2 > $(SDRAM_BUILD)/break2.log 2>&1; then \
		echo "sdram: error words were not checked"; exit 1; fi
	@grep -m1 "error word for a read" $(SDRAM_BUILD)/break2.log

# With ideal registers the capture clock edge must come after the device clock edge (4.0 ns),
# so that write data meet their own command, and before the next clk_sdram edge (8.0 ns), where
# the pad and strobe registers would take the next cycle. Phases of 4.1 and 7.9 ns must pass
# and 3.9 and 8.1 ns must fail.
sdram-window: $(SDRAM_BUILD)/tb/Vsdram_tb_top
	@for shift in 4100 7900; do \
		echo "sdram: capture clock $$shift ps after clk_sdram, expecting a pass"; \
		$(SDRAM_BUILD)/tb/Vsdram_tb_top +seed=2 +capture_shift_ps=$$shift > $(SDRAM_BUILD)/window$$shift.log 2>&1 \
			|| { tail -5 $(SDRAM_BUILD)/window$$shift.log; exit 1; }; \
	done
	@for shift in 3900 8100; do \
		echo "sdram: capture clock $$shift ps after clk_sdram, expecting a failure"; \
		if $(SDRAM_BUILD)/tb/Vsdram_tb_top +seed=2 +capture_shift_ps=$$shift > $(SDRAM_BUILD)/window$$shift.log 2>&1; then \
			echo "sdram: capture at $$shift ps was not caught"; exit 1; fi; \
	done
	@echo "sdram: capture window as budgeted"

sdram-lint:
	@echo "sdram: lint"
	verilator --lint-only -Wall --top-module sdram_pair $(SDRAM_RTL)
	mkdir -p $(SDRAM_BUILD)
	yosys -q -l $(SDRAM_BUILD)/read.log -p "read_verilog $(SDRAM_RTL); hierarchy -top sdram_pair; proc"
	@! grep -i warning $(SDRAM_BUILD)/read.log

$(SDRAM_BUILD)/tb/Vsdram_tb_top: $(SDRAM_RTL) $(SDRAM_TB)
	@echo "sdram: building the testbench"
	$(SDRAM_VERILATOR) --Mdir $(SDRAM_BUILD)/tb $(SDRAM_RTL) $(SDRAM_TB)

$(SDRAM_BUILD)/faults/Vsdram_tb_top: $(SDRAM_RTL) $(SDRAM_TB)
	@echo "sdram: building the testbench with planted faults"
	$(SDRAM_VERILATOR) -DSDRAM_FAULTS --Mdir $(SDRAM_BUILD)/faults $(SDRAM_RTL) $(SDRAM_TB)

# Every planted fault must stop the simulation with its own rule named
sdram-faults: $(SDRAM_BUILD)/faults/Vsdram_tb_top
	@for entry in $(SDRAM_FAULTS); do \
		fault=$${entry%%:*}; rule=$$(echo $${entry#*:} | tr _ ' '); \
		echo "sdram: fault $$fault, expecting a $$rule violation"; \
		if $(SDRAM_BUILD)/faults/Vsdram_tb_top +fault=$$fault +sdram_max_errors=100000 \
			> $(SDRAM_BUILD)/fault$$fault.log 2>&1; then \
			echo "sdram: fault $$fault was not caught"; exit 1; fi; \
		if ! grep -q "ERROR sdram_model.*: $$rule violated" $(SDRAM_BUILD)/fault$$fault.log; then \
			echo "sdram: fault $$fault did not report $$rule"; tail -5 $(SDRAM_BUILD)/fault$$fault.log; exit 1; fi; \
		grep -m1 "ERROR sdram_model.*: $$rule violated" $(SDRAM_BUILD)/fault$$fault.log; \
	done
	@echo "sdram: every planted fault was caught"

# Out-of-context timing at a third above the product clocks
SDRAM_OOC := $(SDRAM_BUILD)/ooc
SDRAM_SEED ?= 1

sdram-timing: $(SDRAM_RTL) rtl/sdram/sdram_ooc.py
	@echo "sdram: synthesis"
	mkdir -p $(SDRAM_OOC)
	yosys -q -l $(SDRAM_OOC)/synth.log -p "read_verilog $(SDRAM_RTL); synth_ecp5 -nowidelut -top sdram_pair -json $(SDRAM_OOC)/sdram_pair.json; tee -q -o $(SDRAM_OOC)/stat.txt stat"
	grep -E "LUT4|TRELLIS_FF|CCU2C|DPR16X4|DP16KD|MULT18X18D" $(SDRAM_OOC)/stat.txt | tail -6
	@echo "sdram: place and route, seed $(SDRAM_SEED)"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
		--pre-pack rtl/sdram/sdram_ooc.py --seed $(SDRAM_SEED) --json $(SDRAM_OOC)/sdram_pair.json \
		--report $(SDRAM_OOC)/report.json --log $(SDRAM_OOC)/pnr.log > /dev/null 2>&1; \
		status=$$?; grep -E "Max frequency|TRELLIS_COMB|TRELLIS_FF|DP16KD" $(SDRAM_OOC)/pnr.log | tail -8; exit $$status
