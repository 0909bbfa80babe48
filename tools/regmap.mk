# Host register map of the interface guide, the RTL and the top-level testbench

REGMAP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
REGMAP_BUILD := $(abspath $(or $(BUILD),$(REGMAP_ROOT)/build))/regmap
.PHONY: regmap-check regmap-selftest

regmap-check:
	python3 $(REGMAP_ROOT)/tools/regmap_check.py

# The check on the committed files and on broken copies of them (about 2 s)
regmap-selftest:
	python3 $(REGMAP_ROOT)/tests/regmap/selftest.py --build $(REGMAP_BUILD)/selftest
