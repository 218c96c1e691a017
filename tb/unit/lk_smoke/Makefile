# ============================================================================
# Makefile
# lk_engine smoke testbench build and run
# ============================================================================
ROOT    ?= ../../..
BUILD   ?= $(ROOT)/build/lk/smoke
VECTORS ?= $(ROOT)/build/model/vectors
JOBS    ?= 3

RTL := $(ROOT)/rtl/lk/lk_engine.v $(ROOT)/rtl/lk/lk_lane.v \
       $(ROOT)/rtl/lk/lk_sample.v $(ROOT)/rtl/lk/lk_fetch.v \
       $(ROOT)/rtl/lk/lk_mult.v
MODEL := $(abspath $(ROOT)/model/src/lk_fixed.cpp $(ROOT)/model/src/image.cpp \
         $(ROOT)/model/src/pyramid.cpp)
CFLAGS := -std=c++17 -O2 -I$(abspath $(ROOT)/model/include)

.PHONY: all run lint clean

all: $(BUILD)/Vlk_engine

$(BUILD)/Vlk_engine: $(RTL) lk_smoke.cpp $(MODEL)
	verilator --cc --exe --build -j $(JOBS) -O3 --top-module lk_engine \
	    -Mdir $(BUILD) -CFLAGS "$(CFLAGS)" \
	    $(RTL) $(abspath lk_smoke.cpp) $(MODEL)

run: $(BUILD)/Vlk_engine
	$(BUILD)/Vlk_engine $(if $(wildcard $(VECTORS)/lk_c0.txt),--vectors $(VECTORS))

lint:
	verilator --lint-only -Wall --top-module lk_engine $(RTL)

clean:
	rm -rf $(BUILD)
