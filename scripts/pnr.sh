#!/usr/bin/env bash
# ============================================================================
# pnr.sh : place and route of the whole design on one seed
# ============================================================================
set -euo pipefail

out=${1:-build/pnr}
seed=${2:-1}
json=${JSON:-build/synth/fmi_top.json}
mkdir -p "$out/seed$seed"
dir="$out/seed$seed"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$json" --lpf constraints/fmi_pins.lpf \
    --placer static --seed "$seed" \
    --pre-place scripts/floorplan.py \
    --post-route scripts/post_route.py \
    --report "$dir/report.json" --detailed-timing-report \
    --textcfg "$dir/fmi_top.config" \
    --write "$dir/placed.json" \
    --log "$dir/nextpnr.log"

ecppack --compress "$dir/fmi_top.config" "$dir/fmi_top.bit"
python3 scripts/report_util.py --nextpnr "$dir/nextpnr.log" | tee "$dir/summary.txt"
python3 scripts/placement_png.py "$dir/placed.json" "$dir/placement.png"
