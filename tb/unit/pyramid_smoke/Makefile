# ============================================================================
# Makefile
# Build and run the pyramid builder smoke test
# ============================================================================
ROOT  ?= ../../..
BUILD ?= $(ROOT)/build/harris/pyramid_smoke
RTL   := $(wildcard $(ROOT)/rtl/pyramid/*.v)

# every register starts from a random value, so a missing reset shows up
SEED  ?= 20261
RANDOM_START := +verilator+rand+reset+2 +verilator+seed+$(SEED)

$(BUILD)/Vpyramid_builder: $(RTL) Makefile pyramid_smoke.cpp
	mkdir -p $(BUILD)
	verilator --cc --exe --build -j 3 -O2 --x-assign unique --x-initial unique --top-module pyramid_builder \
	  -Mdir $(BUILD) -CFLAGS "-O2 -std=c++17" \
	  $(RTL) pyramid_smoke.cpp
	@touch $@

run: $(BUILD)/Vpyramid_builder
	@echo "random register start, seed $(SEED)"
	$(BUILD)/Vpyramid_builder $(RANDOM_START)

negative: $(BUILD)/Vpyramid_builder
	@echo "random register start, seed $(SEED)"
	! $(BUILD)/Vpyramid_builder --inject-error $(RANDOM_START)

.PHONY: run negative

# Model vectors of the first frames of the model's translation scene
MODEL     ?= $(ROOT)/build/model
MODEL_RUN ?= $(MODEL)/run/translation
VECTORS   ?= $(ROOT)/build/harris/model_vectors

$(VECTORS)/pyramid_c1_f0005_l2.hex: $(MODEL)/pv_model
	@test -f $(MODEL_RUN)/cam0_0005.raw || { echo "missing model frames in $(MODEL_RUN)"; exit 1; }
	mkdir -p $(VECTORS)
	$(MODEL)/pv_model $(MODEL_RUN) --frames 6 --out $(VECTORS)/model --dump $(VECTORS) \
	  --dump-pyramid --dump-harris 100,200,300 > $(VECTORS)/pv_model.log

model: $(BUILD)/Vpyramid_builder $(VECTORS)/pyramid_c1_f0005_l2.hex
	$(BUILD)/Vpyramid_builder --model $(MODEL_RUN) $(VECTORS) 0 5 2 $(RANDOM_START)

.PHONY: model

# Four-state run in Icarus
xcheck:
	mkdir -p $(BUILD)
	iverilog -g2005 -o $(BUILD)/pyramid_xcheck.vvp pyramid_xcheck.v $(RTL)
	vvp -n $(BUILD)/pyramid_xcheck.vvp | tee $(BUILD)/pyramid_xcheck.log
	grep -q "pyramid_xcheck: PASS" $(BUILD)/pyramid_xcheck.log

.PHONY: xcheck
