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

.PHONY: test build-check mutation-in-test lint model-test unit synth pins pack mutation model full pnr ooc images flow-checks rate release-checks clean

# ------------------------------------------------------------------ CI ----
# The CI stages run side by side, CI_JOBS at a time, the longest first, and
# each prints its wall and processor time. A unit's mutants reuse its
# testbench folder, so they start after its bench; synthesis, the pin check
# and the pack share one netlist, so they run in one stage. Within make test
# the planted-fault rows take the clean runs of their checks from the other
# stages (scripts/mutate.py --baseline-in-stages).
CI_STAGES := mutation-in-test sim-top mutants-lane mutants-loader sim-core sim-upgrade \
             unit-bank mutants-intake unit-ctrl sim-rx-window unit-result unit-lane \
             unit-loader unit-intake unit-eth mutants-eth build-check flow-checks \
             model-test lint
CI_JOBS   ?= 8

# Every stage runs even when one fails (-k), each stage's output is kept in
# $(BUILD)/ci, and the run ends with the failing stages named and the last
# lines of each, so that the end of the log tells what failed.
CI_LOGS := $(BUILD)/ci

test:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(CI_JOBS) -O $(addprefix ci-,$(CI_STAGES)) || status=1; \
	failed=""; \
	for stage in $(CI_STAGES); do \
	    [ -f $(CI_LOGS)/$$stage.passed ] || failed="$$failed $$stage"; \
	done; \
	if [ $$status -eq 0 ] && [ -z "$$failed" ]; then echo "make test: all stages passed"; exit 0; fi; \
	for stage in $$failed; do \
	    echo "==== stage $$stage did not pass; its last 25 lines:"; \
	    if [ -f $(CI_LOGS)/$$stage.log ]; then tail -n 25 $(CI_LOGS)/$$stage.log; \
	    else echo "(the stage did not start: a stage it waits for failed)"; fi; \
	done; \
	echo "make test: FAIL, stages not passed:$$failed"; \
	exit 1

ci-mutants-lane:   | ci-unit-lane
ci-mutants-loader: | ci-unit-loader
ci-mutants-intake: | ci-unit-intake
ci-mutants-eth:    | ci-unit-eth

ci-%:
	@TIMEFORMAT="stage $*: %R s wall, %U s user, %S s system"; \
	if { time $(MAKE) --no-print-directory $*; } > $(CI_LOGS)/$*.log 2>&1; then \
	    cat $(CI_LOGS)/$*.log; touch $(CI_LOGS)/$*.passed; \
	else \
	    cat $(CI_LOGS)/$*.log; echo "stage $*: FAIL"; exit 1; \
	fi

build-check:
	$(MAKE) --no-print-directory synth pins pack

mutation-in-test:
	$(PYTHON) scripts/mutate.py self-test
	$(PYTHON) scripts/mutate.py run --jobs $(MUTATION_JOBS) --baseline-in-stages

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
	$(MAKE) -C tb/unit/eth lint sim verilator cdc BUILD=$(abspath $(BUILD))/unit/eth

unit-ctrl:
	BUILD=$(abspath $(BUILD))/unit/ctrl tb/unit/ctrl/run.sh

unit-result:
	BUILD=$(abspath $(BUILD))/unit/result tb/unit/result/run.sh

# Each unit testbench against its own planted faults. The units run side
# by side, and each runs MUTANT_JOBS of its mutants at a time. CI runs the
# short sets, and make full the long ones as well.
UNIT_MUTANTS      := $(addprefix mutants-,loader eth lane intake)
UNIT_MUTANTS_FULL := $(addprefix mutants-,result bank ctrl)
MUTANT_UNITS ?= 4
MUTANT_JOBS  ?= 3
.PHONY: $(UNIT_MUTANTS) $(UNIT_MUTANTS_FULL) mutants-full

unit-mutants:
	$(MAKE) --no-print-directory -k -j $(MUTANT_UNITS) -O $(UNIT_MUTANTS)

mutants-full:
	$(MAKE) --no-print-directory -k -j $(MUTANT_UNITS) -O $(UNIT_MUTANTS) $(UNIT_MUTANTS_FULL)

mutants-bank:
	BUILD=$(abspath $(BUILD))/unit/bank MUTANT_JOBS=$(MUTANT_JOBS) tb/unit/bank/mutate.sh

mutants-intake:
	$(MAKE) -C tb/unit/intake mutants BUILD=$(abspath $(BUILD))/unit/intake

mutants-lane:
	MUTANT_JOBS=$(MUTANT_JOBS) $(MAKE) -C tb/unit/lane mutants BUILD=$(abspath $(BUILD))/unit/lane

mutants-loader:
	OUT=$(abspath $(BUILD))/unit/loader MUTANT_JOBS=$(MUTANT_JOBS) tb/unit/loader/mutants.sh

