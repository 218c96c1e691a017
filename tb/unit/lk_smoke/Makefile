# ============================================================================
# Makefile
# lk_engine smoke testbench build and run
# ============================================================================
ROOT    ?= ../../..
BUILD   ?= $(ROOT)/build/lk/smoke
PV_MODEL  ?= $(ROOT)/build/model/pv_model
MODEL_RUN ?= $(ROOT)/build/model/run/translation
VECTORS   ?= $(BUILD)/vectors
JOBS    ?= 3
SEED    ?= 1

RTL := $(ROOT)/rtl/lk/lk_engine.v $(ROOT)/rtl/lk/lk_lane.v \
       $(ROOT)/rtl/lk/lk_sample.v $(ROOT)/rtl/lk/lk_fetch.v \
       $(ROOT)/rtl/lk/lk_mult.v $(ROOT)/rtl/lk/lk_setup.v \
       $(ROOT)/rtl/lk/lk_solve.v
MODEL := $(abspath $(ROOT)/model/src/lk_fixed.cpp $(ROOT)/model/src/image.cpp \
         $(ROOT)/model/src/pyramid.cpp)
CFLAGS := -std=c++17 -O2 -I$(abspath $(ROOT)/model/include)

.PHONY: all run lint clean

all: $(BUILD)/Vlk_engine

$(BUILD)/Vlk_engine: $(RTL) lk_smoke.cpp $(MODEL)
	verilator --cc --exe --build -j $(JOBS) -O3 --x-assign unique --x-initial unique \
	    --top-module lk_engine \
	    -Mdir $(BUILD) -CFLAGS "$(CFLAGS)" \
	    $(RTL) $(abspath lk_smoke.cpp) $(MODEL)

# The vectors are rebuilt whenever pv_model changes, since results of an
# older model differ in status.
$(VECTORS)/lk_c3.txt: $(PV_MODEL)
	@test -f $(MODEL_RUN)/cam0_0003.raw || { echo "missing model frames in $(MODEL_RUN)"; exit 1; }
	mkdir -p $(VECTORS)
	$(PV_MODEL) $(MODEL_RUN) --frames 4 --out $(VECTORS)/model --dump $(VECTORS) \
	    --dump-lk > $(VECTORS)/pv_model.log

run: $(BUILD)/Vlk_engine $(VECTORS)/lk_c3.txt
	$(BUILD)/Vlk_engine --vectors $(VECTORS) --seed $(SEED)

lint:
	verilator --lint-only -Wall --top-module lk_engine $(RTL)

clean:
	rm -rf $(BUILD)
