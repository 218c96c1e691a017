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

clean:
	rm -rf $(BUILD)

.PHONY: all test accuracy clean
