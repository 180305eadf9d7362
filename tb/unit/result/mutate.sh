#!/usr/bin/env bash
# ============================================================================
# mutate.sh : show the result testbench failing on broken RTL copies
# ============================================================================
set -uo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${BUILD:-$root/build/result}/mutants"
jobs="${MUTANT_JOBS:-4}"
mkdir -p "$build"

# Each line: mutant name, text in fmi_result.v, replacement, separated by a tilde.
mutants() {
cat <<'LIST'
fetch one word early~(phase == RESULT_RECORD && last_record))~(phase == RESULT_RECORD && word == last_word - 1'b1))
store read in the fetch cycle~(phase == RESULT_RECORD && word == read_word))~(phase == RESULT_RECORD && last_record))
first store read in the fetch cycle~(phase == RESULT_HEAD0 || (phase == RESULT_RECORD && word == read_word))~(phase == RESULT_HEAD1 || (phase == RESULT_RECORD && word == read_word))
record register loaded by the store read~if (fetch) begin\n            record_id~if (store_read) begin\n            record_id
scan runs into the head slot~done[scan[7:0]] && !ready_count[8]~done[scan[7:0]]
done bit kept after fetch~done[head[7:0]] <= 1'b0;~done[head[7:0]] <= done[head[7:0]];
flush timer too short~flush_timer == FLUSH_CYCLES~flush_timer == 9'd16
res_ready live in reset~(rst || !grant_any) ? 5'd0~(!grant_any) ? 5'd0
last flag one record early~next_last = last_record && remaining == 6'd0;~next_last = last_record && remaining == 6'd1;
reply body order reversed~reply_body[127 - 32 * word[2:0] -: 32]~reply_body[32 * word[2:0] +: 32]
empty ignores the output register~phase == IDLE && !tx_valid_q;~phase == IDLE;
empty frame typed by the level~(long_records && frame_count != 6'd0)~(long_records)
long frames take the short limit~reseed_level ? FRAME_LIMIT_LONG : FRAME_LIMIT~FRAME_LIMIT
long store read in the fetch cycle~reseed_level ? 4'd10 : 4'd6~reseed_level ? 4'd11 : 4'd6
long word 8 shifted~{3'd0, record_result[307:279]}~{3'd0, record_result[306:278]}
seed 2 outcome in seed 1 slot~granted_reseed[54:52],   granted_reseed[25:0]~granted_reseed[114:112], granted_reseed[25:0]
LIST
}

# broken copies
missed=0
copies=()
names=()
while IFS='~' read -r name from to; do
    copy="$build/$(echo "$name" | tr ' ' '_').v"
    rm -f "$copy" "$copy.log" "$copy.status"
    if ! python3 - "$root/rtl/fmi_result.v" "$copy" "$from" "$to" <<'PY'
import sys
source, target, old, new = sys.argv[1:5]
old = old.replace("\\n", "\n")
new = new.replace("\\n", "\n")
text = open(source).read()
if text.count(old) != 1:
    sys.exit(1)
open(target, "w").write(text.replace(old, new))
PY
    then
        echo "MISSED $name: pattern not found once"
        missed=$((missed + 1))
        continue
    fi
    copies+=("$copy")
    names+=("$name")
done < <(mutants)

# testbench runs side by side
printf '%s\n' "${copies[@]}" | xargs -P "$jobs" -I{} sh -c \
    'RANDOM_SEEDS=1 bash "$1/tb/unit/result/run.sh" icarus "$2" > "$2.log" 2>&1; echo $? > "$2.status"' \
    sh "$root" {}

# A mutant counts as caught only on an error line of the testbench, not on
# a build error or the time-out of run.sh.
caught=0
for i in "${!copies[@]}"; do
    copy="${copies[$i]}"
    name="${names[$i]}"
    if [ "$(cat "$copy.status" 2> /dev/null)" = 0 ]; then
        echo "MISSED $name: testbench passed"
        missed=$((missed + 1))
    elif grep -q '^     .*\(ERROR\|FAIL\)' "$copy.log"; then
        echo "CAUGHT $name: $(grep -c '^FAIL' "$copy.log") failing case(s), first: $(grep -m1 -A1 '^FAIL' "$copy.log" | tail -1 | sed 's/^ *//')"
        caught=$((caught + 1))
    else
        echo "MISSED $name: no failing case, see $copy.log"
        missed=$((missed + 1))
    fi
done

echo "mutants: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
