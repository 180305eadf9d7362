#!/usr/bin/env bash
# ============================================================================
# pnr_seeds.sh : place and route on the committed seed and three others
# ============================================================================
set -euo pipefail

out=${1:-build/pnr}
seeds=${SEEDS:-"1 2 3 4"}

for seed in $seeds; do
    scripts/pnr.sh "$out" "$seed" > "$out/seed$seed.run.log" 2>&1 &
done
wait
python3 scripts/pnr_summary.py "$out" $seeds
