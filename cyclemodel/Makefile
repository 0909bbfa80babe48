# Engine cycle model

ROOT := $(abspath ..)
BUILD := $(ROOT)/build/cyclemodel
CXX ?= g++
CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -I$(ROOT)/model/include

SOURCES := main.cpp engines.cpp workload.cpp
HEADERS := engines.h workload.h

.PHONY: all run clean

all: $(BUILD)/cyclemodel

$(BUILD)/cyclemodel: $(SOURCES) $(HEADERS) $(ROOT)/model/include/pdet/tables.h
	mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -o $@ $(SOURCES)

clean:
	rm -rf $(BUILD)

# all figures quoted in the run record
run: $(BUILD)/cyclemodel
	./figures.sh $(BUILD)/cyclemodel | tee $(BUILD)/figures.txt
