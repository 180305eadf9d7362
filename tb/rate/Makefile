# ============================================================================
# Makefile : core and device rate runs on the full index
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
export TMPDIR := /tmp

ROOT         := $(abspath ../..)
BUILD        ?= $(ROOT)/build/rate
PYTHON       ?= python3
JOBS         ?= 4
LEVEL        ?= core
KIND         ?= mixed
COUNT        ?= 20000
SEED         ?= 7
TURNAROUND   ?= 20000
RETRIES      ?= 0
RATE         := $(PYTHON) rate.py --build $(BUILD) --jobs $(JOBS)

.PHONY: run smoke all golden core pins twoline reseed reseed-core reseed-pins pins-smoke \
        selfcheck index

# Runs of one image share the simulator builds, so one at a time.
.NOTPARALLEL:

# one run on the full 32,000,000-base index
run:
	$(RATE) --level $(LEVEL) --kind $(KIND) --count $(COUNT) --seed $(SEED) \
	    --turnaround-ns $(TURNAROUND) --reseed-retries $(RETRIES)

# The release runs. The golden and the update image have simulator builds
# of their own, so their runs go side by side once the index is built.
all: index
	@status=0; \
	$(MAKE) --no-print-directory golden > $(BUILD)/golden.log 2>&1 & golden=$$!; \
	$(MAKE) --no-print-directory reseed > $(BUILD)/reseed.log 2>&1 & reseed=$$!; \
	wait $$golden || status=1; \
	wait $$reseed || status=1; \
	cat $(BUILD)/golden.log $(BUILD)/reseed.log; \
	exit $$status

index:
	@mkdir -p $(BUILD)
	$(RATE) --index-only

golden: core pins twoline selfcheck

core:
	$(RATE) --kind mixed --count 20000 --seed 7
	$(RATE) --kind exact150 --count 5000 --seed 8
	$(RATE) --kind exact75 --count 5000 --seed 9

# through RGMII at 1 Gb/s, host turnaround 20 us and 1 ms
pins:
	$(RATE) --level pins --kind mixed --count 20000 --seed 7 --turnaround-ns 20000
	$(RATE) --level pins --kind mixed --count 20000 --seed 7 --turnaround-ns 1000000

# reads from the planted exact repeats, most steps reading two lines
twoline:
	$(RATE) --kind twoline --count 5000 --seed 11

# Update image with four retries per seed: mixed reads at the index's
# REP_LIMIT, repeats reads at REP_LIMIT 0, one slow read ahead of 31 fast
# ones, and the reads that cost the most lines
reseed: reseed-core reseed-pins

# The fill-and-stall run of the Field Upgrade, section 8.4, with exact
# 75-base reads behind each slow read, cannot fill the buffer, because a
# slow read lives fewer cycles than 256 such reads take to be admitted. It
# runs last and stays in as a listed miss. The run with random 75-base
# reads, which end after a few steps in both lanes, fills it.
reseed-core:
	$(RATE) --kind mixed --count 20000 --seed 7 --reseed-retries 4
	$(RATE) --kind repeats --count 5000 --seed 12 --reseed-retries 4 --rep-limit 0
	$(RATE) --kind worst --count 2000 --seed 14 --reseed-retries 4
	$(RATE) --kind fillstall --count 9600 --seed 13 --reseed-retries 4 --stall-fast random75
	$(RATE) --kind fillstall --count 9600 --seed 13 --reseed-retries 4

reseed-pins:
	$(RATE) --level pins --kind mixed --count 20000 --seed 7 --turnaround-ns 20000 \
	    --reseed-retries 4

# CI index, 500 mixed reads
smoke:
	$(RATE) --genome-bases 50000 --kind mixed --count 500 --seed $(SEED)

pins-smoke:
	$(RATE) --level pins --genome-bases 50000 --kind mixed --count 500 --seed $(SEED)

# every check of the harness must fail on its bad input
selfcheck:
	$(PYTHON) selfcheck.py --build $(BUILD) --jobs $(JOBS)
