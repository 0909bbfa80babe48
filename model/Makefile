# Reference model

MODEL_BUILD := ../build/model
CXX ?= g++
CXXFLAGS ?= -Wall -Wextra
MODEL_FLAGS := -std=c++17 -O2
CPPFLAGS += -Iinclude
AR ?= ar

SOURCES := $(wildcard src/*.cpp)
OBJECTS := $(patsubst src/%.cpp,$(MODEL_BUILD)/obj/%.o,$(SOURCES))
HEADERS := $(wildcard include/pdet/*.h)

LIB := $(MODEL_BUILD)/libpdetmodel.a
TOOL := $(MODEL_BUILD)/pdet_model
CONSISTENCY := $(MODEL_BUILD)/consistency

.PHONY: all lib tool smoke speed clean

all: lib tool

lib: $(LIB)

tool: $(TOOL)

$(MODEL_BUILD)/obj/%.o: src/%.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CPPFLAGS) $(MODEL_FLAGS) $(CXXFLAGS) -c $< -o $@

$(LIB): $(OBJECTS)
	rm -f $@
	$(AR) rcs $@ $^

$(TOOL): tool/pdet_model.cpp $(LIB) $(HEADERS)
	$(CXX) $(CPPFLAGS) $(MODEL_FLAGS) $(CXXFLAGS) $< $(LIB) -o $@

$(CONSISTENCY): smoke/consistency.cpp $(LIB) $(HEADERS)
	$(CXX) $(CPPFLAGS) $(MODEL_FLAGS) $(CXXFLAGS) $< $(LIB) -o $@

smoke: $(TOOL) $(CONSISTENCY)
	python3 smoke/smoke.py --tool $(TOOL) --consistency $(CONSISTENCY) --work $(MODEL_BUILD)/smoke

speed: $(CONSISTENCY)
	$(CONSISTENCY) --full

clean:
	rm -rf $(MODEL_BUILD)/obj $(LIB) $(TOOL) $(CONSISTENCY) $(MODEL_BUILD)/smoke
