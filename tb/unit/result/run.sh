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

# The golden build runs the present cases, the reseeding build every case.
builds="${RESEED_BUILDS:-0 1}"
passed=0
failed=0

for reseed in $builds; do
    out="$build/reseed$reseed"
    mkdir -p "$out"
    case "$simulator" in
        icarus)
            iverilog -g2012 -P tb_result.RESEED=$reseed -I"$root/rtl" -o "$out/tb_result.vvp" \
                "$root/tb/unit/result/tb_result.v" "$rtl" || { echo "FAIL: testbench did not build"; exit 1; }
            run_case() { timeout 1800 vvp -n "$out/tb_result.vvp" "$@"; }
            ;;
        verilator)
            verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -GRESEED=$reseed -I"$root/rtl" \
                --top-module tb_result --Mdir "$out/obj" -o tb_result \
                "$root/tb/unit/result/tb_result.v" "$rtl" > "$out/build.log" 2>&1 \
                || { echo "FAIL: testbench did not build"; tail -20 "$out/build.log"; exit 1; }
            run_case() { timeout 1800 "$out/obj/tb_result" "$@"; }
            ;;
        *)
            echo "FAIL: unknown simulator $simulator"; exit 1 ;;
    esac

    for case_file in "$cases"/*.case; do
        name="$(basename "$case_file" .case)"
        case "$name" in
            reseed_*) [ "$reseed" = 1 ] || continue ;;
        esac
        # The reseeding build repeats the golden random case on one seed only.
        case_seeds=1
        case "$name" in
            random) [ "$reseed" = 0 ] && case_seeds="$seeds" ;;
            reseed_random) case_seeds="$seeds" ;;
        esac
        for seed in $case_seeds; do
            log="$out/$name-$seed.log"
            run_case "+case=$case_file" "+seed=$seed" > "$log" 2>&1
            if grep -q "^PASS" "$log" && ! grep -q "ERROR" "$log"; then
                passed=$((passed + 1))
                echo "PASS RESEED=$reseed $name seed $seed: $(grep '^admitted' "$log")"
            else
                failed=$((failed + 1))
                echo "FAIL RESEED=$reseed $name seed $seed"
                grep -m5 "ERROR\|FAIL" "$log" | sed 's/^/     /'
            fi
        done
    done
done

echo "result unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
