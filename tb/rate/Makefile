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
RATE         := $(PYTHON) rate.py --build $(BUILD) --jobs $(JOBS)

.PHONY: run smoke all core pins twoline pins-smoke selfcheck

# The runs share the index and the simulator builds, so one at a time.
.NOTPARALLEL:

# one run on the full 32,000,000-base index
run:
	$(RATE) --level $(LEVEL) --kind $(KIND) --count $(COUNT) --seed $(SEED) \
	    --turnaround-ns $(TURNAROUND)

# the release runs
all: core pins twoline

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

# CI index, 500 mixed reads
smoke:
	$(RATE) --genome-bases 50000 --kind mixed --count 500 --seed $(SEED)

pins-smoke:
	$(RATE) --level pins --genome-bases 50000 --kind mixed --count 500 --seed $(SEED)

# every check of the harness must fail on its bad input
selfcheck:
	$(PYTHON) selfcheck.py --build $(BUILD) --jobs $(JOBS)
