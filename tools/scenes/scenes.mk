# Synthetic scenes, tree tables and detection rates

SCENES_SOURCE := tools/scenes
SCENES_BUILD := build/scenes
SCENES_CASES := tests/cases
SCENES_CXX ?= g++
SCENES_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Imodel/include
SCENES_MODEL_LIB := build/model/libpdetmodel.a
SCENES_MODEL_TOOL := build/model/pdet_model

SCENES_GENERATOR := $(SCENES_BUILD)/pdet_scenes
SCENES_TRAINER := $(SCENES_BUILD)/pdet_train
SCENES_RATES := $(SCENES_BUILD)/pdet_rates

SCENES_HEADERS := $(wildcard $(SCENES_SOURCE)/*.h)
SCENES_GENERATOR_OBJECTS := $(addprefix $(SCENES_BUILD)/obj/,common.o world.o render.o generate.o)
SCENES_TRAINER_OBJECTS := $(addprefix $(SCENES_BUILD)/obj/,common.o evaluate.o train.o)
SCENES_RATES_OBJECTS := $(addprefix $(SCENES_BUILD)/obj/,common.o evaluate.o rates.o)

# Sequences: training and validation frames 0.4 s apart, test frames at 30 frames a second
SCENES_TRAIN := $(SCENES_BUILD)/train_cam0 $(SCENES_BUILD)/train_cam1
SCENES_VALIDATE := $(SCENES_BUILD)/validate_cam0 $(SCENES_BUILD)/validate_cam1
SCENES_TEST := $(SCENES_BUILD)/test_cam0 $(SCENES_BUILD)/test_cam1
SCENES_CI := $(SCENES_CASES)/ci_cam0 $(SCENES_CASES)/ci_cam1

.PHONY: scenes tables rates scene-cases scenes-tools scenes-model scenes-clean limit-table

scenes: $(addsuffix .txt,$(SCENES_TRAIN) $(SCENES_VALIDATE) $(SCENES_TEST))

scenes-tools: $(SCENES_GENERATOR) $(SCENES_TRAINER) $(SCENES_RATES)

# Model library and tool come from their own makefile
scenes-model:
	$(MAKE) -C model lib tool

$(SCENES_MODEL_LIB) $(SCENES_MODEL_TOOL): scenes-model

$(SCENES_BUILD)/obj/%.o: $(SCENES_SOURCE)/%.cpp $(SCENES_HEADERS)
	@mkdir -p $(dir $@)
	$(SCENES_CXX) $(SCENES_CXXFLAGS) -c $< -o $@

$(SCENES_GENERATOR): $(SCENES_GENERATOR_OBJECTS)
	$(SCENES_CXX) -o $@ $^

$(SCENES_TRAINER): $(SCENES_TRAINER_OBJECTS) $(SCENES_MODEL_LIB)
	$(SCENES_CXX) -o $@ $^ -lpthread

$(SCENES_RATES): $(SCENES_RATES_OBJECTS) $(SCENES_MODEL_LIB)
	$(SCENES_CXX) -o $@ $^

# The sidecar is written last, so it stands for the whole sequence
$(SCENES_BUILD)/train_cam%.txt: $(SCENES_GENERATOR)
	$(SCENES_GENERATOR) --camera $* --seed 10$* --shots 30 --frames 8 --interval 0.4 --out $(SCENES_BUILD)/train_cam$*

$(SCENES_BUILD)/validate_cam%.txt: $(SCENES_GENERATOR)
	$(SCENES_GENERATOR) --camera $* --seed 20$* --shots 6 --frames 8 --interval 0.4 --out $(SCENES_BUILD)/validate_cam$*

$(SCENES_BUILD)/test_cam%.txt: $(SCENES_GENERATOR)
	$(SCENES_GENERATOR) --camera $* --seed 30$* --shots 4 --frames 15 --out $(SCENES_BUILD)/test_cam$*

# Short testbench frames, committed
scene-cases: $(SCENES_GENERATOR)
	$(SCENES_GENERATOR) --camera 0 --seed 400 --frames 4 --width 320 --height 256 --min-height 85 --max-height 125 \
		--people 3 5 --out $(SCENES_CASES)/ci_cam0
	$(SCENES_GENERATOR) --camera 1 --seed 401 --frames 4 --width 320 --height 256 --min-height 85 --max-height 125 \
		--people 3 5 --out $(SCENES_CASES)/ci_cam1

# Train both tables and install them with their threshold
tables: $(SCENES_TRAINER) $(addsuffix .txt,$(SCENES_TRAIN) $(SCENES_VALIDATE))
	$(SCENES_TRAINER) --threads 2 --train $(SCENES_TRAIN) --validate $(SCENES_VALIDATE) \
		--budget $(SCENES_BUILD)/table_budget.tbl --deep $(SCENES_BUILD)/table_deep.tbl \
		--report $(SCENES_BUILD)/training.txt --thresholds $(SCENES_BUILD)/detection_thresholds.txt
	cp $(SCENES_BUILD)/table_budget.tbl $(SCENES_BUILD)/table_deep.tbl $(SCENES_BUILD)/detection_thresholds.txt $(SCENES_CASES)/

# Run the model on the test sequences with each committed table and match its lists
rates: $(SCENES_RATES) $(SCENES_MODEL_TOOL) $(addsuffix .txt,$(SCENES_TEST))
	@for table in budget deep; do \
		if [ $$table = budget ]; then limit="--max-trees 32"; else limit="--min-trees 48"; fi; \
		threshold=$$(awk -v name=table_$$table.tbl '$$1 == name { print $$2 }' $(SCENES_CASES)/detection_thresholds.txt); \
		if [ -z "$$threshold" ]; then echo "rates: no threshold for table_$$table.tbl"; exit 1; fi; \
		echo "rates: table_$$table.tbl at threshold $$threshold"; \
		rm -rf $(SCENES_BUILD)/rates_$$table; \
		$(SCENES_MODEL_TOOL) --table $(SCENES_CASES)/table_$$table.tbl --threshold $$threshold --dumps lists \
			--out $(SCENES_BUILD)/rates_$$table $(addsuffix .yc,$(SCENES_TEST)) > $(SCENES_BUILD)/rates_$$table.log || exit 1; \
		$(SCENES_RATES) --runs $(SCENES_BUILD)/rates_$$table --label $$table $$limit \
			--misses $(SCENES_BUILD)/rates_$$table.misses $(SCENES_TEST) > $(SCENES_BUILD)/rates_$$table.txt; \
		status=$$?; cat $(SCENES_BUILD)/rates_$$table.txt; [ $$status -eq 0 ] || exit 1; \
	done

# Table at the budget limit, a load case tuned on the frames that the full-size testbench cases send
limit-table: $(SCENES_MODEL_TOOL) $(addsuffix .txt,$(SCENES_TEST))
	python3 tools/scenes/limit_table.py --model $(SCENES_MODEL_TOOL)

scenes-clean:
	rm -rf $(SCENES_BUILD)
