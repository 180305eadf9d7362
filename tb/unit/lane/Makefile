# ============================================================================
# Makefile : lane testbench, planted faults and out-of-context timing
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/lane
RTL_DIR := $(ROOT)/rtl
CASES   := $(BUILD)/cases
RTL     := $(addprefix $(RTL_DIR)/,fmi_lane.v fmi_lane_rank.v fmi_lane_fifo.v fmi_lane_ram.v)
SIM     := $(BUILD)/vl/Vtb_lane
SIM_R   := $(BUILD)/vl_reseed/Vtb_lane
FREQ    ?= 89
export TMPDIR := /tmp

# A run passes only when its log ends in PASS. A failed run is listed and
# the rest still run, so that one miss does not hide the others.
run = $(1) +case=$(CASES)/$(2) $(3) > $(BUILD)/$(4).log 2>&1; \
      grep -E '^(reads|requests|step loop|full|retries|sweep)' $(BUILD)/$(4).log | sed 's/^/$(4): /'; \
      grep -q '^PASS' $(BUILD)/$(4).log || { tail -20 $(BUILD)/$(4).log | sed 's/^/$(4): /'; \
                                              echo $(4) >> $(BUILD)/failed_runs; }

start_runs  = mkdir -p $(BUILD); rm -f $(BUILD)/failed_runs
finish_runs = test ! -e $(BUILD)/failed_runs || { echo "failed runs: $$(cat $(BUILD)/failed_runs)"; exit 1; }

.PHONY: all test full cases cases-full sim icarus mutants lint ooc clean
.SECONDARY:

all: lint test mutants

# ---------------------------------------------------------------- vectors ----
REPEATS := --kind repeats --limits 0,2,64 --retries 0,1,4

cases: $(addsuffix /expect.hex,$(addprefix $(CASES)/,mixed plain exact150 \
           reseed_mixed reseed_repeats reseed_rate reseed_exact150 reseed_sweep))

cases-full: cases $(CASES)/reseed_repeats_full/expect.hex $(CASES)/reseed_sweep_full/expect.hex

$(CASES)/mixed/expect.hex: lane_case.py
	python3 lane_case.py $(CASES)/mixed

$(CASES)/plain/expect.hex: lane_case.py
	python3 lane_case.py $(CASES)/plain --plain --genome-bases 3000 --count 400 --bad-lines 0

$(CASES)/exact150/expect.hex: lane_case.py
	python3 lane_case.py $(CASES)/exact150 --kind exact150 --count 300 --bad-lines 0

$(CASES)/reseed_mixed/expect.hex: lane_case.py
	python3 lane_case.py $(CASES)/reseed_mixed --limits 0,2,64 --retries 0,1,4 --seed 17

$(CASES)/reseed_repeats/expect.hex: lane_case.py
	python3 lane_case.py $(CASES)/reseed_repeats $(REPEATS) --count 600 --directed 6 --bad-lines 0

$(CASES)/reseed_repeats_full/expect.hex: lane_case.py
	python3 lane_case.py $(CASES)/reseed_repeats_full $(REPEATS) --count 2400 --directed 12 \
	    --bad-lines 2 --seed 23

$(CASES)/reseed_rate/expect.hex: lane_case.py
	python3 lane_case.py $(CASES)/reseed_rate --kind repeats --limits 0 --retries 4 --count 400 \
	    --bad-lines 0 --seed 29

$(CASES)/reseed_exact150/expect.hex: lane_case.py
	python3 lane_case.py $(CASES)/reseed_exact150 --kind exact150 --retries 4 --count 300 \
	    --bad-lines 0

$(CASES)/reseed_sweep/expect.hex: lane_case.py
	python3 lane_case.py $(CASES)/reseed_sweep --kind sweep --count 200 --copies 1200 \
	    --bad-lines 0 --seed 31

