# ============================================================================
# Makefile : intake unit testbench, lint, mutants and timing
# ============================================================================
ROOT    := $(abspath ../../..)
RTL     := $(ROOT)/rtl
BUILD   := $(ROOT)/build/intake
SOURCES := $(RTL)/fmi_intake.v $(RTL)/fmi_intake_bases.v
SEED    ?= 1
FREQ    ?= 89

export TMPDIR := /tmp

.PHONY: all cases lint sim verilator mutants timing

all: lint sim verilator

# golden build in cases, reseeding build in cases_reseed
cases:
	mkdir -p $(BUILD)
	python3 intake_cases.py $(BUILD)/cases --seed $(SEED) --reseed 0
	python3 intake_cases.py $(BUILD)/cases_reseed --seed $(SEED) --reseed 1

lint:
	verilator --lint-only -Wall -I$(RTL) --top-module fmi_intake $(SOURCES)
	verilator --lint-only -Wall -I$(RTL) --top-module fmi_intake -GRESEED=1 $(SOURCES)

sim: cases
	iverilog -g2012 -I$(RTL) -o $(BUILD)/tb_intake.vvp tb_intake.v $(SOURCES)
	vvp -n $(BUILD)/tb_intake.vvp +cases=$(BUILD)/cases | tee $(BUILD)/sim.log
	iverilog -g2012 -P tb_intake.RESEED=1 -I$(RTL) -o $(BUILD)/tb_intake_reseed.vvp tb_intake.v $(SOURCES)
	vvp -n $(BUILD)/tb_intake_reseed.vvp +cases=$(BUILD)/cases_reseed | tee $(BUILD)/sim_reseed.log
	grep -q "^TB_INTAKE PASS" $(BUILD)/sim.log
	grep -q "^TB_INTAKE PASS" $(BUILD)/sim_reseed.log

verilator: cases
	verilator --binary --timing -j 2 -I$(RTL) --top-module tb_intake \
	    --Mdir $(BUILD)/obj_dir -o tb_intake tb_intake.v $(SOURCES)
	$(BUILD)/obj_dir/tb_intake +cases=$(BUILD)/cases | tee $(BUILD)/verilator.log
	verilator --binary --timing -j 2 -GRESEED=1 -I$(RTL) --top-module tb_intake \
	    --Mdir $(BUILD)/obj_dir_reseed -o tb_intake tb_intake.v $(SOURCES)
	$(BUILD)/obj_dir_reseed/tb_intake +cases=$(BUILD)/cases_reseed | tee $(BUILD)/verilator_reseed.log
	grep -q "^TB_INTAKE PASS" $(BUILD)/verilator.log
	grep -q "^TB_INTAKE PASS" $(BUILD)/verilator_reseed.log

mutants: cases
	./mutants.sh $(BUILD)

timing:
	mkdir -p $(BUILD)/timing
	yosys -q -l $(BUILD)/timing/yosys.log -p "read_verilog -I$(RTL) $(SOURCES); \
	    synth_ecp5 -nowidelut -top fmi_intake -json $(BUILD)/timing/fmi_intake.json; \
	    tee -o $(BUILD)/timing/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(BUILD)/timing/fmi_intake.json \
	    --out-of-context --freq $(FREQ) --placer static --threads 1 \
	    --log $(BUILD)/timing/nextpnr.log
	grep "Max frequency" $(BUILD)/timing/nextpnr.log | tail -1
