#!/bin/sh
# ============================================================================
# timing.sh : out-of-context synthesis and timing of loader and registers
# ============================================================================
set -eu

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
OUT=${OUT:-$ROOT/build/loader}
export TMPDIR=/tmp
mkdir -p "$OUT"
cd "$OUT"

yosys -q -l fmi_loader.yosys.log -p "read_verilog -I$ROOT/rtl $ROOT/rtl/fmi_secded.v $ROOT/rtl/fmi_loader.v; synth_ecp5 -nowidelut -top fmi_loader -json fmi_loader.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json fmi_loader.json --out-of-context --freq 89 --placer static -l fmi_loader.pnr.log 2>/dev/null

yosys -q -l fmi_core_regs.yosys.log -p "read_verilog -I$ROOT/rtl $ROOT/rtl/fmi_core_regs.v; synth_ecp5 -nowidelut -top fmi_core_regs -json fmi_core_regs.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json fmi_core_regs.json --out-of-context --freq 89 --placer static -l fmi_core_regs.pnr.log 2>/dev/null

for unit in fmi_loader fmi_core_regs; do
    echo "$unit"
    grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD" "$unit.pnr.log" | tail -3
    grep "Max frequency" "$unit.pnr.log" | tail -1
done
