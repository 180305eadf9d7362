#!/bin/sh
# ============================================================================
# mutants.sh : broken copies that the loader testbench must catch
# ============================================================================
set -u

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
OUT=${OUT:-$ROOT/build/loader}/mutants
missed=0

mutate() {
    name=$1 file=$2 expression=$3
    rm -rf "$OUT/$name"
    mkdir -p "$OUT/$name/rtl"
    cp "$ROOT"/rtl/*.v "$ROOT"/rtl/*.vh "$OUT/$name/rtl/"
    sed -i "$expression" "$OUT/$name/rtl/$file"
    if cmp -s "$ROOT/rtl/$file" "$OUT/$name/rtl/$file"; then
        echo "$name: mutation did not apply"
        missed=$((missed + 1))
        return
    fi
    if RTL="$OUT/$name/rtl" OUT="$OUT/$name" "$HERE/run.sh" verilator > "$OUT/$name.log" 2>&1; then
        echo "$name: MISSED"
        missed=$((missed + 1))
    else
        echo "$name: caught, $(grep -c ERROR "$OUT/$name.log") errors, first: $(grep -m1 ERROR "$OUT/$name.log")"
    fi
}

mutate ecc_word_bit    fmi_loader.v    's/\.addr  ({pointer\[3:0\], word_phase\[1\]})/.addr  ({pointer[3:0], word_phase[0]})/'
mutate march_expect    fmi_loader.v    's/wire expect_ones    = element == 3.d2 || element == 3.d4;/wire expect_ones    = element == 3'"'"'d2;/'
mutate drain_one_cycle fmi_core_regs.v 's/drained \& (drain_cycles == 2.d3)/drained/'
mutate behind_close    fmi_loader.v    's/close_match <= !selftest_pending;/close_match <= 1'"'"'b1;/'
mutate valid_kept      fmi_core_regs.v 's/(load_mode \&\& loader_busy \&\& !busy_before)/1'"'"'b0/'

[ "$missed" -eq 0 ]