$(CASES)/reseed_sweep_full/expect.hex: lane_case.py
	python3 lane_case.py $(CASES)/reseed_sweep_full --kind sweep --count 200 --copies 5000 \
	    --bad-lines 0 --seed 31

# ---------------------------------------------------------------- simulation ----
VERILATE = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -I$(RTL_DIR) \
	   --top-module tb_lane tb_lane.sv $(RTL)

$(SIM): tb_lane.sv $(RTL) $(RTL_DIR)/fmi_defs.vh
	@mkdir -p $(BUILD)
	$(VERILATE) -GRESEED=0 -Mdir $(BUILD)/vl > $(BUILD)/verilate.log 2>&1

$(SIM_R): tb_lane.sv $(RTL) $(RTL_DIR)/fmi_defs.vh
	@mkdir -p $(BUILD)
	$(VERILATE) -GRESEED=1 -Mdir $(BUILD)/vl_reseed \
	    > $(BUILD)/verilate_reseed.log 2>&1

sim: $(SIM) $(SIM_R)

test: cases $(SIM) $(SIM_R)
	@$(start_runs)
	@$(call run,$(SIM),mixed,,mixed)
	@$(call run,$(SIM),mixed,+grant=50 +handoff=30 +result=40 +seed=3,mixed_stall)
	@$(call run,$(SIM),mixed,+reset_at=20000 +grant=80 +seed=9,mixed_reset)
	@$(call run,$(SIM),mixed,+full +seed=4,mixed_full)
	@$(call run,$(SIM),plain,,plain)
	@$(call run,$(SIM),plain,+grant=60 +handoff=20 +result=30 +seed=5,plain_stall)
	@$(call run,$(SIM),plain,+serial,plain_serial)
	@$(call run,$(SIM),exact150,+rate=95,exact150_rate)
	@$(call run,$(SIM_R),mixed,+grant=70 +seed=6,reseed_r0)
	@$(call run,$(SIM_R),reseed_mixed,,reseed_mixed)
	@$(call run,$(SIM_R),reseed_mixed,+grant=50 +handoff=30 +result=40 +seed=3,reseed_mixed_stall)
	@$(call run,$(SIM_R),reseed_mixed,+full +seed=4,reseed_mixed_full)
	@$(call run,$(SIM_R),reseed_repeats,,reseed_repeats)
	@$(call run,$(SIM_R),reseed_repeats,+grant=60 +handoff=20 +result=30 +seed=5,reseed_repeats_stall)
	@$(call run,$(SIM_R),reseed_repeats,+full +seed=8,reseed_repeats_full)
	@$(call run,$(SIM_R),reseed_repeats,+serial,reseed_repeats_serial)
	@$(call run,$(SIM_R),reseed_repeats,+reset_at=15000 +grant=80 +seed=9,reseed_repeats_reset)
	@$(call run,$(SIM_R),reseed_rate,+rate=70,reseed_rate)
	@$(call run,$(SIM_R),reseed_exact150,+rate=95,reseed_exact150_rate)
	@$(call run,$(SIM_R),reseed_sweep,+serial +sweep=23,reseed_sweep_serial)
	@$(call run,$(SIM_R),reseed_sweep,+sweep=61 +grant=90 +seed=12,reseed_sweep_traffic)
	@$(finish_runs)

# Full-size run, outside CI: a reset at every cycle of the target's life
full: cases-full $(SIM) $(SIM_R)
	@$(start_runs)
	@$(call run,$(SIM_R),reseed_repeats_full,,reseed_repeats_big)
	@$(call run,$(SIM_R),reseed_repeats_full,+grant=55 +handoff=25 +result=35 +seed=21,reseed_repeats_big_stall)
	@$(call run,$(SIM_R),reseed_repeats_full,+full +seed=22,reseed_repeats_big_full)
	@$(call run,$(SIM_R),reseed_sweep_full,+serial +sweep=1 +cycles=100000000,reseed_sweep_every)
	@$(call run,$(SIM_R),reseed_sweep,+sweep=7 +grant=90 +seed=13 +cycles=100000000,reseed_sweep_traffic_fine)
	@$(finish_runs)

