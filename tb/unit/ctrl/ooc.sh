#!/bin/sh
# ============================================================================
# ooc.sh : out-of-context synthesis and timing of the control unit
# ============================================================================
set -e
here=$(cd "$(dirname "$0")" && pwd)
rtl=$here/../../../rtl
build=${1:-$here/../../../build/ctrl}
mkdir -p "$build"
export TMPDIR=/tmp

sources="$rtl/fmi_ctrl.v $rtl/fmi_reg_bridge.v $rtl/fmi_mdio.v $rtl/fmi_qspi.v"
sources="$sources $rtl/fmi_boot.v $rtl/fmi_monitor.v"

yosys -q -l "$build/ooc_ctrl_synth.log" -p "read_verilog -I$rtl $sources; \
    synth_ecp5 -nowidelut -top fmi_ctrl -json $build/fmi_ctrl.json; stat"
nextpnr-ecp5 -q --85k --package CABGA554 --speed 7 --json "$build/fmi_ctrl.json" \
    --out-of-context --freq 67 --placer static --pre-pack "$here/ooc_clocks.py" \
    --log "$build/ooc_ctrl_pnr.log"

yosys -q -l "$build/ooc_reset_synth.log" -p "read_verilog $rtl/fmi_reset.v; \
    synth_ecp5 -nowidelut -top fmi_reset -json $build/fmi_reset.json; stat"
nextpnr-ecp5 -q --85k --package CABGA554 --speed 7 --json "$build/fmi_reset.json" \
    --out-of-context --freq 67 --placer static --pre-pack "$here/ooc_clocks.py" \
    --log "$build/ooc_reset_pnr.log"

grep -E "Max frequency for clock|Total LUT4s|DP16KD:|TRELLIS_FF:" \
    "$build/ooc_ctrl_pnr.log" "$build/ooc_reset_pnr.log"
