#!/usr/bin/env bash
# ============================================================================
# ooc.sh : out-of-context synthesis and timing of fmi_result
# ============================================================================
# Usage: ooc.sh [rtl file]   (SEEDS="1 2 3" places once per seed)
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
rtl="$(realpath "${1:-$root/rtl/fmi_result.v}")"
build="${BUILD:-$root/build/result}/synth"
seeds="${SEEDS:-1}"
mkdir -p "$build"
cd "$build"
export TMPDIR=/tmp

yosys -q -l yosys.log -p "read_verilog -I$root/rtl $rtl; synth_ecp5 -nowidelut -top fmi_result -json fmi_result.json"

failures=0
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json fmi_result.json \
        --out-of-context --freq 89 --placer static --seed "$seed" \
        --report "report-$seed.json" > "nextpnr-$seed.log" 2>&1 \
        || { echo "FAIL seed $seed: nextpnr stopped, see $build/nextpnr-$seed.log"; failures=$((failures + 1)); continue; }

    final="$(grep "Max frequency for clock" "nextpnr-$seed.log" | tail -1 | sed 's/^Info: *//')"
    echo "seed $seed: $final"
    echo "$final" | grep -q "PASS at 89.00 MHz" || failures=$((failures + 1))
done

grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD):" "nextpnr-${seeds##* }.log"
[ "$failures" -eq 0 ]
