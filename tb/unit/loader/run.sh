#!/bin/sh
# ============================================================================
# run.sh : loader and core register unit testbench
# ============================================================================
# usage: run.sh [verilator | icarus | full | coverage]
set -eu

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
RTL=${RTL:-$ROOT/rtl}
OUT=${OUT:-$ROOT/build/loader}
SIM=${1:-verilator}
export TMPDIR=/tmp

SOURCES="$RTL/fmi_secded.v $RTL/fmi_loader.v $RTL/fmi_core_regs.v $HERE/tb_models.sv $HERE/tb_loader.sv"
VERILATOR_FLAGS="--binary --timing -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY -Wno-DECLFILENAME -Wno-UNUSED -Wno-TIMESCALEMOD -j 2"

mkdir -p "$OUT"
python3 "$HERE/loader_cases.py" --out "$OUT/cases"

case "$SIM" in
    verilator)
        rm -rf "$OUT/vl"
        verilator $VERILATOR_FLAGS -I"$RTL" --top-module tb_loader -Mdir "$OUT/vl" \
            -o tb_loader $SOURCES > "$OUT/verilator_build.log" 2>&1
        "$OUT/vl/tb_loader" +cases="$OUT/cases" > "$OUT/verilator.log" 2>&1 || true
        LOG="$OUT/verilator.log"
        ;;
    icarus)
        iverilog -g2012 -I"$RTL" -o "$OUT/tb_icarus" $SOURCES
        vvp -n "$OUT/tb_icarus" +cases="$OUT/cases" > "$OUT/icarus.log" 2>&1 || true
        LOG="$OUT/icarus.log"
        ;;
    coverage)
        rm -rf "$OUT/vl_coverage"
        verilator $VERILATOR_FLAGS --coverage-line -I"$RTL" --top-module tb_loader \
            -Mdir "$OUT/vl_coverage" -o tb_loader $SOURCES > "$OUT/verilator_coverage_build.log" 2>&1
        (cd "$OUT/vl_coverage" && ./tb_loader +cases="$OUT/cases" > "$OUT/coverage.log" 2>&1) || true
        verilator_coverage --annotate "$OUT/vl_coverage/annotated" "$OUT/vl_coverage/coverage.dat" > /dev/null
        for unit in fmi_loader.v fmi_core_regs.v; do
            echo "$unit: $(grep -cE '^ *%0+ ' "$OUT/vl_coverage/annotated/$unit") of" \
                 "$(grep -cE '^ *[%~ ][0-9]+ ' "$OUT/vl_coverage/annotated/$unit") line points not hit"
        done
        LOG="$OUT/coverage.log"
        ;;
    full)
        rm -rf "$OUT/vl_full"
        verilator $VERILATOR_FLAGS -GSELFTEST_WORD_BITS=21 -I"$RTL" --top-module tb_loader \
            -Mdir "$OUT/vl_full" -o tb_loader $SOURCES > "$OUT/verilator_full_build.log" 2>&1
        "$OUT/vl_full/tb_loader" +cases="$OUT/cases" +selftest_only > "$OUT/full.log" 2>&1 || true
        LOG="$OUT/full.log"
        ;;
    *)
        echo "unknown simulator $SIM" >&2
        exit 2
        ;;
esac

grep -E "ERROR|TB RESULT" "$LOG" | head -40
grep -q "TB RESULT: PASS" "$LOG"
