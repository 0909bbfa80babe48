# SDRAM pair unit: testbench, planted timing faults and out-of-context timing

SDRAM_BUILD := $(or $(BUILD),build)/sdram
SDRAM_RTL := rtl/common/sync_bits.v rtl/common/reset_bridge.v rtl/common/async_fifo.v \
	rtl/sdram/sdram_arbiter.v rtl/sdram/sdram_controller.v rtl/sdram/sdram_capture.v \
	rtl/sdram/sdram_pair.v
SDRAM_PADS := rtl/top/clock_forward.v rtl/top/sdram_pads.v
SDRAM_MODEL := tb/sdram/sdram_device.sv tb/sdram/sdram_pair_model.sv
SDRAM_TB := tb/models/ecp5_cells.v $(SDRAM_MODEL) tb/sdram/sdram_tb_top.sv tb/sdram/sdram_tb.cpp
SDRAM_VERILATOR := verilator --cc --exe --build -j 2 --top-module sdram_tb_top -DPDET_SIM_CELLS \
	--timescale 1ps/1ps -Wno-fatal -CFLAGS -std=c++17 -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2"
SDRAM_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5

# Faults planted in the controller and the rule the bus model must report for each
SDRAM_FAULTS := 1:tRCD 2:tRP 3:tRAS 4:tRC 5:tWR 6:tRFC 7:refresh_interval 8:tMRD \
	9:CAS_latency 10:burst 11:DQM 12:power-up 13:tRRD 14:DQ_contention 15:DQ_write_data

.PHONY: sdram-test sdram-lint sdram-phase sdram-faults sdram-window sdram-compare sdram-timing

sdram-test: sdram-lint sdram-phase $(SDRAM_BUILD)/tb/Vsdram_tb_top sdram-faults sdram-window sdram-compare \
	sdram-reset sdram-reset-plant sdram-reset-break sdram-slots-plant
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

# With ideal registers the first read word is seen at the DQ input registers from tAC + F + R - 12 ns
# to tOH + F + R - 4 ns after a clk_sdram edge, where F is the flight time of the forwarded clock and
# R the return delay (-1.9 to 3.4 ns at the nominal 3.25 and 1.45 ns). The 0.4 ns phase must pass
# at every corner of F (3.058 to 3.436 ns) and R (1.421 to 1.470 ns), the nominal window must hold
# -1.9 and 3.3 ns but not -2.0 and 3.4 ns, and the former 5.6 ns phase must fail.
SDRAM_WINDOW_PASS := 400:3058:1421 400:3058:1470 400:3436:1421 400:3436:1470 6100:3250:1450 3300:3250:1450
SDRAM_WINDOW_FAIL := 6000:3250:1450 3400:3250:1450 5600:3250:1450