icarus: cases
	@mkdir -p $(BUILD)
	iverilog -g2012 -I$(RTL_DIR) -o $(BUILD)/tb_lane.vvp tb_lane.sv $(RTL)
	vvp -n $(BUILD)/tb_lane.vvp +case=$(CASES)/plain +grant=60 +handoff=50 +result=50 \
	    > $(BUILD)/icarus.log 2>&1; \
	grep -q '^PASS' $(BUILD)/icarus.log || { tail -20 $(BUILD)/icarus.log; exit 1; }
	@grep -E '^(reads|requests)' $(BUILD)/icarus.log | sed 's/^/icarus: /'

mutants: cases
	python3 mutants.py $(BUILD)/mutants $(CASES) $(RTL_DIR)

lint:
	verilator --lint-only -Wall -I$(RTL_DIR) -GSEED_LANE=0 --top-module fmi_lane $(RTL)
	verilator --lint-only -Wall -I$(RTL_DIR) -GSEED_LANE=1 --top-module fmi_lane $(RTL)
	verilator --lint-only -Wall -I$(RTL_DIR) -GSEED_LANE=0 -GRESEED=1 --top-module fmi_lane $(RTL)
	verilator --lint-only -Wall -I$(RTL_DIR) -GSEED_LANE=1 -GRESEED=1 --top-module fmi_lane $(RTL)

# ---------------------------------------------------------------- timing ----
ooc: $(BUILD)/lane0.pnr.log $(BUILD)/lane1.pnr.log $(BUILD)/lane1r.pnr.log
	@for s in 0 1 1r; do \
	    grep -q 'PASS at $(FREQ).00 MHz' $(BUILD)/lane$$s.pnr.log || { echo "lane$$s misses $(FREQ) MHz"; exit 1; }; \
	    echo "SEED_LANE=$$s: $$(grep 'Max frequency' $(BUILD)/lane$$s.pnr.log | tail -1 | sed 's/Info: //')"; \
	    grep -E 'TRELLIS_COMB:|DP16KD:|TRELLIS_FF:|TRELLIS_RAMW:|MULT18X18D:' $(BUILD)/lane$$s.pnr.log | sed 's/Info: *//'; \
	done

$(BUILD)/lane%.json: $(RTL) $(RTL_DIR)/fmi_defs.vh
	@mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/lane$*.yosys.log -p "read_verilog -I$(RTL_DIR) $(RTL); \
	    chparam -set SEED_LANE $* fmi_lane; synth_ecp5 -nowidelut -top fmi_lane -json $@"

$(BUILD)/lane1r.json: $(RTL) $(RTL_DIR)/fmi_defs.vh
	@mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/lane1r.yosys.log -p "read_verilog -I$(RTL_DIR) $(RTL); \
	    chparam -set SEED_LANE 1 -set RESEED 1 fmi_lane; synth_ecp5 -nowidelut -top fmi_lane -json $@"

# The static placer does not converge on the whole-read lane (lane0) since
# 3ad49b7: on seed 1 one of its six DP16KD stays on an occupied site (RAM
# overlap 16.7 % through 61,844 iterations in 50 minutes, and again for 8,366
# reports in a later run). That lane is placed by the heap placer, which
# placed and routed it in under a minute. A placement that runs past half an
# hour fails instead of holding the run.
LANE_PLACER = $(if $(filter 0,$*),heap,static)

$(BUILD)/lane%.pnr.log: $(BUILD)/lane%.json
	timeout 1800 nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $< --out-of-context \
	    --freq $(FREQ) --placer $(LANE_PLACER) --log $@ > /dev/null 2>&1

clean:
	rm -rf $(BUILD)
