#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the fmi_result unit testbench
# ============================================================================
# Usage: run.sh [icarus|verilator] [rtl file]
set -uo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
simulator="${1:-icarus}"
rtl="${2:-$root/rtl/fmi_result.v}"
build="${BUILD:-$root/build/result}/tb-$simulator"
[ "$rtl" != "$root/rtl/fmi_result.v" ] && build="$build-$(basename "$rtl" .v)"
cases="$root/tests/cases/result"
seeds="${RANDOM_SEEDS:-1 2 3}"
mkdir -p "$build"

case "$simulator" in
    icarus)
        iverilog -g2012 -I"$root/rtl" -o "$build/tb_result.vvp" \
            "$root/tb/unit/result/tb_result.v" "$rtl" || { echo "FAIL: testbench did not build"; exit 1; }
        run_case() { timeout 600 vvp -n "$build/tb_result.vvp" "$@"; }
        ;;
    verilator)
        verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I"$root/rtl" \
            --top-module tb_result --Mdir "$build/obj" -o tb_result \
            "$root/tb/unit/result/tb_result.v" "$rtl" > "$build/build.log" 2>&1 \
            || { echo "FAIL: testbench did not build"; tail -20 "$build/build.log"; exit 1; }
        run_case() { timeout 600 "$build/obj/tb_result" "$@"; }
        ;;
    *)
        echo "FAIL: unknown simulator $simulator"; exit 1 ;;
esac

passed=0
failed=0
for case_file in "$cases"/*.case; do
    name="$(basename "$case_file" .case)"
    case_seeds=1
    [ "$name" = random ] && case_seeds="$seeds"
    for seed in $case_seeds; do
        log="$build/$name-$seed.log"
        run_case "+case=$case_file" "+seed=$seed" > "$log" 2>&1
        if grep -q "^PASS" "$log" && ! grep -q "ERROR" "$log"; then
            passed=$((passed + 1))
            echo "PASS $name seed $seed: $(grep '^admitted' "$log")"
        else
            failed=$((failed + 1))
            echo "FAIL $name seed $seed"
            grep -m5 "ERROR\|FAIL" "$log" | sed 's/^/     /'
        fi
    done
done

echo "result unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
