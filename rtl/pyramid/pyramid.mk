# Resampler groups and pyramid writer: lint, unit testbench, out-of-context timing

PYRAMID_BUILD := $(BUILD)/pyramid
PYRAMID_RTL := rtl/pyramid/resample_ram.v rtl/pyramid/resample_group.v \
	rtl/pyramid/pyramid_stage_ram.v rtl/pyramid/pyramid_writer.v
PYRAMID_TB := tb/pyramid/pyramid_tb_top.v tb/pyramid/pyramid_tb.cpp
PYRAMID_MODEL_LIB := build/model/libpdetmodel.a
PYRAMID_SIZE = $(shell sed -n 's/^localparam IMAGE_\(WIDTH\|HEIGHT\) = \([0-9]*\);/-DIMAGE_\1=\2/p' \
	rtl/geometry/$(1)/geometry.vh)

.PHONY: pyramid-test pyramid-full pyramid-lint pyramid-timing pyramid-plant pyramid-refuse-plant pyramid-reset \
	pyramid-reset-plant

# Lint both units with both geometries, and fail on any yosys warning from this unit's files
pyramid-lint:
	@mkdir -p $(PYRAMID_BUILD)
	@for geometry in ci full; do \
		for top in resample_group pyramid_writer; do \
			echo "pyramid-lint: verilator -Wall on $$top ($$geometry geometry)"; \
			verilator --lint-only -Wall -Irtl/geometry/$$geometry --top-module $$top $(PYRAMID_RTL) || exit 1; \
		done; \
	done
	@echo "pyramid-lint: yosys read of the unit"
	yosys -q -l $(PYRAMID_BUILD)/read.log -p "read_verilog -Irtl/geometry/full $(PYRAMID_RTL); \
	  hierarchy -top resample_group; proc; design -reset; read_verilog -Irtl/geometry/full $(PYRAMID_RTL); \
	  hierarchy -top pyramid_writer; proc"
	@if grep -i warning $(PYRAMID_BUILD)/read.log | grep -v -e 'geometry.vh' -e '^Warnings: '; then \
		echo "pyramid-lint: FAILED, yosys warnings above"; exit 1; fi
	@echo "pyramid-lint: passed"

$(PYRAMID_BUILD)/%/Vpyramid_tb_top: $(PYRAMID_RTL) $(PYRAMID_TB) rtl/geometry/%/geometry.vh $(PYRAMID_MODEL_LIB)
	@mkdir -p $(dir $@)
	@echo "pyramid: building the testbench ($* geometry)"
	verilator --cc --exe --build -O2 -j 2 --Mdir $(dir $@) -Irtl/geometry/$* \
	  --top-module pyramid_tb_top -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2" \
	  -CFLAGS "-O2 -std=c++17 -I$(abspath model/include) $(call PYRAMID_SIZE,$*)" \
	  -LDFLAGS "$(abspath $(PYRAMID_MODEL_LIB))" $(PYRAMID_RTL) $(PYRAMID_TB)

$(PYRAMID_MODEL_LIB):
	$(MAKE) -C model lib

# Short runs, all with random back-pressure on the client port
PYRAMID_REFUSE_NEW := +frames=5+seed=7+refuse_camera=1+refuse_frame=2+cmd_ready=30
PYRAMID_CI_RUNS := \
	drop:+frames=6+seed=1+drop_camera=1+drop_frame=2 \
	late_drop:+frames=6+seed=5+drop_camera=0+drop_frame=3+drop_late+port_down \
	reset:+frames=5+seed=2+reset_frame=2+cmd_ready=30+wdata_ready=50 \
	frame_order:+frames=3+seed=6+paced+no_gap+hold_last_row+cmd_ready=10+wdata_ready=30 \
	refuse_new:$(PYRAMID_REFUSE_NEW) \
	refuse_restart:+frames=4+seed=8+refuse_camera=0+refuse_frame=1+refuse_restart