mutants-eth:
	$(MAKE) -C tb/unit/eth mutants BUILD=$(abspath $(BUILD))/unit/eth

mutants-ctrl:
	MUTANT_JOBS=$(MUTANT_JOBS) $(PYTHON) tb/unit/ctrl/mutants.py $(abspath $(BUILD))/unit/ctrl/mutants

mutants-result:
	BUILD=$(abspath $(BUILD))/unit/result MUTANT_JOBS=$(MUTANT_JOBS) tb/unit/result/mutate.sh

# ------------------------------------------------------------ top sims ----
-include tb/top/Makefile.inc
-include tb/top/rx_window.mk

# ------------------------------------------------------------ synthesis ----
# The &mfs step of the default abc9 script aborts on some netlists of this
# design (an Abc_LitIsCompl assertion in yosys 0.69), and yosys goes on after
# a warning. The device build therefore maps with that script less &mfs, and
# any ABC failure in the log stops the build.
ABC9_SCRIPT := scratchpad -set abc9.script +&scorr;&sweep;&dc2;&dch,-f,-r;&ps;&if,{W},{D},{R},-v
ABC_FAILED  := ABC: execution of command

$(BUILD)/synth/$(TOP).json: $(RTL) rtl/fmi_defs.vh
	@mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/yosys.log -p "read_verilog -Irtl $(RTL); $(ABC9_SCRIPT); \
	    synth_ecp5 -nowidelut -top $(TOP) -json $@; tee -o $(BUILD)/synth/stat.txt stat"
	@if grep -q "$(ABC_FAILED)" $(BUILD)/synth/yosys.log; then \
	    echo "synth: ABC failed, see $(BUILD)/synth/yosys.log"; rm -f $@; exit 1; fi

synth: $(BUILD)/synth/$(TOP).json
	$(PYTHON) scripts/report_util.py --yosys-stat $(BUILD)/synth/stat.txt

# The update image (IMAGE = 1) with reseeding, from the same tree
IMAGES := $(BUILD)/images
UPDATE_JSON := $(IMAGES)/update/synth/$(TOP).json

$(UPDATE_JSON): $(RTL) rtl/fmi_defs.vh
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_verilog -Irtl $(RTL); chparam -set IMAGE 1 $(TOP); \
	    $(ABC9_SCRIPT); synth_ecp5 -nowidelut -top $(TOP) -json $@; tee -o $(@D)/stat.txt stat"
	@if grep -q "$(ABC_FAILED)" $(@D)/yosys.log; then \
	    echo "synth: ABC failed, see $(@D)/yosys.log"; rm -f $@; exit 1; fi

pins: $(BUILD)/synth/$(TOP).json
	$(PYTHON) scripts/check_pins.py $(LPF) --ports $(BUILD)/synth/$(TOP).json
	$(PYTHON) scripts/check_pins_cases.py --ports $(BUILD)/synth/$(TOP).json

pack: $(BUILD)/synth/$(TOP).json
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only \
	    --log $(BUILD)/synth/pack.log
	$(PYTHON) scripts/report_util.py --nextpnr $(BUILD)/synth/pack.log

# logic and block RAM per unit of both images' netlists, beside the
# estimates, and the update image against the field upgrade's budget
.PHONY: unit-table
unit-table: $(BUILD)/synth/$(TOP).json $(UPDATE_JSON)
	$(PYTHON) scripts/unit_table.py --self-test
	$(PYTHON) scripts/unit_table.py $< | tee $(BUILD)/synth/unit_table.txt
	$(PYTHON) scripts/unit_table.py $(UPDATE_JSON) | tee $(IMAGES)/update/synth/unit_table.txt
	$(PYTHON) scripts/unit_table.py --compare $< $(UPDATE_JSON) | tee $(IMAGES)/unit_compare.txt

# ------------------------------------------------------ planted faults ----
# Every live row of the table must be caught by its check, and the
# checker of the top-level testbenches by its own planted fault. Each job
# takes about two cores.
MUTATION_JOBS ?= 8

mutation:
	$(PYTHON) scripts/mutate.py self-test
	$(PYTHON) scripts/mutate.py run --jobs $(MUTATION_JOBS)

# ------------------------------------------------------- Murphi models ----
model:
	BUILD_DIR=$(abspath $(BUILD))/murphi models/murphi/run.sh

# ---------------------------------------------------- route-flow checks ----
# every route-flow check against its good and planted bad inputs
FLOW_CHECKS := crossings clocks io_timing rx_timing sram_timing image same_pins

