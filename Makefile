# ============================================================================
# Makefile : lint, tests, synthesis and implementation
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
export TMPDIR := /tmp

BUILD        ?= build
PYTHON       ?= python3
TOP          := fmi_top
LPF          := constraints/fmi_pins.lpf
DEVICE       := --85k --package CABGA554 --speed 7
SEED         ?= 1
PRIMS        := tb/prims/ecp5_sim.v tb/prims/ecp5_dp16kd_sim.v
RTL          := $(sort $(wildcard rtl/*.v))

export PYTHONPATH := $(CURDIR)/model:$(PYTHONPATH)

.PHONY: test lint model-test unit synth pins pack mutation model full pnr ooc rate release-checks clean

# ------------------------------------------------------------------ CI ----
test: lint model-test unit sim-core sim-top synth pins pack mutation
	@echo "make test: all stages passed"

# ---------------------------------------------------------------- lint ----
lint:
	@mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --timing \
	    -Irtl --top-module $(TOP) tb/lint.vlt $(PRIMS) $(RTL) 2>&1 | tee $(BUILD)/lint/verilator.log

# ---------------------------------------------------------- model tests ----
model-test:
	$(PYTHON) -m pytest -q tests/model

# ---------------------------------------------------------- unit tests ----
UNITS := unit-bank unit-intake unit-lane unit-loader unit-eth unit-ctrl unit-result
.PHONY: $(UNITS) unit-mutants

unit: $(UNITS)

unit-bank:
	BUILD=$(abspath $(BUILD))/unit/bank tb/unit/bank/run.sh

unit-intake:
	$(MAKE) -C tb/unit/intake lint sim verilator BUILD=$(abspath $(BUILD))/unit/intake

unit-lane:
	$(MAKE) -C tb/unit/lane lint test BUILD=$(abspath $(BUILD))/unit/lane

unit-loader:
	OUT=$(abspath $(BUILD))/unit/loader tb/unit/loader/run.sh verilator

unit-eth:
	$(MAKE) -C tb/unit/eth lint sim cdc BUILD=$(abspath $(BUILD))/unit/eth

unit-ctrl:
	BUILD=$(abspath $(BUILD))/unit/ctrl tb/unit/ctrl/run.sh

unit-result:
	BUILD=$(abspath $(BUILD))/unit/result tb/unit/result/run.sh

# each unit testbench against its own planted faults
unit-mutants:
	BUILD=$(abspath $(BUILD))/unit/bank tb/unit/bank/mutate.sh
	$(MAKE) -C tb/unit/intake mutants BUILD=$(abspath $(BUILD))/unit/intake
	$(MAKE) -C tb/unit/lane mutants BUILD=$(abspath $(BUILD))/unit/lane
	OUT=$(abspath $(BUILD))/unit/loader tb/unit/loader/mutants.sh
	$(MAKE) -C tb/unit/eth mutants BUILD=$(abspath $(BUILD))/unit/eth
	$(PYTHON) tb/unit/ctrl/mutants.py

# ------------------------------------------------------------ top sims ----
-include tb/top/Makefile.inc

# ------------------------------------------------------------ synthesis ----
$(BUILD)/synth/$(TOP).json: $(RTL) rtl/fmi_defs.vh
	@mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/yosys.log -p "read_verilog -Irtl $(RTL); \
	    synth_ecp5 -nowidelut -top $(TOP) -json $@; tee -o $(BUILD)/synth/stat.txt stat"

synth: $(BUILD)/synth/$(TOP).json
	$(PYTHON) scripts/report_util.py --yosys-stat $(BUILD)/synth/stat.txt

pins: $(BUILD)/synth/$(TOP).json
	$(PYTHON) scripts/check_pins.py $(LPF) --ports $(BUILD)/synth/$(TOP).json
	$(PYTHON) scripts/check_pins_cases.py --ports $(BUILD)/synth/$(TOP).json

pack: $(BUILD)/synth/$(TOP).json
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only \
	    --log $(BUILD)/synth/pack.log
	$(PYTHON) scripts/report_util.py --nextpnr $(BUILD)/synth/pack.log

# ------------------------------------------------------ planted faults ----
mutation:
	$(PYTHON) scripts/mutate.py run --jobs 3

# ------------------------------------------------------- Murphi models ----
model:
	BUILD_DIR=$(abspath $(BUILD))/murphi models/murphi/run.sh

# ------------------------------------------------ full-size, outside CI ----
# place and route on the committed seed (1) and three others, side by side
pnr: $(BUILD)/synth/$(TOP).json
	@mkdir -p $(BUILD)/pnr
	JSON=$(BUILD)/synth/$(TOP).json scripts/pnr_seeds.sh $(BUILD)/pnr

ooc:
	scripts/ooc.sh $(BUILD)/ooc

rate:
	$(MAKE) -C tb/rate all BUILD=$(abspath $(BUILD))/rate PYTHON=$(PYTHON)

# line coverage, gate-level smoke test and four-state run
release-checks:
	$(MAKE) -C tb/release all

full: model pnr rate release-checks

clean:
	rm -rf $(BUILD)/*
