#!/bin/sh
# ============================================================================
# mutants.sh : broken copies that the loader testbench must catch
# ============================================================================
set -u

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
OUT=${OUT:-$ROOT/build/loader}/mutants
JOBS=${MUTANT_JOBS:-4}
missed=0
mkdir -p "$OUT"
: > "$OUT/list"

mutate() {
    name=$1 file=$2 expression=$3
    rm -rf "$OUT/$name" "$OUT/$name.log"
    mkdir -p "$OUT/$name/rtl"
    cp "$ROOT"/rtl/*.v "$ROOT"/rtl/*.vh "$OUT/$name/rtl/"
    sed -i "$expression" "$OUT/$name/rtl/$file"
    if cmp -s "$ROOT/rtl/$file" "$OUT/$name/rtl/$file"; then
        echo "$name: mutation did not apply"
        missed=$((missed + 1))
        return
    fi
    echo "$name" >> "$OUT/list"
}

mutate ecc_word_bit    fmi_loader.v    's/\.addr  ({pointer\[3:0\], word_phase\[1\]})/.addr  ({pointer[3:0], word_phase[0]})/'
mutate march_expect    fmi_loader.v    's/wire expect_ones    = element == 3.d2 || element == 3.d4;/wire expect_ones    = element == 3'"'"'d2;/'
mutate drain_one_cycle fmi_core_regs.v 's/drained \& (drain_cycles == 2.d3)/drained/'
mutate behind_close    fmi_loader.v    's/close_match <= !selftest_pending;/close_match <= 1'"'"'b1;/'
mutate valid_kept      fmi_core_regs.v 's/(load_mode \&\& loader_busy \&\& !busy_before)/1'"'"'b0/'
mutate settings_unfolded fmi_loader.v  's/state          <= S_SETTINGS;/state          <= S_COMPARE;/'
mutate selftest_counted fmi_loader.v   's/wire \[20:0\] march_addr = {pointer, march_phase != 2.d1};/wire [20:0] march_addr = {pointer, march_phase == 2'"'"'d2};/'
mutate setting_in_scan fmi_core_regs.v 's/(!settled_load || loader_busy)/!settled_load/'
mutate setting_keeps_valid fmi_core_regs.v 's/write_start || write_setting ||/write_start ||/'
mutate read_across_reset fmi_core_regs.v 's/creg_status <= (!held_write \&\& rst) ? ST_REFUSED : held_status;/creg_status <= held_status;/'
mutate reseed_limit    fmi_core_regs.v 's/creg_wdata\[2:0\] > 3.d4/creg_wdata[2:0] > 3'"'"'d5/'
mutate reseed_core_reset fmi_core_regs.v 's/^\( *\)if (rst_global)$/\1if (rst_global || rst)/'
mutate retry_swapped   fmi_core_regs.v 's/{ev_retry, golden_events}/{ev_retry[0], ev_retry[1], golden_events}/'
mutate golden_reseed   fmi_core_regs.v 's/assign is_writable    = is_golden;/assign is_writable    = is_golden || creg_addr == 8'"'"'h2C;/'
mutate skid_lost       fmi_loader.v    's/cmd_valid  <= skid_valid | issue;/cmd_valid  <= issue;/'
mutate skid_overrun    fmi_loader.v    's/issue_left != 21.d0 \&\& cmd_free;/issue_left != 21'"'"'d0;/'
mutate skid_half_rate  fmi_loader.v    's/wire cmd_free    = ~skid_valid;/wire cmd_free    = ~cmd_valid;/'

# testbench runs side by side
xargs -P "$JOBS" -I{} sh -c 'RTL="$1/$3/rtl" OUT="$1/$3" "$2/run.sh" verilator > "$1/$3.log" 2>&1' \
    sh "$OUT" "$HERE" {} < "$OUT/list"

# A failure line of the testbench counts, a build error does not.
while read -r name; do
    if grep -q "TB RESULT: FAIL" "$OUT/$name.log"; then
        echo "$name: caught, $(grep -c ERROR "$OUT/$name.log") errors, first: $(grep -m1 ERROR "$OUT/$name.log")"
    else
        echo "$name: MISSED, see $OUT/$name.log"
        missed=$((missed + 1))
    fi
done < "$OUT/list"

[ "$missed" -eq 0 ]