sdram-window: $(SDRAM_BUILD)/tb/Vsdram_tb_top
	@for point in $(SDRAM_WINDOW_PASS); do \
		shift=$${point%%:*}; rest=$${point#*:}; forward=$${rest%%:*}; return=$${rest#*:}; \
		echo "sdram: capture $$shift ps, clock flight $$forward ps, return $$return ps, expecting a pass"; \
		$(SDRAM_BUILD)/tb/Vsdram_tb_top +seed=2 +capture_shift_ps=$$shift +sdram_forward_ps=$$forward \
			+return_ps=$$return > $(SDRAM_BUILD)/window_$${shift}_$${forward}_$${return}.log 2>&1 \
			|| { tail -5 $(SDRAM_BUILD)/window_$${shift}_$${forward}_$${return}.log; exit 1; }; \
	done
	@for point in $(SDRAM_WINDOW_FAIL); do \
		shift=$${point%%:*}; rest=$${point#*:}; forward=$${rest%%:*}; return=$${rest#*:}; \
		echo "sdram: capture $$shift ps, clock flight $$forward ps, return $$return ps, expecting a failure"; \
		if $(SDRAM_BUILD)/tb/Vsdram_tb_top +seed=2 +capture_shift_ps=$$shift +sdram_forward_ps=$$forward \
			+return_ps=$$return > $(SDRAM_BUILD)/window_$${shift}_$${forward}_$${return}.log 2>&1; then \
			echo "sdram: capture at $$shift ps was not caught"; exit 1; fi; \
		grep -m1 "^FAIL" $(SDRAM_BUILD)/window_$${shift}_$${forward}_$${return}.log; \
	done
	@echo "sdram: capture window as budgeted"

# Every phase crossing between clk_sdram and clk_capture leaves a falling-edge flop, in the pads and
# in the pair. A copy of the pads with a rising-edge stage must fail the check.
SDRAM_PHASE := $(SDRAM_BUILD)/phase
SDRAM_CDC := python3 tools/cdc/crossings.py

sdram-phase: $(SDRAM_RTL) $(SDRAM_PADS) tools/cdc/crossings.txt rtl/sdram/phase_check.py
	@echo "sdram: phase crossings of the pads and the pair"
	mkdir -p $(SDRAM_PHASE)
	yosys -q -l $(SDRAM_PHASE)/pads.log -p "read_verilog $(SDRAM_PADS)" \
		-p "synth_ecp5 -nowidelut -top sdram_pads -json $(SDRAM_PHASE)/sdram_pads.json"
	$(SDRAM_CDC) $(SDRAM_PHASE)/sdram_pads.json --design sdram_pads --json $(SDRAM_PHASE)/pads.json \
		> $(SDRAM_PHASE)/pads_crossings.log || { tail -5 $(SDRAM_PHASE)/pads_crossings.log; exit 1; }
	python3 rtl/sdram/phase_check.py $(SDRAM_PHASE)/pads.json $(SDRAM_PHASE)/sdram_pads.json
	yosys -q -l $(SDRAM_PHASE)/pair.log -p "read_verilog $(SDRAM_RTL)" \
		-p "synth_ecp5 -nowidelut -top sdram_pair -json $(SDRAM_PHASE)/sdram_pair.json"
	$(SDRAM_CDC) $(SDRAM_PHASE)/sdram_pair.json --design sdram_pair --json $(SDRAM_PHASE)/pair.json \
		> $(SDRAM_PHASE)/pair_crossings.log || { tail -5 $(SDRAM_PHASE)/pair_crossings.log; exit 1; }
	python3 rtl/sdram/phase_check.py $(SDRAM_PHASE)/pair.json $(SDRAM_PHASE)/sdram_pair.json
	@echo "sdram: pads with a rising-edge stage, expecting a failed phase check"
	sed 's/always @(negedge clk)/always @(posedge clk)/' rtl/top/sdram_pads.v > $(SDRAM_PHASE)/rising_pads.v
	! cmp -s rtl/top/sdram_pads.v $(SDRAM_PHASE)/rising_pads.v
	rm -f $(SDRAM_PHASE)/rising.json
	yosys -q -l $(SDRAM_PHASE)/rising.log -p "read_verilog rtl/top/clock_forward.v $(SDRAM_PHASE)/rising_pads.v" \
		-p "synth_ecp5 -nowidelut -top sdram_pads -json $(SDRAM_PHASE)/rising_pads.json"
	$(SDRAM_CDC) $(SDRAM_PHASE)/rising_pads.json --design sdram_pads \
		--json $(SDRAM_PHASE)/rising.json > $(SDRAM_PHASE)/rising_crossings.log || true
	test -s $(SDRAM_PHASE)/rising.json
	@if python3 rtl/sdram/phase_check.py $(SDRAM_PHASE)/rising.json $(SDRAM_PHASE)/rising_pads.json \
		> $(SDRAM_PHASE)/rising_check.log; then \
		echo "sdram: the rising-edge stage was not caught"; exit 1; fi
	@grep -m1 "FAIL" $(SDRAM_PHASE)/rising_check.log

sdram-lint:
	@echo "sdram: lint"
	verilator --lint-only -Wall --top-module sdram_pair $(SDRAM_RTL)
	verilator --lint-only -Wall -Wno-SPECIFYIGN --bbox-unsup -I$(SDRAM_CELLS) --top-module sdram_pads \
		flow/lint.vlt -v $(SDRAM_CELLS)/cells_bb.v -v $(SDRAM_CELLS)/common_sim.vh $(SDRAM_PADS)
	mkdir -p $(SDRAM_BUILD)
	yosys -q -l $(SDRAM_BUILD)/read.log -p "read_verilog $(SDRAM_RTL); hierarchy -top sdram_pair; proc"
	@! grep -i warning $(SDRAM_BUILD)/read.log
	yosys -q -l $(SDRAM_BUILD)/read_pads.log \
		-p "read_verilog -lib +/ecp5/cells_bb.v; read_verilog $(SDRAM_PADS); hierarchy -top sdram_pads; proc"
	@! grep -i warning $(SDRAM_BUILD)/read_pads.log

$(SDRAM_BUILD)/tb/Vsdram_tb_top: $(SDRAM_RTL) $(SDRAM_PADS) $(SDRAM_TB)
	@echo "sdram: building the testbench"
	$(SDRAM_VERILATOR) --Mdir $(SDRAM_BUILD)/tb $(SDRAM_RTL) $(SDRAM_PADS) $(SDRAM_TB)

$(SDRAM_BUILD)/faults/Vsdram_tb_top: $(SDRAM_RTL) $(SDRAM_PADS) $(SDRAM_TB)
	@echo "sdram: building the testbench with planted faults"
	$(SDRAM_VERILATOR) -DSDRAM_FAULTS --Mdir $(SDRAM_BUILD)/faults $(SDRAM_RTL) $(SDRAM_PADS) $(SDRAM_TB)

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

# Reset bench: requests held across the end of an SDRAM reset, and in mid-traffic
SDRAM_RESET_TB := tb/models/ecp5_cells.v $(SDRAM_MODEL) tb/sdram/sdram_tb_top.sv tb/sdram/reset_bench_top.sv \
	tb/sdram/reset_bench.cpp
SDRAM_RESET_VERILATOR := $(subst --top-module sdram_tb_top,--top-module reset_bench_top,$(SDRAM_VERILATOR))

.PHONY: sdram-reset sdram-reset-plant sdram-reset-break

$(SDRAM_BUILD)/reset/Vreset_bench_top: $(SDRAM_RTL) $(SDRAM_PADS) $(SDRAM_RESET_TB)
	@echo "sdram: building the reset bench"
	mkdir -p $(SDRAM_BUILD)/reset
	$(SDRAM_RESET_VERILATOR) --Mdir $(SDRAM_BUILD)/reset $(SDRAM_RTL) $(SDRAM_PADS) $(SDRAM_RESET_TB)

sdram-reset: $(SDRAM_BUILD)/reset/Vreset_bench_top
	@echo "sdram: running the reset bench"
	$(SDRAM_BUILD)/reset/Vreset_bench_top | tee $(SDRAM_BUILD)/reset.log
	@grep -q '^PASS' $(SDRAM_BUILD)/reset.log
	@echo "sdram: reset bench passed"

# Faults of the arbiter and the controller, switched on one at a time by +plant=N in one planted
# build (tb/sdram/reset_plants.sed). Each must fail the reset bench with its message, and
# +plant=0 must pass.
SDRAM_SWITCH := $(SDRAM_BUILD)/plant_switch
SDRAM_SWITCH_PLANTS := 1 2 3 4 5 6 7 8
SDRAM_SWITCH_MESSAGE_1 := accepted while sdram_rst is asserted
SDRAM_SWITCH_MESSAGE_2 := accepted [0-9]* core cycles after the sdram reset ended, before port_up rose
SDRAM_SWITCH_MESSAGE_3 := client 0: wdata_ready with no write word owed
SDRAM_SWITCH_MESSAGE_4 := error word with nonzero rdata
SDRAM_SWITCH_MESSAGE_5 := sdram_reset_seen pulsed [0-9]* times for one sdram reset
SDRAM_SWITCH_MESSAGE_6 := sdram_reset_seen pulsed with no sdram reset
SDRAM_SWITCH_MESSAGE_7 := port_up fell without an sdram_reset_seen pulse in the same cycle
SDRAM_SWITCH_MESSAGE_8 := port_up rose before the devices had their mode register and two refreshes

# The read that plant 1 takes during the reset must also come back as error words
SDRAM_SWITCH_ALSO_1 := error word at [0-9a-f]* for a read of [0-9]* words at [0-9a-f]* granted after the sdram reset

$(SDRAM_SWITCH)/sdram_arbiter.v $(SDRAM_SWITCH)/sdram_controller.v: $(SDRAM_SWITCH)/%: rtl/sdram/% tb/sdram/reset_plants.sed
	mkdir -p $(dir $@)
	sed -f tb/sdram/reset_plants.sed $< > $@

$(SDRAM_SWITCH)/Vreset_bench_top: $(SDRAM_SWITCH)/sdram_arbiter.v $(SDRAM_SWITCH)/sdram_controller.v \
		$(SDRAM_RTL) $(SDRAM_PADS) $(SDRAM_RESET_TB)
	@for plant in $(SDRAM_SWITCH_PLANTS); do \
		count=$$(cat $(filter %.v,$^) | grep -cw "plant [!=]= $$plant"); \
		if [ "$$count" != 1 ]; then echo "sdram: plant $$plant is in $$count lines of the planted copies"; exit 1; fi; \
	done
	@echo "sdram: building the reset bench with the switched plants"
	$(SDRAM_RESET_VERILATOR) --Mdir $(dir $@) \
		$(filter-out rtl/sdram/sdram_arbiter.v rtl/sdram/sdram_controller.v,$(SDRAM_RTL)) \
		$(SDRAM_SWITCH)/sdram_arbiter.v $(SDRAM_SWITCH)/sdram_controller.v $(SDRAM_PADS) $(SDRAM_RESET_TB)

# Copies of the pair and of the capture logic whose crossing FIFO holds fewer words than can be
# in flight, each of which must overflow. Their depth is a parameter, so each needs a build.
SDRAM_DEPTH_PLANTS := read_fifo capture_fifo
SDRAM_DEPTH_FILE_read_fifo := rtl/sdram/sdram_pair.v
SDRAM_DEPTH_EDIT_read_fifo := s/\.ADDR_BITS (RDATA_BITS)/.ADDR_BITS (RDATA_BITS - 5)/
SDRAM_DEPTH_MESSAGE_read_fifo := read data FIFO full on a push
SDRAM_DEPTH_FILE_capture_fifo := rtl/sdram/sdram_capture.v
SDRAM_DEPTH_EDIT_capture_fifo := s/\.ADDR_BITS (4)/.ADDR_BITS (3)/
SDRAM_DEPTH_MESSAGE_capture_fifo := capture FIFO full on a push

define sdram_depth_rules
$(SDRAM_BUILD)/plant_$(1)/$(notdir $(SDRAM_DEPTH_FILE_$(1))): $(SDRAM_DEPTH_FILE_$(1))
	mkdir -p $$(dir $$@)
	sed "$(SDRAM_DEPTH_EDIT_$(1))" $$< > $$@
	! cmp -s $$< $$@

$(SDRAM_BUILD)/plant_$(1)/Vreset_bench_top: $(SDRAM_BUILD)/plant_$(1)/$(notdir $(SDRAM_DEPTH_FILE_$(1))) \
		$(SDRAM_RTL) $(SDRAM_PADS) $(SDRAM_RESET_TB)
	@echo "sdram: building the reset bench with the $(1) plant"
	$(SDRAM_RESET_VERILATOR) --Mdir $$(dir $$@) $(filter-out $(SDRAM_DEPTH_FILE_$(1)),$(SDRAM_RTL)) $$< \
		$(SDRAM_PADS) $(SDRAM_RESET_TB)

endef

$(foreach plant,$(SDRAM_DEPTH_PLANTS),$(eval $(call sdram_depth_rules,$(plant))))

# Run one plant, which must fail with its message
define sdram_plant_run
	@echo "sdram: reset bench $(2), expecting '$($(3))'"
	@if $(1) > $(4) 2>&1; then echo "sdram: the reset bench passed $(2)"; exit 1; fi
	@grep -m1 "^FAIL.*$($(3))" $(4) || { echo "sdram: no such failure $(2)"; tail -5 $(4); exit 1; }

endef

sdram-reset-plant: $(SDRAM_SWITCH)/Vreset_bench_top \
		$(foreach plant,$(SDRAM_DEPTH_PLANTS),$(SDRAM_BUILD)/plant_$(plant)/Vreset_bench_top)
	@echo "sdram: reset bench with +plant=0, expecting a pass"
	@$(SDRAM_SWITCH)/Vreset_bench_top +plant=0 > $(SDRAM_BUILD)/plant_0.log 2>&1 \
		|| { echo "sdram: +plant=0 failed the reset bench"; tail -5 $(SDRAM_BUILD)/plant_0.log; exit 1; }
	$(foreach plant,$(SDRAM_SWITCH_PLANTS),$(call sdram_plant_run,$(SDRAM_SWITCH)/Vreset_bench_top +plant=$(plant),with +plant=$(plant),SDRAM_SWITCH_MESSAGE_$(plant),$(SDRAM_BUILD)/plant_$(plant).log))
	@grep -m1 "^FAIL.*$(SDRAM_SWITCH_ALSO_1)" $(SDRAM_BUILD)/plant_1.log \
		|| { echo "sdram: the read taken with +plant=1 did not fail as error words"; exit 1; }
	$(foreach plant,$(SDRAM_DEPTH_PLANTS),$(call sdram_plant_run,$(SDRAM_BUILD)/plant_$(plant)/Vreset_bench_top,on the $(plant) copy,SDRAM_DEPTH_MESSAGE_$(plant),$(SDRAM_BUILD)/plant_$(plant).log))
	@echo "sdram: every plant failed the reset bench as expected"

# Broken expectations of the reset bench, each of which must fail its own check
SDRAM_RESET_BREAKS := 1 2 3 4 5 6
SDRAM_RESET_BREAK_1 := port_up rose [0-9]* core cycles after the devices were initialized, more than 1
SDRAM_RESET_BREAK_2 := held across the sdram reset not taken in port_up cycle 1, the first
SDRAM_RESET_BREAK_3 := traffic did not complete
SDRAM_RESET_BREAK_4 := port_up still high 5 core cycles after sdram_rst rose
SDRAM_RESET_BREAK_5 := port_up rose while sdram_rst is asserted
SDRAM_RESET_BREAK_6 := the memory was not initialized again after the sdram reset

define sdram_break_run
	@echo "sdram: reset bench with +break=$(1), expecting '$(SDRAM_RESET_BREAK_$(1))'"
	@if $(SDRAM_BUILD)/reset/Vreset_bench_top +break=$(1) > $(SDRAM_BUILD)/reset_break$(1).log 2>&1; then \
		echo "sdram: +break=$(1) passed the reset bench"; exit 1; fi
	@grep -m1 "^FAIL.*$(SDRAM_RESET_BREAK_$(1))" $(SDRAM_BUILD)/reset_break$(1).log \
		|| { echo "sdram: +break=$(1) failed without its message"; tail -5 $(SDRAM_BUILD)/reset_break$(1).log; exit 1; }

endef

sdram-reset-break: $(SDRAM_BUILD)/reset/Vreset_bench_top
	$(foreach check,$(SDRAM_RESET_BREAKS),$(call sdram_break_run,$(check)))
	@echo "sdram: every broken expectation failed the reset bench"

# A copy of the controller whose write slots and spare survive a link reset must fail the read-back
# of a write placed after a core reset, in the held-word case run alone
SDRAM_SLOTS_PLANT := $(SDRAM_BUILD)/plant_slots

.PHONY: sdram-slots-plant

$(SDRAM_SLOTS_PLANT)/sdram_controller.v: rtl/sdram/sdram_controller.v
	mkdir -p $(dir $@)
	sed 's/if (rst || link_rst_seen) begin/if (rst) begin/' $< > $@
	! cmp -s $< $@

$(SDRAM_SLOTS_PLANT)/Vsdram_tb_top: $(SDRAM_SLOTS_PLANT)/sdram_controller.v $(SDRAM_RTL) $(SDRAM_PADS) $(SDRAM_TB)
	@echo "sdram: building the testbench with the slots plant"
	$(SDRAM_VERILATOR) --Mdir $(dir $@) $(filter-out rtl/sdram/sdram_controller.v,$(SDRAM_RTL)) $< \
		$(SDRAM_PADS) $(SDRAM_TB)

sdram-slots-plant: $(SDRAM_SLOTS_PLANT)/Vsdram_tb_top
	@echo "sdram: write slots kept across a link reset, expecting a failed read-back"
	@if $(SDRAM_SLOTS_PLANT)/Vsdram_tb_top +seed=1 +case=held_words > $(SDRAM_BUILD)/plant_slots.log 2>&1; then \
		echo "sdram: the slots plant passed the testbench"; exit 1; fi
	@grep -m1 "^FAIL.*read .* expected" $(SDRAM_BUILD)/plant_slots.log \
		|| { echo "sdram: the slots plant failed without a read-back error"; tail -5 $(SDRAM_BUILD)/plant_slots.log; exit 1; }
