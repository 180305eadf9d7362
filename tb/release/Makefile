# ============================================================================
# Makefile : release checks on coverage, netlist and unknowns
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
export TMPDIR := /tmp

ROOT          := $(abspath ../..)
BUILD         ?= $(ROOT)/build/release
RTL           ?= $(ROOT)/rtl
PYTHON        ?= python3 -u
JOBS          ?= 4
READS         ?= 400
READS_UPDATE  ?= 200
CHECK_JOBS    ?= 12

GOLDEN_CHECKS := coverage gatelevel gatelevel-planted gatelevel-flash-planted fourstate fourstate-planted
UPDATE_CHECKS := gatelevel-update gatelevel-update-planted fourstate-update fourstate-update-planted

.PHONY: all checks coverage gatelevel gatelevel-planted gatelevel-flash-planted fourstate fourstate-planted
.PHONY: gate-netlist gate-netlist-update $(UPDATE_CHECKS)

# Both images' checks side by side, so the four-state runs set the wall
# time. The planted netlist runs start once their netlist is synthesized.
all:
	$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) -O checks

checks: $(GOLDEN_CHECKS) $(UPDATE_CHECKS)

# ------------------------------------------------------------ coverage ----
# CI and coverage cases of both levels, then with the unit benches merged
coverage:
	@mkdir -p $(BUILD)
	$(PYTHON) coverage.py --build $(BUILD)/coverage --rtl $(RTL) --jobs $(JOBS) 2>&1 \
	    | tee $(BUILD)/coverage.log

# ------------------------------------------------------ netlist smoke ----
# fmi_top as synthesized for the device, against the RTL in the same bench
gate-netlist:
	@mkdir -p $(BUILD)
	$(PYTHON) gatelevel.py --build $(BUILD)/gate --rtl $(RTL) --netlist-only 2>&1 \
	    | tee $(BUILD)/gate-netlist.log

gatelevel: gate-netlist
	@mkdir -p $(BUILD)
	$(PYTHON) gatelevel.py --build $(BUILD)/gate --rtl $(RTL) --reads $(READS) --jobs $(JOBS) \
	    --reuse-netlist 2>&1 | tee $(BUILD)/gatelevel.log

# The smoke case must fail on a copy of the netlist with one flip-flop
# input stuck at 0.
gatelevel-planted: gate-netlist
	@mkdir -p $(BUILD)
	$(PYTHON) gatelevel.py --build $(BUILD)/gate --rtl $(RTL) --reads $(READS) --jobs $(JOBS) \
	    --reuse --planted > $(BUILD)/gatelevel-planted.log 2>&1 || true
	grep -E "^planted: " $(BUILD)/gatelevel-planted.log
	grep -m 3 -E "^    read [0-9]+: expected status" $(BUILD)/gatelevel-planted.log
	grep -q "^gate-level smoke test (planted fault): FAILED" $(BUILD)/gatelevel-planted.log

# The flash checks must fail on the recorded netlist output with one more
# flash program than the RTL run and the prediction.
gatelevel-flash-planted: gatelevel
	@mkdir -p $(BUILD)
	$(PYTHON) gatelevel.py --build $(BUILD)/gate --reads $(READS) --flash-planted \
	    > $(BUILD)/gatelevel-flash-planted.log 2>&1 || true
	grep -E "^planted: |^    " $(BUILD)/gatelevel-flash-planted.log
	grep -q "^flash comparison (planted difference): FAILED" $(BUILD)/gatelevel-flash-planted.log

# The update image as the $(UPDATE_JSON) rule of the top Makefile builds it,
# with R = 4 on mixed and repeats reads
gate-netlist-update:
	@mkdir -p $(BUILD)
	$(PYTHON) gatelevel.py --image update --build $(BUILD)/gate-update --rtl $(RTL) \
	    --netlist-only 2>&1 | tee $(BUILD)/gate-netlist-update.log

gatelevel-update: gate-netlist-update
	@mkdir -p $(BUILD)
	$(PYTHON) gatelevel.py --image update --build $(BUILD)/gate-update --rtl $(RTL) \
	    --reads $(READS_UPDATE) --jobs $(JOBS) --reuse-netlist 2>&1 \
	    | tee $(BUILD)/gatelevel-update.log

# The smoke case must fail on a copy of the netlist with one flip-flop
# input of the reseed write register stuck at 0.
gatelevel-update-planted: gate-netlist-update
	@mkdir -p $(BUILD)
	$(PYTHON) gatelevel.py --image update --build $(BUILD)/gate-update --rtl $(RTL) \
	    --reads $(READS_UPDATE) --jobs $(JOBS) --reuse --planted \
	    > $(BUILD)/gatelevel-update-planted.log 2>&1 || true
	grep -E "^planted: " $(BUILD)/gatelevel-update-planted.log
	grep -m 3 -E "^    read [0-9]+: expected status" $(BUILD)/gatelevel-update-planted.log
	grep -q "^gate-level smoke test of the update image (planted fault): FAILED" \
	    $(BUILD)/gatelevel-update-planted.log

# ---------------------------------------------------------- four-state ----
# a reset of each domain alone in mid-traffic, then a global reset
fourstate:
	@mkdir -p $(BUILD)
	$(PYTHON) fourstate.py --build $(BUILD)/fourstate --rtl $(RTL) 2>&1 | tee $(BUILD)/fourstate.log

# The monitor must fail on a copy of the RTL that drives one LED as X.
fourstate-planted:
	@mkdir -p $(BUILD)
	$(PYTHON) fourstate.py --build $(BUILD)/fourstate --rtl $(RTL) --planted \
	    > $(BUILD)/fourstate-planted.log 2>&1 || true
	grep -m 3 -E "^    XCHECK unknown status_led" $(BUILD)/fourstate-planted.log
	grep -qF "four-state run (planted X): FAILED" $(BUILD)/fourstate-planted.log

# The same on the update image, with R = 4 and retries in flight at every
# reset
fourstate-update:
	@mkdir -p $(BUILD)
	$(PYTHON) fourstate.py --image update --build $(BUILD)/fourstate-update --rtl $(RTL) 2>&1 \
	    | tee $(BUILD)/fourstate-update.log

fourstate-update-planted:
	@mkdir -p $(BUILD)
	$(PYTHON) fourstate.py --image update --build $(BUILD)/fourstate-update --rtl $(RTL) \
	    --planted > $(BUILD)/fourstate-update-planted.log 2>&1 || true
	grep -m 3 -E "^    XCHECK unknown status_led" $(BUILD)/fourstate-update-planted.log
	grep -qF "four-state run of the update image (planted X): FAILED" \
	    $(BUILD)/fourstate-update-planted.log
