# ============================================================================
# Makefile
# Build, test and implementation targets of pipers-vio
# ============================================================================

BUILD      ?= build
JOBS       ?= 4
SEEDS      ?= 1 2 3 4
DESIGN_SEED = 4
PYTHON     ?= python3

.PHONY: ci test lint model synth pack pnr bitstream full clean-build

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci test:
	@mkdir -p $(BUILD)
	$(PYTHON) tools/run_tests.py tests/suite.txt --jobs $(JOBS) --logs $(BUILD)/logs

lint:
	$(PYTHON) tools/run_tests.py tests/suite.txt --only lint --logs $(BUILD)/logs

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C formal/murphi BUILD=$(abspath $(BUILD))/murphi all

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

synth:
	$(PYTHON) tools/stage.py synth --in-list flow/rtl.f --in flow/synth.sh tools/synth_summary.py tools/localize_constants.py \
	  --out $(BUILD)/synth/pipers_vio.json -- flow/synth.sh $(BUILD)/synth

pack: synth
	flow/pack.sh $(BUILD)/synth/pipers_vio.json $(BUILD)/pack

pnr: synth
	$(PYTHON) tools/stage.py pnr --in $(BUILD)/synth/pipers_vio.json constraints/pipers_vio.lpf flow/pnr.sh \
	  --out $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s)/exit_status) -- \
	  bash -c 'for s in $(SEEDS); do flow/pnr.sh $$s $(BUILD)/synth/pipers_vio.json & done; wait'
	$(PYTHON) tools/pnr_report.py --design-seed $(DESIGN_SEED) $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s))

bitstream: pnr
	ecppack --compress $(BUILD)/pnr/seed$(DESIGN_SEED)/pipers_vio.config $(BUILD)/pipers_vio.bit

# Crossing bounds of the design seed. It reads the seed as make pnr left it
# and does not depend on pnr, because pnr stops make whenever a clock misses
# its target, and the crossing figures are needed then as well.
.PHONY: crossings
crossings:
	@test "$$(cat $(BUILD)/pnr/seed$(DESIGN_SEED)/exit_status 2>/dev/null)" = 0 || \
	  { echo "crossings: seed$(DESIGN_SEED) was not routed"; exit 1; }
	@mkdir -p $(BUILD)/crossings
	$(PYTHON) tools/check_crossings.py list $(BUILD)/synth/pipers_vio.json --out $(BUILD)/crossings/crossings.txt
	$(PYTHON) tools/check_crossings.py check --list $(BUILD)/crossings/crossings.txt \
	  --routed $(BUILD)/pnr/seed$(DESIGN_SEED)/routed.json --report $(BUILD)/pnr/seed$(DESIGN_SEED)/report.json

# ----------------------------------------------------------------------------
# Full-size sign-off runs (outside CI)
# ----------------------------------------------------------------------------

full: model pnr bitstream
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model all
	$(PYTHON) tools/run_tests.py tests/full.txt --jobs $(JOBS) --logs $(BUILD)/logs_full

clean-build:
	rm -rf $(BUILD)/synth $(BUILD)/pack $(BUILD)/pnr

# ----------------------------------------------------------------------------
# Release checks of the testbench (outside CI)
# ----------------------------------------------------------------------------

# Line coverage of the RTL over the listed top-level scenarios, at least 90%.
# The netlist smoke test runs gate_smoke on the synthesized image with the
# Yosys ECP5 cell models; four_state runs the RTL in Icarus and fails on an
# unknown control output after reset.
COVERAGE_SCENARIOS ?= ci_short reset_each
VERIF_BUILD         = $(BUILD)/verif

.PHONY: coverage gate gate-netlist gate-smoke four-state

coverage:
	BUILD=$(VERIF_BUILD)/coverage JOBS=$(JOBS) tb/top/coverage.sh $(COVERAGE_SCENARIOS)

gate: gate-smoke four-state

gate-netlist: synth
	tb/top/gate_netlist.sh $(BUILD)/synth/pipers_vio.json $(VERIF_BUILD)/netlist.v

gate-smoke: gate-netlist
	DUT=gate NETLIST=$(VERIF_BUILD)/netlist.v VERILATOR_JOBS=2 BUILD=$(VERIF_BUILD)/gate tb/top/run.sh gate_smoke

four-state:
	SIM=icarus BUILD=$(VERIF_BUILD)/four_state tb/top/run.sh four_state
