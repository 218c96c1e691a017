# ============================================================================
# Makefile
# Build, test and implementation targets of pipers-vio
# ============================================================================

BUILD      ?= build
JOBS       ?= 4
SEEDS      ?= 1 2 3 4
DESIGN_SEED = 4
PYTHON     ?= python3

.PHONY: ci test lint model synth pack pnr-runs pnr pnr-census hold-check bitstream full clean-build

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
	$(PYTHON) tools/stage.py synth --in-list flow/rtl.f --in flow/synth.sh tools/synth_summary.py tools/localize_constants.py tools/netlist_hash.py \
	  --out $(BUILD)/synth/pipers_vio.json -- flow/synth.sh $(BUILD)/synth

pack: synth
	flow/pack.sh $(BUILD)/synth/pipers_vio.json $(BUILD)/pack

# Whole image with each lk_engine kept as its own module, for the engine's
# share of the image
.PHONY: unit-synth
unit-synth:
	flow/unit_synth.sh $(BUILD)/unit_synth

# Release place and route. nextpnr's exit status decides, and the report
# needs the hold check of the same nextpnr. A failed hold check is not fatal
# here, so every seed is still run and reported, but the verdict stays open.
PNR_JSON      ?= $(BUILD)/synth/pipers_vio.json
PNR_LPF       ?= constraints/pipers_vio.lpf
PNR_FLOORPLAN ?= flow/floorplan.py
pnr_run = $(PYTHON) tools/stage.py $(1) --in $(PNR_JSON) $(PNR_LPF) flow/pnr.sh flow/dump_placement.py tools/route_constraints.py tools/netlist_hash.py $(PNR_FLOORPLAN) \
	  --out $(foreach s,$(SEEDS),$(BUILD)/$(1)/seed$(s)/exit_status) -- \
	  env PNR_MODE=$(2) PNR_LPF=$(PNR_LPF) PNR_FLOORPLAN=$(PNR_FLOORPLAN) \
	  bash -c 'for s in $(SEEDS); do flow/pnr.sh $$s $(PNR_JSON) $(BUILD)/$(1) & done; wait'

pnr-runs: synth
	-sh tests/test_hold_check.sh --result $(BUILD)/hold_check/result
	$(call pnr_run,pnr,release)

pnr: pnr-runs
	$(PYTHON) tools/pnr_report.py --mode release --design-seed $(DESIGN_SEED) --hold-evidence $(BUILD)/hold_check/result \
	  --out $(BUILD)/pnr/summary.txt $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s))

# Diagnostic census with --timing-allow-fail, kept apart from release results
pnr-census: synth
	$(call pnr_run,pnr_census,census)
	$(PYTHON) tools/pnr_report.py --mode census --design-seed $(DESIGN_SEED) \
	  --out $(BUILD)/pnr_census/summary.txt $(foreach s,$(SEEDS),$(BUILD)/pnr_census/seed$(s))

hold-check:
	sh tests/test_hold_check.sh --result $(BUILD)/hold_check/result

# Every late register input of one routed seed, from an SDF of its netlist
CENSUS_RUN  ?= pnr_census
CENSUS_SEED ?= $(DESIGN_SEED)
census_dir   = $(BUILD)/$(CENSUS_RUN)/seed$(CENSUS_SEED)
.PHONY: census
census:
	@test -s $(census_dir)/routed.json || { echo "census: $(census_dir) holds no routed netlist"; exit 1; }
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(census_dir)/routed.json --lpf $(PNR_LPF) \
	  --no-pack --no-place --no-route --timing-allow-fail --sdf $(census_dir)/routed.sdf --log $(census_dir)/sdf.log
	$(PYTHON) tools/timing_census.py --sdf $(census_dir)/routed.sdf --routed $(census_dir)/routed.json \
	  --report $(census_dir)/report.json --lpf $(PNR_LPF) --out $(census_dir)/census.txt --json $(census_dir)/census.json

