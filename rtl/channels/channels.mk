# Channel unit: lint, unit testbench, full-size run and out-of-context timing

CHANNELS_RTL := rtl/channels/channel_ram.v rtl/channels/channel_queue.v rtl/channels/channel_fifo.v \
	rtl/channels/channel_table.v rtl/channels/channel_color.v rtl/channels/channel_octave.v \
	rtl/channels/channel_unit.v
CHANNELS_TB := tb/channels/channel_tb.cpp
CHANNELS_MODEL_LIB ?= build/model/libpdetmodel.a
CHANNELS_MODEL_SOURCES := $(wildcard model/src/*.cpp model/include/pdet/*.h)
CHANNELS_BUILD := $(BUILD)/channels

.PHONY: channels-lint channels-tables channels-test channels-full channels-mutant channels-timing \
	channels-timing-static channels-reset channels-reset-plant

channels-lint:
	@echo "channels-lint: verilator -Wall on channel_unit, both geometries"
	verilator --lint-only -Wall -Irtl/geometry/ci -Irtl/channels --top-module channel_unit $(CHANNELS_RTL)
	verilator --lint-only -Wall -Irtl/geometry/full -Irtl/channels --top-module channel_unit $(CHANNELS_RTL)

# The normalization reads NTAB[f] from the reciprocal table at 4f
channels-tables:
	@echo "channels-tables: checking NTAB[f] == RTAB[4f]"
	python3 tb/channels/check_tables.py rtl/common/recip_table.mem rtl/common/norm_table.mem

# Testbench build for one geometry, linked with the reference model
define CHANNELS_BENCH
$(CHANNELS_BUILD)/$(1)/obj/channel_tb: $(CHANNELS_RTL) $(CHANNELS_TB) rtl/geometry/$(1)/geometry.vh \
		$(CHANNELS_MODEL_SOURCES)
	@mkdir -p $(CHANNELS_BUILD)/$(1)
	$(MAKE) -C model lib
	verilator --cc --exe --build -O2 -j 2 --top-module channel_unit -Irtl/geometry/$(1) -Irtl/channels \
	  -Mdir $(CHANNELS_BUILD)/$(1)/obj -o channel_tb -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2" \
	  -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include" -LDFLAGS "$(CURDIR)/$(CHANNELS_MODEL_LIB)" \
	  $(CHANNELS_RTL) $(CHANNELS_TB)
endef

$(eval $(call CHANNELS_BENCH,ci))
$(eval $(call CHANNELS_BENCH,full))

$(CHANNELS_BUILD)/ci/video.raw: tb/channels/make_video.py
	@mkdir -p $(dir $@)
	python3 tb/channels/make_video.py --width 320 --height 256 --frames 3 $@

$(CHANNELS_BUILD)/full/video.raw: tb/channels/make_video.py
	@mkdir -p $(dir $@)
	python3 tb/channels/make_video.py --width 1280 --height 720 --frames 2 $@

channels-test: channels-lint channels-tables channels-reset channels-reset-plant $(CHANNELS_BUILD)/ci/obj/channel_tb \
		$(CHANNELS_BUILD)/ci/video.raw
	@echo "channels-test: faults and stalls, 320x256"
	$(CHANNELS_BUILD)/ci/obj/channel_tb --video $(CHANNELS_BUILD)/ci/video.raw --width 320 --height 256 \
	  --plan good,short,good,endbad,good,flush,good,missing,good,reset,good --fault-row 101 \
	  --stall 0.3 --long-stall 3000 --gap 0.1 --seed 3
	@echo "channels-test: sensor timing with output stalls, 320x256"
	$(CHANNELS_BUILD)/ci/obj/channel_tb --video $(CHANNELS_BUILD)/ci/video.raw --width 320 --height 256 \
	  --plan good,good,short,good --fault-row 60 --rate --stall 0.2 --seed 5
	@echo "channels-test: passed"

# Four-state reset test in Icarus: no unknown output after reset, at 320x256
CHANNELS_RESET := $(CHANNELS_BUILD)/reset

$(CHANNELS_RESET)/channel_reset.vvp: $(CHANNELS_RTL) tb/channels/channel_reset_tb.v rtl/geometry/ci/geometry.vh
	@mkdir -p $(CHANNELS_RESET)
	iverilog -g2005 -Irtl/geometry/ci -s channel_reset_tb -o $@ tb/channels/channel_reset_tb.v $(CHANNELS_RTL)

channels-reset: $(CHANNELS_RESET)/channel_reset.vvp
	@echo "channels-reset: reset alone, in mid-traffic and a start offered in the first cycle after it"
	vvp -n $< | tee $(CHANNELS_RESET)/run.log
	@grep -q "^channel-reset: passed" $(CHANNELS_RESET)/run.log

# The reset test must catch a frame pulse left out of the reset
channels-reset-plant: $(CHANNELS_RTL) tb/channels/channel_reset_tb.v
	@mkdir -p $(CHANNELS_RESET)/plant
	cp $(CHANNELS_RTL) $(CHANNELS_RESET)/plant/
	sed -i "/if (rst) begin/,/end else begin/{/frame_end <= 1'b0;/d}" $(CHANNELS_RESET)/plant/channel_unit.v
	! grep -q "frame_end <= 1'b0;" $(CHANNELS_RESET)/plant/channel_unit.v
	iverilog -g2005 -Irtl/geometry/ci -s channel_reset_tb -o $(CHANNELS_RESET)/plant/channel_reset.vvp \
	  tb/channels/channel_reset_tb.v $(addprefix $(CHANNELS_RESET)/plant/,$(notdir $(CHANNELS_RTL)))
	@echo "channels-reset-plant: running the reset test on the planted fault"
	@if vvp -n $(CHANNELS_RESET)/plant/channel_reset.vvp > $(CHANNELS_RESET)/plant/run.log; then \
		echo "channels-reset-plant: FAILED, the fault was not caught"; exit 1; fi
	@grep -m1 "is unknown" $(CHANNELS_RESET)/plant/run.log
	@echo "channels-reset-plant: caught"

# Full size, outside CI: three 1280x720 frames at the sensor rate
channels-full: $(CHANNELS_BUILD)/full/obj/channel_tb $(CHANNELS_BUILD)/full/video.raw
	@echo "channels-full: three frames at sensor timing, 1280x720"
	$(CHANNELS_BUILD)/full/obj/channel_tb --video $(CHANNELS_BUILD)/full/video.raw --width 1280 --height 720 \
	  --plan good,endbad,good --fault-row 333 --rate --stall 0.1 --seed 11
	@echo "channels-full: passed"

# The testbench must reject a unit whose sixth orientation bin is one step off
CHANNELS_MUTANT := $(CHANNELS_BUILD)/mutant

channels-mutant: $(CHANNELS_BUILD)/ci/obj/channel_tb $(CHANNELS_BUILD)/ci/video.raw
	@mkdir -p $(CHANNELS_MUTANT)/rtl
	cp $(CHANNELS_RTL) $(CHANNELS_MUTANT)/rtl/
	sed -i "s/o5_high <= o5_full\[20:10\];/o5_high <= o5_full[20:10] + 11'd1;/" $(CHANNELS_MUTANT)/rtl/channel_octave.v
	grep -q "o5_full\[20:10\] + 11'd1" $(CHANNELS_MUTANT)/rtl/channel_octave.v
	verilator --cc --exe --build -O2 -j 2 --top-module channel_unit -Irtl/geometry/ci \
	  -I$(CHANNELS_MUTANT)/rtl -Mdir $(CHANNELS_MUTANT)/obj -o channel_tb \
	  -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include" -LDFLAGS "$(CURDIR)/$(CHANNELS_MODEL_LIB)" \
	  $(addprefix $(CHANNELS_MUTANT)/rtl/,$(notdir $(CHANNELS_RTL))) $(CHANNELS_TB)
	@echo "channels-mutant: running the testbench on the planted fault"
	status=0; $(CHANNELS_MUTANT)/obj/channel_tb --video $(CHANNELS_BUILD)/ci/video.raw --width 320 --height 256 \
	  --plan good > $(CHANNELS_MUTANT)/run.log || status=$$?; tail -3 $(CHANNELS_MUTANT)/run.log; \
	  test $$status -eq 1 && grep -q "channel testbench FAILED" $(CHANNELS_MUTANT)/run.log
	@echo "channels-mutant: fault caught"

# Out-of-context timing, product geometry, core clock at 120 MHz. The static placer does not
# converge on this unit (its block RAM overlap stays at 25%), so the figures come from the heap
# placer and the static run is a separate target that fails after 20 minutes.
CHANNELS_TIMING := $(CHANNELS_BUILD)/timing

$(CHANNELS_TIMING)/channel_unit.json: $(CHANNELS_RTL) rtl/geometry/full/geometry.vh
	@mkdir -p $(CHANNELS_TIMING)
	@echo "channels-timing: synthesizing channel_unit at 1280x720"
	yosys -q -l $(CHANNELS_TIMING)/yosys.log -p "read_verilog -Irtl/geometry/full $(CHANNELS_RTL); \
	  synth_ecp5 -nowidelut -top channel_unit -json $@; tee -q -o $(CHANNELS_TIMING)/channel_unit.stat stat"

# The reciprocal path of the color stage runs from D = X + 15Y + 3Z through the leading-one
# search, the table and the two multipliers to the shared u and v shifter
CHANNELS_SEEDS := 1 2
CHANNELS_RECIPROCAL := ^(color\.(denominator|lead|coarse|fine_shift|fraction|u_product|v_product|v_nine|shift_|u_early|u_value|v_value)|recip_table\.(table_data|read_a|data_a))

channels-timing: $(CHANNELS_TIMING)/channel_unit.json
	@echo "channels-timing: placing (heap) and routing out of context at 120 MHz, seeds $(CHANNELS_SEEDS) side by side"
	@for seed in $(CHANNELS_SEEDS); do \
		nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer heap --freq 120 --seed $$seed \
		  --json $< --report $(CHANNELS_TIMING)/report.seed$$seed.json --sdf $(CHANNELS_TIMING)/seed$$seed.sdf \
		  -q -l $(CHANNELS_TIMING)/nextpnr.seed$$seed.log & \
	done; wait
	@status=0; for seed in $(CHANNELS_SEEDS); do \
		echo "channels-timing: seed $$seed"; \
		python3 tb/channels/timing_summary.py $(CHANNELS_TIMING)/nextpnr.seed$$seed.log 120 \
		  --sdf $(CHANNELS_TIMING)/seed$$seed.sdf --group 'luv-reciprocal=$(CHANNELS_RECIPROCAL)' || status=1; \
	done; exit $$status

channels-timing-static: $(CHANNELS_TIMING)/channel_unit.json
	@echo "channels-timing-static: placing (static) and routing out of context at 120 MHz, 20 minute limit"
	timeout 1200 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	  --freq 120 --json $< -l $(CHANNELS_TIMING)/nextpnr_static.log
	python3 tb/channels/timing_summary.py $(CHANNELS_TIMING)/nextpnr_static.log 120
