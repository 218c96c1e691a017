# ============================================================================
# Makefile
# Bit-exact model, tools and self-tests
# ============================================================================
BUILD ?= ../build/model
SHELL := /bin/bash
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
CPPFLAGS += -Iinclude -I$(BUILD)/generated
LDLIBS += -pthread

LIB_SOURCES := $(sort $(wildcard src/*.cpp))
HEADERS := $(sort $(wildcard include/pv/*.hpp))
TOOL_NAMES := pv_scene pv_model pv_accuracy pv_decode
TOOL_SOURCES := $(TOOL_NAMES:%=tools/%.cpp)
TEST_SOURCES := $(sort $(wildcard tests/*.cpp))
HASHED := $(sort $(LIB_SOURCES) $(HEADERS) $(TOOL_SOURCES))

LIB_OBJECTS := $(LIB_SOURCES:src/%.cpp=$(BUILD)/obj/%.o)
TOOLS := $(TOOL_NAMES:%=$(BUILD)/%)
HASH_HEADER := $(BUILD)/generated/pv/source_hash.hpp

all: $(TOOLS) $(BUILD)/pv_selftest

# Source hash
# The hash covers library, header and tool sources in name order, so a
# build from the same files always reports the same model version.
$(HASH_HEADER): $(HASHED) Makefile
	@mkdir -p $(dir $@)
	@printf '#pragma once\n#define PV_SOURCE_HASH "%s"\n' \
	  "$$(cat $(HASHED) | sha256sum | cut -c1-16)" > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

# Library
$(BUILD)/obj/%.o: src/%.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(BUILD)/libpv.a: $(LIB_OBJECTS)
	rm -f $@
	ar rcs $@ $^

# Tools
$(BUILD)/pv_%: tools/pv_%.cpp $(BUILD)/libpv.a $(HEADERS) $(HASH_HEADER)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) $< $(BUILD)/libpv.a $(LDLIBS) -o $@

# Self-tests
$(BUILD)/pv_selftest: $(TEST_SOURCES) $(BUILD)/libpv.a $(HEADERS)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) $(TEST_SOURCES) $(BUILD)/libpv.a $(LDLIBS) -o $@

test: $(BUILD)/pv_selftest $(BUILD)/pv_decode
	$(BUILD)/pv_selftest $(BUILD)

# Full-size accuracy run, outside CI
ACCURACY_SCENES := translation rotation zoom
ACCURACY_DIR := $(BUILD)/accuracy

accuracy: $(TOOLS)
	mkdir -p $(ACCURACY_DIR)
	for scene in $(ACCURACY_SCENES); do \
	  $(BUILD)/pv_scene ../tests/cases/$$scene.scene $(ACCURACY_DIR)/$$scene -j 3 || exit 1; \
	done
	$(BUILD)/pv_accuracy $(ACCURACY_SCENES:%=$(ACCURACY_DIR)/%) | tee $(ACCURACY_DIR)/report.txt; \
	  exit $${PIPESTATUS[0]}

# Full-size rejection table and bars, outside CI
REJECTION_SCENES := translation rotation zoom exposure_step occlusion
REJECTION_DIR := $(BUILD)/rejection
REJECTION_RUNS := $(REJECTION_SCENES:%=$(REJECTION_DIR)/%)

$(REJECTION_DIR)/%/scene.txt: ../tests/cases/%.scene $(BUILD)/pv_scene
	mkdir -p $(dir $@)
	$(BUILD)/pv_scene $< $(dir $@) -j 4

rejection: $(TOOLS) $(REJECTION_RUNS:%=%/scene.txt)
	$(BUILD)/pv_accuracy $(REJECTION_RUNS) --sweep -j 4 > $(REJECTION_DIR)/sweep.txt
	$(BUILD)/pv_accuracy $(REJECTION_RUNS) --sweep --bias-free -j 4 > $(REJECTION_DIR)/sweep_bias_free.txt
	sed -n '/^Rejected shares/,/^$$/p' $(REJECTION_DIR)/sweep.txt $(REJECTION_DIR)/sweep_bias_free.txt \
	  > $(REJECTION_DIR)/table.txt
	test $$(grep -c '^ *[0-9]' $(REJECTION_DIR)/table.txt) -eq 512

	# The bars must fail once on an impossible bar before they count
	if $(BUILD)/pv_accuracy $(REJECTION_RUNS) --rejection --frames 4 --good-bar -1 -j 4 \
	  > $(REJECTION_DIR)/negative.txt; then echo "impossible bar passed"; exit 1; fi
	grep -q '^FAIL: good records of translation rejected above the bar' $(REJECTION_DIR)/negative.txt

	$(BUILD)/pv_accuracy $(REJECTION_RUNS) --rejection -j 4 > $(REJECTION_DIR)/bars.txt; \
	  status=$$?; sed -n '/^Summary/,$$p' $(REJECTION_DIR)/bars.txt; exit $$status

# Full-size comparison of the prediction candidates, outside CI
PREDICTION_SCENES := translation rotation zoom head_turn exposure_step occlusion
PREDICTION_DIR := $(BUILD)/prediction
PREDICTION_RUNS := $(PREDICTION_SCENES:%=$(PREDICTION_DIR)/%)
PREDICTION_TABLE := ../runs/prediction_table.txt

$(PREDICTION_DIR)/%/scene.txt: ../tests/cases/%.scene $(BUILD)/pv_scene
	mkdir -p $(dir $@)
	$(BUILD)/pv_scene $< $(dir $@) -j 5

prediction: $(TOOLS) $(PREDICTION_RUNS:%=%/scene.txt)
	# The bars must fail once on an impossible bar before they count
	if $(BUILD)/pv_accuracy $(PREDICTION_RUNS) --compare mean --frames 4 --bar 1.01 -j 5 \
	  > $(PREDICTION_DIR)/negative.txt; then echo "impossible bar passed"; exit 1; fi
	grep -q '^translation camera 0 within 0.1 px .*MISSED$$' <(sed 's/^  //' $(PREDICTION_DIR)/negative.txt)

	$(BUILD)/pv_accuracy $(PREDICTION_RUNS) --compare off,mean,rows,band --table $(PREDICTION_TABLE) -j 5 \
	  > $(PREDICTION_DIR)/report.txt; status=$$?; sed -n '/^6\. /,$$p' $(PREDICTION_DIR)/report.txt; exit $$status

clean:
	rm -rf $(BUILD)

.PHONY: all test accuracy rejection prediction clean
