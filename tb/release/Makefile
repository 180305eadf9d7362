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

.PHONY: all coverage gatelevel gatelevel-planted fourstate fourstate-planted

all: coverage gatelevel gatelevel-planted fourstate fourstate-planted

# ------------------------------------------------------------ coverage ----
# CI and coverage cases of both levels, then with the unit benches merged
coverage:
	@mkdir -p $(BUILD)
	$(PYTHON) coverage.py --build $(BUILD)/coverage --jobs $(JOBS) 2>&1 | tee $(BUILD)/coverage.log

# ------------------------------------------------------ netlist smoke ----
# fmi_top as synthesized for the device, against the RTL in the same bench
gatelevel:
	@mkdir -p $(BUILD)
	$(PYTHON) gatelevel.py --build $(BUILD)/gate --reads $(READS) --jobs $(JOBS) 2>&1 \
	    | tee $(BUILD)/gatelevel.log

# The smoke case must fail on a copy of the netlist with one flip-flop
# input stuck at 0.
gatelevel-planted: gatelevel
	@mkdir -p $(BUILD)
	$(PYTHON) gatelevel.py --build $(BUILD)/gate --reads $(READS) --jobs $(JOBS) --reuse \
	    --planted > $(BUILD)/gatelevel-planted.log 2>&1 || true
	grep -E "^planted: " $(BUILD)/gatelevel-planted.log
	grep -m 3 -E "^    read [0-9]+: expected status" $(BUILD)/gatelevel-planted.log
	grep -q "^gate-level smoke test (planted fault): FAILED" $(BUILD)/gatelevel-planted.log

# ---------------------------------------------------------- four-state ----
# a reset of each domain alone in mid-traffic, then a global reset
fourstate:
	@mkdir -p $(BUILD)
	$(PYTHON) fourstate.py --build $(BUILD)/fourstate 2>&1 | tee $(BUILD)/fourstate.log

# The monitor must fail on a copy of the RTL that drives one LED as X.
fourstate-planted:
	@mkdir -p $(BUILD)
	$(PYTHON) fourstate.py --build $(BUILD)/fourstate --planted \
	    > $(BUILD)/fourstate-planted.log 2>&1 || true
	grep -m 3 -E "^    XCHECK unknown status_led" $(BUILD)/fourstate-planted.log
	grep -qF "four-state run (planted X): FAILED" $(BUILD)/fourstate-planted.log
