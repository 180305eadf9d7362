#!/usr/bin/env bash
# ============================================================================
# pnr.sh : place and route of the whole design on one seed
# ============================================================================
set -euo pipefail

# "pnr.sh --checks <seed dir>" runs only the route-flow checks of a routed seed
if [ "${1:-}" = "--checks" ]; then
    dir=${2:?seed folder}
    rm -f "$dir/checks.txt"
else
    out=${1:-build/pnr}
    seed=${2:-1}
    json=${JSON:-build/synth/fmi_top.json}
    dir="$out/seed$seed"
    mkdir -p "$dir"
    rm -f "$dir/routed.json" "$dir/checks.txt"
    git describe --always --dirty --abbrev=40 > "$dir/commit.txt" 2>/dev/null ||
        echo "not a git checkout" > "$dir/commit.txt"

    # place and route
    # A seed that misses a clock still gets its bitstream and checks, so that
    # every seed is reported. The miss is kept as a check line below.
    export ROUTED_JSON="$dir/routed.json"
    export ROUTED_DEVICE=LFE5U-85F-7-CABGA554
    set +e
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
        --json "$json" --lpf constraints/fmi_pins.lpf \
        --placer static --seed "$seed" \
        --pre-place scripts/floorplan.py \
        --pre-route scripts/sync_placement.py \
        --pre-route scripts/hold_placement.py \
        --pre-route scripts/clock_input_route.py \
        --post-route scripts/post_route.py \
        --report "$dir/report.json" --detailed-timing-report \
        --textcfg "$dir/fmi_top.config" \
        --write "$dir/placed.json" \
        --log "$dir/nextpnr.log"
    echo $? > "$dir/nextpnr.status"
    ecppack --compress "$dir/fmi_top.config" "$dir/fmi_top.bit" ||
        echo "check ecppack - - ns FAIL  the routed configuration does not pack" >> "$dir/checks.txt"
    python3 scripts/report_util.py --nextpnr "$dir/nextpnr.log" | tee "$dir/summary.txt"
    python3 scripts/placement_png.py "$dir/placed.json" "$dir/placement.png"
    set -e
fi

# route-flow checks
# A check that is missing, crashes or prints no verdict gets a FAIL line of
# its own, so that the summary never reads silence as a pass.
status=0
if grep -q '^check ecppack ' "$dir/checks.txt" 2>/dev/null; then
    status=1
fi
# nextpnr ends a failed timing run with "Program finished normally" too, so
# its exit status is kept, and an ERROR line counts where none was kept.
if [ -f "$dir/nextpnr.status" ]; then
    routed=$(cat "$dir/nextpnr.status")
elif grep -q "Program finished normally" "$dir/nextpnr.log" 2>/dev/null &&
        ! grep -q "^ERROR:" "$dir/nextpnr.log"; then
    routed=0
else
    routed=unknown
fi
if [ "$routed" != 0 ]; then
    echo "check nextpnr - - ns FAIL  exit status $routed, see nextpnr.log" >> "$dir/checks.txt"
    status=1
else
    echo "check nextpnr - - ns PASS  exit status 0, every clock met" >> "$dir/checks.txt"
fi
for check in crossings clocks io_timing rx_timing sram_timing; do
    script=scripts/check_$check.py
    if [ ! -f "$script" ]; then
        echo "check $check - - ns FAIL  $script missing" >> "$dir/checks.txt"
        status=1
        continue
    fi
    set +e
    lines=$(timeout 600 python3 "$script" "$dir/routed.json" 2> "$dir/check_$check.err")
    code=$?
    set -e
    echo "$lines" | grep '^check ' >> "$dir/checks.txt" || true
    verdicts=$(echo "$lines" | grep -cE '^check .* (PASS|FAIL)( |$)' || true)
    failures=$(echo "$lines" | grep -cE '^check .* FAIL( |$)' || true)
    if [ "$code" -ne 0 ] && [ "$failures" -eq 0 ]; then
        echo "check $check - - ns FAIL  exit status $code without a FAIL line" >> "$dir/checks.txt"
    elif [ "$code" -eq 0 ] && [ "$failures" -ne 0 ]; then
        echo "check $check - - ns FAIL  FAIL line with exit status 0" >> "$dir/checks.txt"
    elif [ "$verdicts" -eq 0 ]; then
        echo "check $check - - ns FAIL  no verdict printed" >> "$dir/checks.txt"
    fi
    if [ "$code" -ne 0 ] || [ "$failures" -ne 0 ] || [ "$verdicts" -eq 0 ]; then
        status=1
    fi
done
cat "$dir/checks.txt"
exit $status