# The bitstream of the design seed, packed whether or not its timing closed;
# make pnr gives the verdict.
bitstream:
	@test -s $(BUILD)/pnr/seed$(DESIGN_SEED)/pipers_vio.config || \
	  { echo "bitstream: seed$(DESIGN_SEED) was not routed"; exit 1; }
	ecppack --compress $(BUILD)/pnr/seed$(DESIGN_SEED)/pipers_vio.config $(BUILD)/pipers_vio.bit
	@ls -l $(BUILD)/pipers_vio.bit

# Crossing bounds of the design seed. It reads the seed as make pnr left it
# and does not depend on pnr, because pnr stops make whenever a clock misses
# its target, and the crossing figures are needed then as well. nextpnr
# writes the routed netlist on a timing failure too.
.PHONY: crossings
crossings:
	@test -s $(BUILD)/pnr/seed$(DESIGN_SEED)/routed.json || \
	  { echo "crossings: seed$(DESIGN_SEED) was not routed"; exit 1; }
	@mkdir -p $(BUILD)/crossings
	$(PYTHON) tools/check_crossings.py list $(BUILD)/synth/pipers_vio.json --out $(BUILD)/crossings/crossings.txt
	$(PYTHON) tools/check_crossings.py check --list $(BUILD)/crossings/crossings.txt \
	  --routed $(BUILD)/pnr/seed$(DESIGN_SEED)/routed.json --report $(BUILD)/pnr/seed$(DESIGN_SEED)/report.json

# SDRAM and FT601 pins registered in their I/O cells on the design seed
.PHONY: io-registers
io-registers:
	$(PYTHON) tools/check_io_registers.py $(BUILD)/pnr/seed$(DESIGN_SEED)/routed.json

# ----------------------------------------------------------------------------
# Full-size sign-off runs (outside CI)
# ----------------------------------------------------------------------------

# The release set of tests/full.txt: place and route on every seed with its
# verdict, crossings, I/O registers, bitstream, protocol models, accuracy,
# the top-level scenarios, the full-rate run, coverage, the netlist smoke
# test and the four-state run. Each line passes or fails on its own, and the
# tally decides.
RELEASE_JOBS ?= 11

.PHONY: release
release full:
	tools/need_tools.sh release
	@mkdir -p $(BUILD)
	$(PYTHON) tools/run_tests.py tests/full.txt --jobs $(RELEASE_JOBS) --logs $(BUILD)/logs_full

clean-build:
	rm -rf $(BUILD)/synth $(BUILD)/pack $(BUILD)/pnr $(BUILD)/pnr_census $(BUILD)/hold_check

# ----------------------------------------------------------------------------
# Release checks of the testbench (outside CI)
# ----------------------------------------------------------------------------

# Line coverage of the RTL over the listed top-level scenarios, at least 90%.
# The netlist smoke test runs gate_smoke on the synthesized image with the
# Yosys ECP5 cell models; four_state runs the RTL in Icarus and fails on an
# unknown control output after reset.
COVERAGE_SCENARIOS ?= ci_short reset_each
VERIF_BUILD         = $(BUILD)/verif
GATE_JOBS          ?= 6

.PHONY: coverage gate gate-netlist gate-smoke four-state

coverage:
	BUILD=$(VERIF_BUILD)/coverage JOBS=$(JOBS) tb/top/coverage.sh $(COVERAGE_SCENARIOS)

gate: gate-smoke four-state

gate-netlist: synth
	tb/top/gate_netlist.sh $(BUILD)/synth/pipers_vio.json $(VERIF_BUILD)/netlist.v

gate-smoke: gate-netlist
	DUT=gate NETLIST=$(VERIF_BUILD)/netlist.v VERILATOR_JOBS=$(GATE_JOBS) BUILD=$(VERIF_BUILD)/gate tb/top/run.sh gate_smoke

four-state:
	SIM=icarus BUILD=$(VERIF_BUILD)/four_state tb/top/run.sh four_state
