# Frame control, band scheduler and ring admission: lint, unit testbench, planted faults, timing

BUILD ?= build
SCHED_BUILD := $(BUILD)/sched
SCHED_RTL := rtl/sched/detect_sched.v rtl/sched/sched_pick.v rtl/sched/sched_ring.v \
	rtl/bands/band_reader.v rtl/bands/band_smoother.v
SCHED_TB := tb/sched/sched_tb.vlt tb/sched/sched_tb.cpp
SCHED_MODEL_LIB := build/model/libpdetmodel.a
SCHED_SIZE = $(shell sed -n 's/^localparam IMAGE_\(WIDTH\|HEIGHT\) = \([0-9]*\);/-DIMAGE_\1=\2/p' \
	rtl/geometry/$(1)/geometry.vh)

# The short testbench frames are 60,000 cycles apart, so it drains for 4,096 cycles, not 65,536
SCHED_CI_PARAMETERS := -GDRAIN_BITS=12

# Build a testbench: $(1) directory, $(2) geometry, $(3) sources, $(4) parameters
define SCHED_VERILATE
	@mkdir -p $(1)
	verilator --cc --exe --build -O2 -j 2 --Mdir $(1) -Irtl/geometry/$(2) --top-module detect_sched $(4) \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2" \
	  -CFLAGS "-O2 -std=c++17 -I$(abspath model/include) $(call SCHED_SIZE,$(2))" \
	  -LDFLAGS "$(abspath $(SCHED_MODEL_LIB))" $(3) $(SCHED_TB)
endef

.PHONY: sched-test sched-lint sched-plant sched-timing

sched-lint:
	@mkdir -p $(SCHED_BUILD)
	@for geometry in ci full; do \
		echo "sched-lint: verilator -Wall on detect_sched ($$geometry geometry)"; \
		verilator --lint-only -Wall -Irtl/geometry/$$geometry --top-module detect_sched $(SCHED_RTL) || exit 1; \
	done
	@echo "sched-lint: yosys read of the unit"
	yosys -q -l $(SCHED_BUILD)/read.log -p "read_verilog -Irtl/geometry/full $(SCHED_RTL); \
	  hierarchy -top detect_sched; proc"
	@if grep -i warning $(SCHED_BUILD)/read.log | grep -v -e 'geometry.vh' -e '^Warnings: '; then \
		echo "sched-lint: FAILED, yosys warnings above"; exit 1; fi
	@echo "sched-lint: passed"

$(SCHED_BUILD)/ci/Vdetect_sched: $(SCHED_RTL) $(SCHED_TB) rtl/geometry/ci/geometry.vh $(SCHED_MODEL_LIB)
	@echo "sched: building the testbench (ci geometry)"
	$(call SCHED_VERILATE,$(dir $@),ci,$(SCHED_RTL),$(SCHED_CI_PARAMETERS))

$(SCHED_BUILD)/full/Vdetect_sched: $(SCHED_RTL) $(SCHED_TB) rtl/geometry/full/geometry.vh $(SCHED_MODEL_LIB)
	@echo "sched: building the testbench (full geometry)"
	$(call SCHED_VERILATE,$(dir $@),full,$(SCHED_RTL),)

$(SCHED_MODEL_LIB):
	$(MAKE) -C model lib

# Short runs, 320x256, both cameras, random stalls on every port
SCHED_CI_RUNS := basic bad lost camreset sdram timer disable drop share short restart relost reset_at_timer \
	overtake deep_share slot_share

