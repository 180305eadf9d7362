#!/usr/bin/env bash
# ============================================================================
# ooc.sh : out-of-context synthesis and timing of fmi_result
# ============================================================================
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="$root/build/result/synth"
mkdir -p "$build"
cd "$build"
export TMPDIR=/tmp

yosys -q -l yosys.log -p "read_verilog -I$root/rtl $root/rtl/fmi_result.v; synth_ecp5 -nowidelut -top fmi_result -json fmi_result.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json fmi_result.json \
    --out-of-context --freq 89 --placer static --report report.json > nextpnr.log 2>&1

grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD):" nextpnr.log
final="$(grep "Max frequency for clock" nextpnr.log | tail -1)"
echo "$final"
echo "$final" | grep -q "PASS at 89.00 MHz"
