# mimulus-pdet build and test entry point

BUILD ?= build
export BUILD

.PHONY: test lint tables-check unit-tests release model
.DEFAULT_GOAL := test

-include flow/flow.mk
-include model/tests/tests.mk
-include tools/scenes/scenes.mk
-include murphi/murphi.mk
-include rtl/sdram/sdram.mk
-include rtl/channels/channels.mk
-include rtl/pyramid/pyramid.mk
-include rtl/frames/frames.mk
-include rtl/engines/engines.mk
-include rtl/candidates/candidates.mk
-include rtl/capture/capture.mk
-include rtl/host/host.mk
-include rtl/video/video.mk
-include tb/top/top.mk
-include rtl/bands/bands.mk
-include rtl/sched/sched.mk
-include flow/checks.mk
-include flow/release.mk
-include flow/floorplan.mk
include tools/regmap.mk

# Check that the generated tables match their generator
tables-check:
	@echo "tables-check: regenerating constant tables"
	@python3 tools/gen_tables.py
	@git diff --exit-code -- rtl/common rtl/geometry model/include/pdet/tables.h \
	  || (echo "tables-check: FAILED, generated tables differ from the committed ones"; exit 1)
	@python3 tools/pin_table.py --check
	@echo "tables-check: passed"

model-lib:
	$(MAKE) -C model lib

unit-tests: sdram-test channels-test pyramid-test bands-test sched-test engines-test \
	candidates-test capture-test host-test video-test

lint: lint-top

mutants:
	python3 tools/mutants.py run

test: tables-check model-lib model-test pins-test pincheck lint unit-tests tb-short synth pack mutants \
	spi-budget-selftest regmap-selftest
