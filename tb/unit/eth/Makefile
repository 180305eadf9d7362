# ============================================================================
# Makefile : Ethernet MAC unit tests, lint, timing and pack checks
# ============================================================================
ROOT  := $(abspath ../../..)
RTL   := $(ROOT)/rtl
BUILD ?= $(ROOT)/build/eth
HERE  := $(ROOT)/tb/unit/eth
PRIMS := $(ROOT)/tb/prims/ecp5_sim.v $(ROOT)/tb/prims/ecp5_dp16kd_sim.v
export TMPDIR := /tmp

ETH_FILES = fmi_eth.v fmi_eth_rx.v fmi_eth_tx.v fmi_eth_txq.v fmi_frame_fifo.v \
            fmi_crc32.v fmi_cdc_sync.v fmi_cdc_gray.v fmi_cdc_handshake.v \
            fmi_cdc_event.v fmi_rgmii_rx.v fmi_rgmii_tx.v
ETH_RTL   = $(addprefix $(RTL)/,$(ETH_FILES))

# skew window of the synchronizer model, ps
SKEW := 1500

.PHONY: all lint sim cdc mutants ooc pack clean

all: lint sim cdc

$(BUILD)/cases/rx_cases.svh: $(HERE)/eth_cases.py
	python3 $(HERE)/eth_cases.py build $(BUILD)/cases

lint:
	verilator --lint-only -Wall -I$(RTL) --top-module fmi_eth $(HERE)/lint.vlt $(PRIMS) $(ETH_RTL)

# RTL_DIR and RUN select a copy of the design and its output folder
RTL_DIR ?= $(RTL)
RUN     ?= $(BUILD)/sim

sim: $(BUILD)/cases/rx_cases.svh
	mkdir -p $(RUN)
	iverilog -g2012 -o $(RUN)/tb_fmi_eth.vvp -I$(RTL_DIR) -I$(BUILD)/cases -DFMI_CDC_SKEW=$(SKEW) \
	    $(HERE)/tb_fmi_eth.sv $(PRIMS) $(addprefix $(RTL_DIR)/,$(ETH_FILES))
	vvp -n $(RUN)/tb_fmi_eth.vvp +cases=$(BUILD)/cases +capture=$(RUN)/tx_capture.txt > $(RUN)/sim.log 2>&1
	grep -v "payload word" $(RUN)/sim.log | head -80
	! grep -q ERROR $(RUN)/sim.log
	grep -q "^PASS tb_fmi_eth" $(RUN)/sim.log
	python3 $(HERE)/eth_cases.py check $(RUN)/tx_capture.txt

cdc:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_fmi_cdc.vvp -DFMI_CDC_SKEW=$(SKEW) $(HERE)/tb_fmi_cdc.sv \
	    $(RTL)/fmi_cdc_sync.v $(RTL)/fmi_cdc_gray.v $(RTL)/fmi_cdc_handshake.v
	vvp -n $(BUILD)/tb_fmi_cdc.vvp > $(BUILD)/cdc.log 2>&1
	grep -v "Gray code moved" $(BUILD)/cdc.log
	@echo "step check fired $$(grep -c 'Gray code moved' $(BUILD)/cdc.log) times, all in the jump phase"
	! sed '/^-- jumps/q' $(BUILD)/cdc.log | grep -q ERROR
	grep -q "Gray code moved" $(BUILD)/cdc.log
	grep -q "^PASS tb_fmi_cdc" $(BUILD)/cdc.log

# every mutant must make the testbench fail
mutants: $(BUILD)/cases/rx_cases.svh
	python3 $(HERE)/eth_mutants.py $(RTL) $(BUILD)/mutants
	for m in gray_pointer ip_checksum discard_count; do \
	    if $(MAKE) --no-print-directory sim RTL_DIR=$(BUILD)/mutants/$$m RUN=$(BUILD)/mutants/$$m/run \
	        > $(BUILD)/mutants/$$m.log 2>&1; then \
	        echo "mutant $$m: NOT caught"; exit 1; \
	    else \
	        echo "mutant $$m: caught, $$(grep -c ERROR $(BUILD)/mutants/$$m/run/sim.log) error lines"; \
	    fi; \
	done

# out-of-context timing with fabric stand-ins for the DDR cells, one
# placement per seed side by side
SEEDS ?= 1 2 3

ooc:
	mkdir -p $(BUILD)/ooc
	yosys -q -l $(BUILD)/ooc/yosys.log -p "read_verilog $(HERE)/ooc_io_cells.v; \
	    read_verilog -I$(RTL) $(ETH_RTL); \
	    chtype -map IDDRX1F ooc_iddrx1f; chtype -map ODDRX1F ooc_oddrx1f; \
	    synth_ecp5 -nowidelut -top fmi_eth -json $(BUILD)/ooc/fmi_eth.json; stat"
	for s in $(SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(BUILD)/ooc/fmi_eth.json \
	        --out-of-context --freq 167 --placer static --threads 1 --seed $$s \
	        > $(BUILD)/ooc/nextpnr_$$s.log 2>&1 & \
	done; wait
	grep -E "TRELLIS_COMB|DP16KD" $(BUILD)/ooc/nextpnr_$(firstword $(SEEDS)).log
	python3 $(HERE)/ooc_check.py $(BUILD)/ooc $(SEEDS)

pack:
	mkdir -p $(BUILD)/pack
	yosys -q -l $(BUILD)/pack/yosys.log -p "read_verilog $(HERE)/rgmii_pack_top.v \
	    $(RTL)/fmi_rgmii_rx.v $(RTL)/fmi_rgmii_tx.v; \
	    synth_ecp5 -nowidelut -top rgmii_pack_top -json $(BUILD)/pack/pack.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(BUILD)/pack/pack.json \
	    --lpf $(HERE)/rgmii_pack_top.lpf --pack-only > $(BUILD)/pack/nextpnr.log 2>&1
	test $$(grep -c "IOLOGIC component" $(BUILD)/pack/nextpnr.log) -eq 11

clean:
	rm -rf $(BUILD)
