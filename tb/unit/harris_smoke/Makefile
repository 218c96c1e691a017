# ============================================================================
# Makefile
# Build and run the Harris detector smoke test
# ============================================================================
ROOT  ?= ../../..
BUILD ?= $(ROOT)/build/harris/harris_smoke
RTL   := $(wildcard $(ROOT)/rtl/harris/*.v)

# every register starts from a random value, so a missing reset shows up
SEED  ?= 20261
RANDOM_START := +verilator+rand+reset+2 +verilator+seed+$(SEED)

$(BUILD)/Vharris_detector: $(RTL) Makefile harris_smoke.cpp harris_golden.hpp
	mkdir -p $(BUILD)
	verilator --cc --exe --build -j 3 -O2 --x-assign unique --x-initial unique --top-module harris_detector \
	  -Mdir $(BUILD) -CFLAGS "-O2 -std=c++17" \
	  $(RTL) harris_smoke.cpp
	@touch $@

run: $(BUILD)/Vharris_detector
	@echo "random register start, seed $(SEED)"
	$(BUILD)/Vharris_detector $(RANDOM_START)

negative: $(BUILD)/Vharris_detector
	@echo "random register start, seed $(SEED)"
	! $(BUILD)/Vharris_detector --inject-error $(RANDOM_START)

.PHONY: run negative

# Model vectors of the first frames of the model's translation scene
MODEL     ?= $(ROOT)/build/model
MODEL_RUN ?= $(MODEL)/run/translation
VECTORS   ?= $(ROOT)/build/harris/model_vectors

$(VECTORS)/harris_c1_f0005.txt: $(MODEL)/pv_model
	@test -f $(MODEL_RUN)/cam0_0005.raw || { echo "missing model frames in $(MODEL_RUN)"; exit 1; }
	mkdir -p $(VECTORS)
	$(MODEL)/pv_model $(MODEL_RUN) --frames 6 --out $(VECTORS)/model --dump $(VECTORS) \
	  --dump-pyramid --dump-harris 100,200,300 > $(VECTORS)/pv_model.log

model: $(BUILD)/Vharris_detector $(VECTORS)/harris_c1_f0005.txt
	$(BUILD)/Vharris_detector --model $(MODEL_RUN) $(VECTORS) 0 5 2 $(RANDOM_START)

.PHONY: model

# Four-state run in Icarus
xcheck:
	mkdir -p $(BUILD)
	iverilog -g2005 -o $(BUILD)/harris_xcheck.vvp harris_xcheck.v $(RTL)
	vvp -n $(BUILD)/harris_xcheck.vvp | tee $(BUILD)/harris_xcheck.log
	grep -q "harris_xcheck: PASS" $(BUILD)/harris_xcheck.log

.PHONY: xcheck
