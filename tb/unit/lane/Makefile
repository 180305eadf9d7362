# ============================================================================
# Makefile : lane testbench, planted faults and out-of-context timing
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/lane
CASES := $(BUILD)/cases
RTL   := $(addprefix $(ROOT)/rtl/,fmi_lane.v fmi_lane_rank.v fmi_lane_fifo.v fmi_lane_ram.v)
SIM   := $(BUILD)/vl/Vtb_lane
FREQ  ?= 89
export TMPDIR := /tmp

# A run passes only when its log ends in PASS
run = $(SIM) +case=$(CASES)/$(1) $(2) > $(BUILD)/$(3).log 2>&1; \
      grep -q '^PASS' $(BUILD)/$(3).log || { tail -20 $(BUILD)/$(3).log; exit 1; }; \
      grep -E '^(reads|requests|step loop|full)' $(BUILD)/$(3).log | sed 's/^/$(3): /'

.PHONY: all test cases sim icarus mutants lint ooc clean
.SECONDARY:

all: lint test mutants

# ---------------------------------------------------------------- vectors ----
cases: $(CASES)/mixed/expect.hex $(CASES)/plain/expect.hex $(CASES)/exact150/expect.hex

$(CASES)/mixed/expect.hex: lane_case.py
	python3 lane_case.py $(CASES)/mixed

$(CASES)/plain/expect.hex: lane_case.py
	python3 lane_case.py $(CASES)/plain --plain --genome-bases 3000 --count 400 --bad-lines 0

$(CASES)/exact150/expect.hex: lane_case.py
	python3 lane_case.py $(CASES)/exact150 --kind exact150 --count 300 --bad-lines 0

# ---------------------------------------------------------------- simulation ----
$(SIM): tb_lane.sv $(RTL) $(ROOT)/rtl/fmi_defs.vh
	@mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -I$(ROOT)/rtl \
	    --top-module tb_lane -Mdir $(BUILD)/vl tb_lane.sv $(RTL) > $(BUILD)/verilate.log 2>&1

sim: $(SIM)

test: cases $(SIM)
	@$(call run,mixed,,mixed)
	@$(call run,mixed,+grant=50 +handoff=30 +result=40 +seed=3,mixed_stall)
	@$(call run,mixed,+reset_at=20000 +grant=80 +seed=9,mixed_reset)
	@$(call run,mixed,+full +seed=4,mixed_full)
	@$(call run,plain,,plain)
	@$(call run,plain,+grant=60 +handoff=20 +result=30 +seed=5,plain_stall)
	@$(call run,plain,+serial,plain_serial)
	@$(call run,exact150,+rate=95,exact150_rate)

icarus: cases
	@mkdir -p $(BUILD)
	iverilog -g2012 -I$(ROOT)/rtl -o $(BUILD)/tb_lane.vvp tb_lane.sv $(RTL)
	vvp -n $(BUILD)/tb_lane.vvp +case=$(CASES)/plain +grant=60 +handoff=50 +result=50 \
	    > $(BUILD)/icarus.log 2>&1; \
	grep -q '^PASS' $(BUILD)/icarus.log || { tail -20 $(BUILD)/icarus.log; exit 1; }
	@grep -E '^(reads|requests)' $(BUILD)/icarus.log | sed 's/^/icarus: /'

mutants: cases
	python3 mutants.py $(BUILD)/mutants $(CASES)/mixed

lint:
	verilator --lint-only -Wall -I$(ROOT)/rtl -GSEED_LANE=0 --top-module fmi_lane $(RTL)
	verilator --lint-only -Wall -I$(ROOT)/rtl -GSEED_LANE=1 --top-module fmi_lane $(RTL)

# ---------------------------------------------------------------- timing ----
ooc: $(BUILD)/lane0.pnr.log $(BUILD)/lane1.pnr.log
	@for s in 0 1; do \
	    grep -q 'PASS at $(FREQ).00 MHz' $(BUILD)/lane$$s.pnr.log || { echo "lane$$s misses $(FREQ) MHz"; exit 1; }; \
	    echo "SEED_LANE=$$s: $$(grep 'Max frequency' $(BUILD)/lane$$s.pnr.log | tail -1 | sed 's/Info: //')"; \
	    grep -E 'TRELLIS_COMB:|DP16KD:|TRELLIS_FF:|TRELLIS_RAMW:|MULT18X18D:' $(BUILD)/lane$$s.pnr.log | sed 's/Info: *//'; \
	done

$(BUILD)/lane%.json: $(RTL) $(ROOT)/rtl/fmi_defs.vh
	@mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/lane$*.yosys.log -p "read_verilog -I$(ROOT)/rtl $(RTL); \
	    chparam -set SEED_LANE $* fmi_lane; synth_ecp5 -nowidelut -top fmi_lane -json $@"

$(BUILD)/lane%.pnr.log: $(BUILD)/lane%.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $< --out-of-context \
	    --freq $(FREQ) --placer static --log $@ > /dev/null 2>&1

clean:
	rm -rf $(BUILD)
