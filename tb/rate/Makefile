# ============================================================================
# Makefile : search core rate runs on the full index
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
export TMPDIR := /tmp

ROOT         := $(abspath ../..)
BUILD        ?= $(ROOT)/build/rate
PYTHON       ?= python3
JOBS         ?= 4
KIND         ?= mixed
COUNT        ?= 20000
SEED         ?= 7
RATE         := $(PYTHON) rate.py --build $(BUILD) --jobs $(JOBS)

.PHONY: run smoke all selfcheck

# one run on the full 32,000,000-base index
run:
	$(RATE) --kind $(KIND) --count $(COUNT) --seed $(SEED)

# the three release runs
all:
	$(RATE) --kind mixed --count 20000 --seed 7
	$(RATE) --kind exact150 --count 5000 --seed 8
	$(RATE) --kind exact75 --count 5000 --seed 9

# CI index, 500 mixed reads
smoke:
	$(RATE) --genome-bases 50000 --kind mixed --count 500 --seed $(SEED)

# every check of the harness must fail on its bad input
selfcheck:
	$(PYTHON) selfcheck.py --build $(BUILD) --jobs $(JOBS)
