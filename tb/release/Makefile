# ============================================================================
# Makefile : release checks on coverage, netlist and unknowns
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
export TMPDIR := /tmp

ROOT          := $(abspath ../..)
BUILD         ?= $(ROOT)/build/release
PYTHON        ?= python3 -u
JOBS          ?= 4
READS         ?= 400

.PHONY: all coverage gatelevel gatelevel-mutant fourstate fourstate-planted

all: coverage gatelevel gatelevel-mutant fourstate fourstate-planted

# ------------------------------------------------------------ coverage ----
# CI cases of both levels with the loader and ctrl unit benches
coverage:
	@mkdir -p $(BUILD)
	$(PYTHON) coverage.py --build $(BUILD)/coverage --jobs $(JOBS) --units \
	    2>&1 | tee $(BUILD)/coverage.log

# ------------------------------------------------------ netlist smoke ----
gatelevel:
	@mkdir -p $(BUILD)
	$(PYTHON) gatelevel.py --build $(BUILD)/gate --reads $(READS) 2>&1 | tee $(BUILD)/gatelevel.log

# The checker must reject the netlist run once one expected result is wrong.
gatelevel-mutant:
	@mkdir -p $(BUILD)
	$(PYTHON) gatelevel.py --build $(BUILD)/gate --reads $(READS) --reuse --no-rtl \
	    --mutate 3 > $(BUILD)/gatelevel-mutant.log 2>&1 || true
	grep -E "^    read [0-9]+: expected status" $(BUILD)/gatelevel-mutant.log
	grep -q "^gate-level smoke test: FAILED" $(BUILD)/gatelevel-mutant.log

# ---------------------------------------------------------- four-state ----
fourstate:
	@mkdir -p $(BUILD)
	$(PYTHON) fourstate.py --build $(BUILD)/fourstate 2>&1 | tee $(BUILD)/fourstate.log

# The monitor must fail on a copy of the RTL that drives one LED as X.
fourstate-planted:
	@mkdir -p $(BUILD)
	$(PYTHON) fourstate.py --build $(BUILD)/fourstate --planted \
	    > $(BUILD)/fourstate-planted.log 2>&1 || true
	grep -E "^    XCHECK unknown status_led" $(BUILD)/fourstate-planted.log
	grep -qF "four-state run (planted X): FAILED" $(BUILD)/fourstate-planted.log
