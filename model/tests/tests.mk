# Model unit tests

MODELTESTS_BUILD := $(BUILD)/modeltests
MODELTESTS_LIB := build/model/libpdetmodel.a
MODELTESTS_SOURCES := $(addprefix model/tests/,test_color.cpp test_channels.cpp test_pyramid.cpp \
	test_scoring.cpp test_boxes.cpp test_table.cpp)
MODELTESTS_HEADERS := $(wildcard model/tests/*.h) $(wildcard model/include/pdet/*.h)
MODELTESTS_OBJECTS := $(patsubst model/tests/%.cpp,$(MODELTESTS_BUILD)/obj/%.o,$(MODELTESTS_SOURCES))
MODELTESTS_FLAGS := -std=c++17 -O2 -Wall -Wextra -Imodel/include -Imodel/tests

.PHONY: model-test model-test-plant model-test-lib model-test-mutants

# Rebuild the library through its own makefile
model-test-lib:
	$(MAKE) -C model lib

$(MODELTESTS_BUILD)/obj/%.o: model/tests/%.cpp $(MODELTESTS_HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(MODELTESTS_FLAGS) -c $< -o $@

$(MODELTESTS_BUILD)/obj/harness.o: model/tests/harness.cpp model/tests/harness.h
	@mkdir -p $(dir $@)
	$(CXX) $(MODELTESTS_FLAGS) -c $< -o $@

$(MODELTESTS_BUILD)/obj/harness_plant.o: model/tests/harness.cpp model/tests/harness.h
	@mkdir -p $(dir $@)
	$(CXX) $(MODELTESTS_FLAGS) -DMODEL_TESTS_PLANT -c $< -o $@

$(MODELTESTS_BUILD)/model_tests: $(MODELTESTS_OBJECTS) $(MODELTESTS_BUILD)/obj/harness.o model-test-lib
	$(CXX) $(MODELTESTS_OBJECTS) $(MODELTESTS_BUILD)/obj/harness.o $(MODELTESTS_LIB) -o $@

$(MODELTESTS_BUILD)/model_tests_plant: $(MODELTESTS_OBJECTS) $(MODELTESTS_BUILD)/obj/harness_plant.o model-test-lib
	$(CXX) $(MODELTESTS_OBJECTS) $(MODELTESTS_BUILD)/obj/harness_plant.o $(MODELTESTS_LIB) -o $@

# The planted build shifts the first expected value of every test, so every test must fail
model-test-plant: $(MODELTESTS_BUILD)/model_tests_plant
	@echo "model-test-plant: every test must fail with a planted expected value"
	@$(MODELTESTS_BUILD)/model_tests_plant --work $(MODELTESTS_BUILD)/plant > $(MODELTESTS_BUILD)/plant.log; \
	  status=$$?; tail -n 1 $(MODELTESTS_BUILD)/plant.log; \
	  if [ $$status -eq 0 ] || ! tail -n 1 $(MODELTESTS_BUILD)/plant.log | grep -Eq '^0 passed, [1-9][0-9]* failed$$'; then \
	    grep '^pass' $(MODELTESTS_BUILD)/plant.log; echo "model-test-plant: FAILED, a planted test passed"; exit 1; fi
	@echo "model-test-plant: passed"

model-test: $(MODELTESTS_BUILD)/model_tests model-test-plant
	@echo "model-test: unit tests of the reference model"
	$(MODELTESTS_BUILD)/model_tests --work $(MODELTESTS_BUILD)/work

# Mutated copies of the model, outside CI
model-test-mutants: $(MODELTESTS_BUILD)/model_tests
	@echo "model-test-mutants: unit tests on mutated copies of the model"
	sh model/tests/mutants.sh $(MODELTESTS_BUILD)/mutants $(MODELTESTS_OBJECTS) $(MODELTESTS_BUILD)/obj/harness.o