flow-checks:
	@status=0; \
	for check in $(FLOW_CHECKS); do \
	    if [ ! -f scripts/check_$$check.py ]; then \
	        echo "flow-checks: scripts/check_$$check.py missing FAIL"; status=1; continue; \
	    fi; \
	    IMAGE_SELFTEST_DIR=$(abspath $(BUILD))/flow-checks/image \
	        $(PYTHON) scripts/check_$$check.py --self-test || status=1; \
	done; \
	$(PYTHON) scripts/pnr_summary.py --self-test || status=1; \
	scripts/ooc.sh --self-test || status=1; \
	exit $$status

# ------------------------------------------------ full-size, outside CI ----
# place and route on the committed seed (1) and three others, side by side
SEEDS := 1 2 3 4

pnr: $(BUILD)/synth/$(TOP).json
	@mkdir -p $(BUILD)/pnr
	JSON=$< SEEDS="$(SEEDS)" scripts/pnr_seeds.sh $(BUILD)/pnr

ooc:
	JOBS=4 scripts/ooc.sh $(BUILD)/ooc

# Golden and update image from one tree. The update image (IMAGE = 1) is
# routed on the same seeds as the golden one, the eight routes side by
# side, and both are packed from the
# committed seed, with the boot address and identity that check_image.py
# holds. Every seed is routed and reported before the status is given.
images: $(BUILD)/synth/$(TOP).json $(UPDATE_JSON)
	@mkdir -p $(BUILD)/pnr $(IMAGES)/update
	status=0; \
	JSON=$(BUILD)/synth/$(TOP).json SEEDS="$(SEEDS)" scripts/pnr_seeds.sh $(BUILD)/pnr \
	    > $(BUILD)/pnr/seeds.log 2>&1 & golden=$$!; \
	JSON=$(IMAGES)/update/synth/$(TOP).json SEEDS="$(SEEDS)" scripts/pnr_seeds.sh $(IMAGES)/update \
	    > $(IMAGES)/update/seeds.log 2>&1 & update=$$!; \
	wait $$golden || status=1; \
	wait $$update || status=1; \
	cat $(BUILD)/pnr/seeds.log $(IMAGES)/update/seeds.log; \
	for seed in $(SEEDS); do \
	    echo "seed $$seed, update image against the golden image:"; \
	    $(PYTHON) scripts/check_same_pins.py $(BUILD)/pnr/seed$$seed \
	        $(IMAGES)/update/seed$$seed || status=1; \
	done; \
	golden_seed=$$(scripts/passing_seed.sh $(BUILD)/pnr $(SEEDS)) || status=1; \
	update_seed=$$(scripts/passing_seed.sh $(IMAGES)/update $(SEEDS)) || status=1; \
	echo "packed from golden seed $$golden_seed and update seed $$update_seed"; \
	ecppack --compress $$($(PYTHON) scripts/check_image.py --pack-options golden) \
	    $(BUILD)/pnr/seed$$golden_seed/$(TOP).config $(IMAGES)/golden.bit; \
	ecppack --compress $$($(PYTHON) scripts/check_image.py --pack-options update) \
	    $(IMAGES)/update/seed$$update_seed/$(TOP).config $(IMAGES)/update.bit; \
	$(PYTHON) scripts/check_image.py --write-header $(IMAGES)/update.bit $(IMAGES)/update.header; \
	$(PYTHON) scripts/check_image.py --write-flash $(IMAGES)/flash.bin \
	    $(IMAGES)/golden.bit $(IMAGES)/update.bit $(IMAGES)/update.header; \
	$(PYTHON) scripts/check_image.py --golden $(IMAGES)/golden.bit --update $(IMAGES)/update.bit \
	    --header $(IMAGES)/update.header --flash $(IMAGES)/flash.bin || status=1; \
	exit $$status

rate:
	$(MAKE) -C tb/rate all BUILD=$(abspath $(BUILD))/rate PYTHON=$(PYTHON)

# line coverage, gate-level smoke test and four-state run
release-checks:
	$(MAKE) -C tb/release all

# Every full-size run, side by side under make -j. The Murphi models run
# first and alone, because their five-minute limit is wall time, and under
# eight routes the pipeline model ran past it.
FULL_PARALLEL := images ooc unit-table rate release-checks mutants-full sims-full

full:
	@status=0; \
	$(MAKE) --no-print-directory model || status=1; \
	$(MAKE) --no-print-directory $(FULL_PARALLEL) || status=1; \
	if [ $$status -eq 0 ]; then echo "make full: every stage passed"; \
	else echo "make full: a stage failed"; fi; \
	exit $$status

# Every field update case. Every present case on the update image (its
# update-all set) runs in the coverage run of release-checks, which fails on
# any failing case, so it is not run twice.
.PHONY: sims-full
sims-full:
	$(MAKE) --no-print-directory sim-upgrade-full VERIF_BUILD=$(abspath $(BUILD))/verif-update

clean:
	rm -rf $(BUILD)/*