sched-test: sched-lint sched-plant $(SCHED_BUILD)/ci/Vdetect_sched $(SCHED_BUILD)/full/Vdetect_sched
	@status=0; for run in $(SCHED_CI_RUNS); do \
		echo "sched-test: 320x256 case '$$run'"; \
		if $(SCHED_BUILD)/ci/Vdetect_sched +case=$$run +seed=1 > $(SCHED_BUILD)/ci_$$run.log; then \
			tail -2 $(SCHED_BUILD)/ci_$$run.log; \
		else \
			grep -m5 FAIL $(SCHED_BUILD)/ci_$$run.log; echo "sched-test: case '$$run' FAILED"; status=1; \
		fi; \
	done; \
	echo "sched-test: 1280x720 case 'basic', two frames a camera"; \
	if $(SCHED_BUILD)/full/Vdetect_sched +case=basic +frames=2 +period=1500000 > $(SCHED_BUILD)/full_basic.log; then \
		tail -2 $(SCHED_BUILD)/full_basic.log; \
	else \
		grep -m5 FAIL $(SCHED_BUILD)/full_basic.log; echo "sched-test: 1280x720 case FAILED"; status=1; \
	fi; \
	if [ $$status -ne 0 ]; then echo "sched-test: FAILED"; exit 1; fi
	@echo "sched-test: passed"

# Each planted fault must make the testbench fail with the named check
SCHED_PLANT := $(SCHED_BUILD)/plant

$(SCHED_PLANT)/retire/Vdetect_sched: $(SCHED_RTL) $(SCHED_TB) $(SCHED_MODEL_LIB)
	@mkdir -p $(SCHED_PLANT)/retire/rtl
	sed 's/column_closed\[j\] && column_count\[j\] == 5.d0/column_closed[j]/' rtl/sched/sched_ring.v \
	  > $(SCHED_PLANT)/retire/rtl/sched_ring.v
	@if cmp -s rtl/sched/sched_ring.v $(SCHED_PLANT)/retire/rtl/sched_ring.v; then \
		echo "sched-plant: FAILED, the retire fault was not planted"; exit 1; fi
	$(call SCHED_VERILATE,$(dir $@),ci,$(filter-out rtl/sched/sched_ring.v,$(SCHED_RTL)) \
	  $(SCHED_PLANT)/retire/rtl/sched_ring.v,$(SCHED_CI_PARAMETERS))

$(SCHED_PLANT)/close/Vdetect_sched: $(SCHED_RTL) $(SCHED_TB) $(SCHED_MODEL_LIB)
	@mkdir -p $(SCHED_PLANT)/close/rtl
	sed 's/bands_clear\[e\] \&\& windows_idle\[e\];/bands_clear[e];/' \
	  rtl/sched/detect_sched.v > $(SCHED_PLANT)/close/rtl/detect_sched.v
	@if cmp -s rtl/sched/detect_sched.v $(SCHED_PLANT)/close/rtl/detect_sched.v; then \
		echo "sched-plant: FAILED, the close fault was not planted"; exit 1; fi
	$(call SCHED_VERILATE,$(dir $@),ci,$(filter-out rtl/sched/detect_sched.v,$(SCHED_RTL)) \
	  $(SCHED_PLANT)/close/rtl/detect_sched.v,$(SCHED_CI_PARAMETERS))

# Faults in the buffer rules of the protocol model: $(1) name, $(2) sed edit of detect_sched.v
define SCHED_RULE_PLANT
$(SCHED_PLANT)/$(1)/Vdetect_sched: $(SCHED_RTL) $(SCHED_TB) $(SCHED_MODEL_LIB)
	@mkdir -p $(SCHED_PLANT)/$(1)/rtl
	sed '$(2)' rtl/sched/detect_sched.v > $(SCHED_PLANT)/$(1)/rtl/detect_sched.v
	@if cmp -s rtl/sched/detect_sched.v $(SCHED_PLANT)/$(1)/rtl/detect_sched.v; then \
		echo "sched-plant: FAILED, the $(1) fault was not planted"; exit 1; fi
	$$(call SCHED_VERILATE,$$(dir $$@),ci,$$(filter-out rtl/sched/detect_sched.v,$$(SCHED_RTL)) \
	  $(SCHED_PLANT)/$(1)/rtl/detect_sched.v,$$(SCHED_CI_PARAMETERS))
endef