pyramid-test: pyramid-lint pyramid-plant pyramid-refuse-plant pyramid-reset pyramid-reset-plant \
		$(PYRAMID_BUILD)/ci/Vpyramid_tb_top $(PYRAMID_BUILD)/full/Vpyramid_tb_top
	@for run in $(PYRAMID_CI_RUNS); do \
		name=$${run%%:*}; arguments=$$(echo $${run#*:} | sed 's/+/ +/g'); \
		echo "pyramid-test: 320x256 run '$$name':$$arguments"; \
		if ! $(PYRAMID_BUILD)/ci/Vpyramid_tb_top $$arguments > $(PYRAMID_BUILD)/ci_$$name.log; then \
			tail -30 $(PYRAMID_BUILD)/ci_$$name.log; echo "pyramid-test: FAILED in run '$$name'"; exit 1; fi; \
		tail -5 $(PYRAMID_BUILD)/ci_$$name.log; \
	done
	@echo "pyramid-test: 1280x720 run, one frame a camera"
	@if ! $(PYRAMID_BUILD)/full/Vpyramid_tb_top +frames=1 +seed=3 > $(PYRAMID_BUILD)/full.log; then \
		tail -30 $(PYRAMID_BUILD)/full.log; echo "pyramid-test: FAILED in the 1280x720 run"; exit 1; fi
	@tail -5 $(PYRAMID_BUILD)/full.log
	@echo "pyramid-test: passed"

# The testbench must fail when the expected cells are wrong
pyramid-plant: $(PYRAMID_BUILD)/ci/Vpyramid_tb_top
	@echo "pyramid-plant: one model byte of scale 5 changed, the run must fail"
	@if $(PYRAMID_BUILD)/ci/Vpyramid_tb_top +frames=1 +plant=1 > $(PYRAMID_BUILD)/plant.log; then \
		echo "pyramid-plant: FAILED, the planted error was not caught"; exit 1; fi
	@grep -m1 "FAIL at" $(PYRAMID_BUILD)/plant.log
	@echo "pyramid-plant: caught"

# The refused-frame run must fail when the drive leaves drop_new_frame low, and when it holds the
# refused frame back until the held frame is written
pyramid-refuse-plant: $(PYRAMID_BUILD)/ci/Vpyramid_tb_top
	@echo "pyramid-refuse-plant: run 'refuse_new' with drop_new_frame left low, the run must fail"
	@if $(PYRAMID_BUILD)/ci/Vpyramid_tb_top $$(echo $(PYRAMID_REFUSE_NEW) | sed 's/+/ +/g') +plant=2 \
		> $(PYRAMID_BUILD)/refuse_plant2.log; then \
		echo "pyramid-refuse-plant: FAILED, the refused frame's writes were not caught"; exit 1; fi
	@grep -m1 "FAIL at.* is refused" $(PYRAMID_BUILD)/refuse_plant2.log
	@grep -m1 "FAIL at.*row_done for refused" $(PYRAMID_BUILD)/refuse_plant2.log
	@echo "pyramid-refuse-plant: run 'refuse_new' with the refused frame fed after the held frame is written, the run must fail"
	@if $(PYRAMID_BUILD)/ci/Vpyramid_tb_top $$(echo $(PYRAMID_REFUSE_NEW) | sed 's/+/ +/g') +plant=3 \
		> $(PYRAMID_BUILD)/refuse_plant3.log; then \
		echo "pyramid-refuse-plant: FAILED, the missing overlap was not caught"; exit 1; fi
	@grep -m1 "FAIL at.*nothing was refused in mid-frame" $(PYRAMID_BUILD)/refuse_plant3.log
	@echo "pyramid-refuse-plant: caught"

# Four-state reset test in Icarus: no unknown output after reset, both units at 320x256
PYRAMID_RESET := $(PYRAMID_BUILD)/reset
PYRAMID_RESET_TB := tb/pyramid/pyramid_reset_tb.v tb/pyramid/pyramid_tb_top.v

$(PYRAMID_RESET)/pyramid_reset.vvp: $(PYRAMID_RTL) $(PYRAMID_RESET_TB) rtl/geometry/ci/geometry.vh
	@mkdir -p $(PYRAMID_RESET)
	iverilog -g2005 -Irtl/geometry/ci -s pyramid_reset_tb -o $@ $(PYRAMID_RESET_TB) $(PYRAMID_RTL)

pyramid-reset: $(PYRAMID_RESET)/pyramid_reset.vvp
	@echo "pyramid-reset: reset alone, in mid-traffic and a new frame offered in the first cycle after it"
	vvp -n $< | tee $(PYRAMID_RESET)/run.log
	@grep -q "^pyramid-reset: passed" $(PYRAMID_RESET)/run.log

# The reset test must catch a report valid left out of the reset. The planted run stops at the
# first error.
pyramid-reset-plant: $(PYRAMID_RTL) $(PYRAMID_RESET_TB)
	@mkdir -p $(PYRAMID_RESET)/plant
	cp $(PYRAMID_RTL) $(PYRAMID_RESET)/plant/
	sed -i "s/\bdone_valid <= 1'b0;/done_valid <= done_valid;/" $(PYRAMID_RESET)/plant/pyramid_writer.v
	! grep -qw "done_valid <= 1'b0;" $(PYRAMID_RESET)/plant/pyramid_writer.v
	iverilog -g2005 -Irtl/geometry/ci -s pyramid_reset_tb -o $(PYRAMID_RESET)/plant/pyramid_reset.vvp \
	  $(PYRAMID_RESET_TB) $(addprefix $(PYRAMID_RESET)/plant/,$(notdir $(PYRAMID_RTL)))
	@echo "pyramid-reset-plant: running the reset test on the planted fault"
	@if vvp -n $(PYRAMID_RESET)/plant/pyramid_reset.vvp +stop_on_error > $(PYRAMID_RESET)/plant/run.log; then \
		echo "pyramid-reset-plant: FAILED, the fault was not caught"; exit 1; fi
	@grep -m1 "is unknown" $(PYRAMID_RESET)/plant/run.log
	@echo "pyramid-reset-plant: caught"

# Full-rate run: two 1280x720 frames a camera with octave cells at the channel unit's average rate
pyramid-full: $(PYRAMID_BUILD)/full/Vpyramid_tb_top
	@echo "pyramid-full: 1280x720, two paced frames a camera"
	$(PYRAMID_BUILD)/full/Vpyramid_tb_top +frames=2 +seed=4 +paced | tee $(PYRAMID_BUILD)/full_paced.log | \
	  grep -v "^pyramid-test: cycle"
	@grep -q '^PASS' $(PYRAMID_BUILD)/full_paced.log

# Out-of-context timing of each unit at 120 MHz, product geometry, seeds 1 and 2 side by side
PYRAMID_TIMING := $(PYRAMID_BUILD)/timing
PYRAMID_SEEDS := 1 2

pyramid-timing:
	@mkdir -p $(PYRAMID_TIMING)
	@for top in resample_group pyramid_writer; do \
		echo "pyramid-timing: synthesizing $$top"; \
		yosys -q -l $(PYRAMID_TIMING)/$$top.yosys.log -p "read_verilog -Irtl/geometry/full $(PYRAMID_RTL); \
		  synth_ecp5 -nowidelut -top $$top -json $(PYRAMID_TIMING)/$$top.json; \
		  tee -q -o $(PYRAMID_TIMING)/$$top.stat stat" || exit 1; \
		echo "pyramid-timing: placing and routing $$top at 120 MHz, seeds $(PYRAMID_SEEDS)"; \
		for seed in $(PYRAMID_SEEDS); do \
			rm -f $(PYRAMID_TIMING)/$$top.seed$$seed.report.json; \
			( nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 120 \
			  --seed $$seed --json $(PYRAMID_TIMING)/$$top.json --report $(PYRAMID_TIMING)/$$top.seed$$seed.report.json \
			  --sdf $(PYRAMID_TIMING)/$$top.seed$$seed.sdf -q -l $(PYRAMID_TIMING)/$$top.seed$$seed.pnr.log || \
			  echo "pyramid-timing: nextpnr failed on $$top seed $$seed" ) & \
		done; \
		wait; \
		for seed in $(PYRAMID_SEEDS); do \
			echo "pyramid-timing: $$top seed $$seed"; \
			python3 tb/channels/timing_summary.py $(PYRAMID_TIMING)/$$top.seed$$seed.pnr.log 120 \
			  --sdf $(PYRAMID_TIMING)/$$top.seed$$seed.sdf --top 5 | tail -7; \
		done; \
	done
	python3 rtl/pyramid/timing_check.py --clock-mhz 120 \
	  $(foreach seed,$(PYRAMID_SEEDS),$(PYRAMID_TIMING)/resample_group.seed$(seed).report.json \
	  $(PYRAMID_TIMING)/pyramid_writer.seed$(seed).report.json)
