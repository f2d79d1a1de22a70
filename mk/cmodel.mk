CMODEL_DIR := cmodel
CMODEL_BUILD := build/cmodel
CMODEL_CXX ?= g++
CMODEL_FLAGS := -O2 -std=c++17 -Wall -Wextra -I$(CMODEL_DIR)/include -MMD -MP

CMODEL_LIB_SRC := $(wildcard $(CMODEL_DIR)/src/*.cpp)
CMODEL_LIB_OBJ := $(patsubst $(CMODEL_DIR)/src/%.cpp,$(CMODEL_BUILD)/obj/%.o,$(CMODEL_LIB_SRC))
CMODEL_LIB := $(CMODEL_BUILD)/libvireo_tunnel.a
CMODEL_SIM := $(CMODEL_BUILD)/tunnelsim
CMODEL_TEST := $(CMODEL_BUILD)/tunnel_tests

.PHONY: cmodel cmodel-test model-runs cmodel-mutants

cmodel: $(CMODEL_LIB) $(CMODEL_SIM) $(CMODEL_TEST)

$(CMODEL_BUILD)/obj/%.o: $(CMODEL_DIR)/src/%.cpp
	@mkdir -p $(dir $@)
	$(CMODEL_CXX) $(CMODEL_FLAGS) -c $< -o $@

$(CMODEL_LIB): $(CMODEL_LIB_OBJ)
	rm -f $@
	ar rcs $@ $^

$(CMODEL_SIM): $(CMODEL_DIR)/tools/tunnelsim.cpp $(CMODEL_LIB)
	$(CMODEL_CXX) $(CMODEL_FLAGS) $< $(CMODEL_LIB) -pthread -o $@

$(CMODEL_TEST): $(wildcard $(CMODEL_DIR)/tests/*.cpp) $(CMODEL_LIB)
	$(CMODEL_CXX) $(CMODEL_FLAGS) $(filter %.cpp,$^) $(CMODEL_LIB) -pthread -o $@

# The tests take about 20 s on an idle machine and more than two minutes on a shared one
# under full load, so a run past five minutes is a hang and fails.
cmodel-test: cmodel
	timeout 300 $(CMODEL_TEST)

cmodel-mutants: cmodel
	bash $(CMODEL_DIR)/tools/mutants.sh $(CMODEL_BUILD)/mutants

# FULL RUNS
MODEL_JOBS ?= 14
MODEL_RUNS := $(CMODEL_BUILD)/runs
W48_SIZES = $$(seq -s, 64 8 1520),1522,$$(seq -s, 961 4 1021),$$(seq -s, 1025 1 1088)

model-runs: cmodel
	@mkdir -p $(MODEL_RUNS)
	$(CMODEL_SIM) sweep --sizes 64:1522:1 --phases 2x1 --window 72 --jobs $(MODEL_JOBS) --out $(MODEL_RUNS)/w72_sizes.csv
	$(CMODEL_SIM) sweep --pattern $$(python3 $(CMODEL_DIR)/tools/summarize_runs.py --worst 6 $(MODEL_RUNS)/w72_sizes.csv),mix,imix,express \
		--phases 8x8 --window 72 --jobs $(MODEL_JOBS) --out $(MODEL_RUNS)/w72_worst.csv
	$(CMODEL_SIM) sweep --pattern $(W48_SIZES) --phases 2x1 --window 48 --jobs $(MODEL_JOBS) --out $(MODEL_RUNS)/w48_sizes.csv
	$(CMODEL_SIM) sweep --pattern $$(python3 $(CMODEL_DIR)/tools/summarize_runs.py --worst 4 $(MODEL_RUNS)/w48_sizes.csv),1045,mix \
		--phases 8x8 --window 48 --jobs $(MODEL_JOBS) --out $(MODEL_RUNS)/w48_worst.csv
	$(CMODEL_SIM) scenario all > $(MODEL_RUNS)/scenarios.txt || true
	python3 $(CMODEL_DIR)/tools/summarize_runs.py $(MODEL_RUNS) > $(MODEL_RUNS)/summary.txt; \
		status=$$?; cat $(MODEL_RUNS)/summary.txt; exit $$status

-include $(CMODEL_LIB_OBJ:.o=.d)
