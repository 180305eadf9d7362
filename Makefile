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
PRIMS        := tb/prims/ecp5_sim.v
RTL          := $(sort $(wildcard rtl/*.v))

export PYTHONPATH := $(CURDIR)/model:$(PYTHONPATH)

.PHONY: test lint model-test unit sim synth pins pack model full pnr ooc clean

# ------------------------------------------------------------------ CI ----
test: lint model-test unit sim synth pins pack
	@echo "make test: all stages passed"

# ---------------------------------------------------------------- lint ----
lint:
	@mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --timing \
	    -Irtl --top-module $(TOP) $(PRIMS) $(RTL) 2>&1 | tee $(BUILD)/lint/verilator.log

# ---------------------------------------------------------- model tests ----
model-test:
	$(PYTHON) -m pytest -q tests/model

# ---------------------------------------------------------- unit tests ----
UNIT_DIRS := $(sort $(dir $(wildcard tb/unit/*/Makefile)))
unit:
	@for dir in $(UNIT_DIRS); do \
	    echo "== unit $$dir"; \
	    $(MAKE) -C $$dir BUILD=$(abspath $(BUILD))/unit/$$(basename $$dir) || exit 1; \
	done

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

# ------------------------------------------------------- Murphi models ----
model:
	models/murphi/run.sh $(BUILD)/murphi

# ------------------------------------------------ full-size, outside CI ----
pnr: $(BUILD)/synth/$(TOP).json
	scripts/pnr.sh $(BUILD)/pnr $(SEED)

ooc:
	scripts/ooc.sh $(BUILD)/ooc

full: model pnr sim-rate

clean:
	rm -rf $(BUILD)/*