$(eval $(call SCHED_RULE_PLANT,drain,s/state\[e\] == BUFFER_FREE \&\& !unsettled\[e\]/state[e] == BUFFER_FREE/))
$(eval $(call SCHED_RULE_PLANT,repeat,s/ \&\& !(close_issue \&\& close_pick_camera == p\[0\])//))
$(eval $(call SCHED_RULE_PLANT,release,s/BUFFER_CLOSED \&\& close_sent\[b\] \&\& !buffer_busy/BUFFER_CLOSED \&\& !buffer_busy/))

SCHED_RULE_PLANTS := $(SCHED_PLANT)/drain/Vdetect_sched $(SCHED_PLANT)/repeat/Vdetect_sched \
	$(SCHED_PLANT)/release/Vdetect_sched

# Ring copy that never retires two columns in a row
$(SCHED_PLANT)/pace/Vdetect_sched: $(SCHED_RTL) $(SCHED_TB) $(SCHED_MODEL_LIB)
	@mkdir -p $(SCHED_PLANT)/pace/rtl
	sed 's/retire <= !rst \&\& (retire ? retire_ahead : retire_here);/retire <= !rst \&\& !retire \&\& retire_here;/' \
	  rtl/sched/sched_ring.v > $(SCHED_PLANT)/pace/rtl/sched_ring.v
	@if cmp -s rtl/sched/sched_ring.v $(SCHED_PLANT)/pace/rtl/sched_ring.v; then \
		echo "sched-plant: FAILED, the pace fault was not planted"; exit 1; fi
	$(call SCHED_VERILATE,$(dir $@),ci,$(filter-out rtl/sched/sched_ring.v,$(SCHED_RTL)) \
	  $(SCHED_PLANT)/pace/rtl/sched_ring.v,$(SCHED_CI_PARAMETERS))

# Ring copy whose cut waits while a band of the head's camera is in the reader's slot
$(SCHED_PLANT)/slot/Vdetect_sched: $(SCHED_RTL) $(SCHED_TB) $(SCHED_MODEL_LIB)
	@mkdir -p $(SCHED_PLANT)/slot/rtl
	sed 's/(wait_done \&\& other_owed/& \&\& !(slot_valid[1] \&\& slot_buffer[1][1] == head_camera)/' \
	  rtl/sched/sched_ring.v > $(SCHED_PLANT)/slot/rtl/sched_ring.v
	@if cmp -s rtl/sched/sched_ring.v $(SCHED_PLANT)/slot/rtl/sched_ring.v; then \
		echo "sched-plant: FAILED, the slot fault was not planted"; exit 1; fi
	$(call SCHED_VERILATE,$(dir $@),ci,$(filter-out rtl/sched/sched_ring.v,$(SCHED_RTL)) \
	  $(SCHED_PLANT)/slot/rtl/sched_ring.v,$(SCHED_CI_PARAMETERS))

sched-plant: $(SCHED_BUILD)/ci/Vdetect_sched $(SCHED_PLANT)/retire/Vdetect_sched $(SCHED_PLANT)/close/Vdetect_sched \
	$(SCHED_RULE_PLANTS) $(SCHED_PLANT)/pace/Vdetect_sched $(SCHED_PLANT)/slot/Vdetect_sched
	@echo "sched-plant: one expected ring byte changed, the ring check must fail"
	@if $(SCHED_BUILD)/ci/Vdetect_sched +case=basic +frames=1 +plant=1 > $(SCHED_PLANT)/expected.log; then \
		echo "sched-plant: FAILED, the wrong expected byte was not caught"; exit 1; fi
	@grep -m1 "FAIL at.*ring cell" $(SCHED_PLANT)/expected.log
	@echo "sched-plant: columns retired without waiting for their windows, the reuse check must fail"
	@if $(SCHED_PLANT)/retire/Vdetect_sched +case=basic +frames=2 > $(SCHED_PLANT)/retire.log; then \
		echo "sched-plant: FAILED, the early retirement was not caught"; exit 1; fi
	@grep -m1 "FAIL at.*rewritten" $(SCHED_PLANT)/retire.log
	@echo "sched-plant: good close without waiting for the windows, the close check must fail"
	@if $(SCHED_PLANT)/close/Vdetect_sched +case=basic +frames=2 +tail=0 > $(SCHED_PLANT)/close.log; then \
		echo "sched-plant: FAILED, the early close was not caught"; exit 1; fi
	@grep -m1 "FAIL at.*windows in the engines" $(SCHED_PLANT)/close.log
	@echo "sched-plant: buffer taken again without the drain time, the write check must fail"
	@if $(SCHED_PLANT)/drain/Vdetect_sched +case=short > $(SCHED_PLANT)/drain.log; then \
		echo "sched-plant: FAILED, the missing drain time was not caught"; exit 1; fi
	@grep -m1 "FAIL at.*write into a buffer owned by another frame" $(SCHED_PLANT)/drain.log
	@echo "sched-plant: close queue head used again in the cycle it leaves, the close check must fail"
	@if $(SCHED_PLANT)/repeat/Vdetect_sched +case=basic +frames=2 > $(SCHED_PLANT)/repeat.log; then \
		echo "sched-plant: FAILED, the repeated close was not caught"; exit 1; fi
	@grep -m1 "FAIL at.*close of camera .* which holds no buffer" $(SCHED_PLANT)/repeat.log
	@echo "sched-plant: buffer released before its close is taken, the buffer check must fail"
	@if $(SCHED_PLANT)/release/Vdetect_sched +case=relost > $(SCHED_PLANT)/release.log; then \
		echo "sched-plant: FAILED, the early release was not caught"; exit 1; fi
	@grep -m1 "FAIL at.*released before the close" $(SCHED_PLANT)/release.log
	@echo "sched-plant: a free column left a cycle at the retire pointer, the retire check must fail"
	@if $(SCHED_PLANT)/pace/Vdetect_sched +case=basic +frames=1 > $(SCHED_PLANT)/pace.log; then \
		echo "sched-plant: FAILED, the missed retirement was not caught"; exit 1; fi
	@grep -m1 "FAIL at.*free at the retire pointer" $(SCHED_PLANT)/pace.log
	@echo "sched-plant: cut held while the head's camera has a band in the reader's slot, the share check must fail"
	@if $(SCHED_PLANT)/slot/Vdetect_sched +case=slot_share > $(SCHED_PLANT)/slot.log; then \
		echo "sched-plant: FAILED, the held cut was not caught"; exit 1; fi
	@grep -m1 "FAIL at.*given none for" $(SCHED_PLANT)/slot.log
	@echo "sched-plant: all eight caught"

# Out-of-context timing at 120 MHz, product geometry. SCHED_SEED picks a placer seed, and left
# empty it gives nextpnr's own default.
SCHED_TIMING := $(SCHED_BUILD)/timing
SCHED_SEED ?=

sched-timing:
	@mkdir -p $(SCHED_TIMING)
	@echo "sched-timing: synthesizing detect_sched"
	yosys -q -l $(SCHED_TIMING)/yosys.log -p "read_verilog -Irtl/geometry/full $(SCHED_RTL); \
	  synth_ecp5 -nowidelut -top detect_sched -json $(SCHED_TIMING)/detect_sched.json; \
	  tee -q -o $(SCHED_TIMING)/detect_sched.stat stat"
	@if grep -i warning $(SCHED_TIMING)/yosys.log | grep -v -e 'geometry.vh' -e '^Warnings: ' -e 'ABC: Warning: The network is combinational' \
	    -e 'ABC: Warning: AIG with boxes has internal fanout'; then \
		echo "sched-timing: FAILED, yosys warnings above"; exit 1; fi
	@echo "sched-timing: placing and routing detect_sched at 120 MHz$(if $(SCHED_SEED), on seed $(SCHED_SEED))"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 120 \
	  $(if $(SCHED_SEED),--seed $(SCHED_SEED)) \
	  --json $(SCHED_TIMING)/detect_sched.json --report $(SCHED_TIMING)/detect_sched.report.json \
	  -q -l $(SCHED_TIMING)/detect_sched.pnr.log
	@grep -E "Max frequency for clock|TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D" $(SCHED_TIMING)/detect_sched.pnr.log | tail -6
	@grep -q "Max frequency for clock.*PASS" $(SCHED_TIMING)/detect_sched.pnr.log \
	  || (echo "sched-timing: FAILED, 120 MHz not met"; exit 1)
	@echo "sched-timing: passed"
