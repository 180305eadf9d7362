#!/usr/bin/env bash
# ============================================================================
# run.sh : check the result-ordering Murphi models
# ============================================================================
# Usage: run.sh [--mutants]

set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
build="${BUILD_DIR:-$here/../../build/result/murphi}"
limit_seconds="${MODEL_TIMEOUT:-300}"
mkdir -p "$build"

for tool in rumur cc timeout; do
    command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# Compile and run one model; sets outcome to pass, error or timeout.
check_model() {
    local source="$1" name="$2"
    local log="$build/$name.log"

    rumur --threads 2 --value-type int32_t --output "$build/$name.c" "$source" \
        > "$build/$name.rumur.log" 2>&1 || { echo "FAIL: rumur could not translate $name"; cat "$build/$name.rumur.log"; exit 1; }
    cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
        > "$build/$name.cc.log" 2>&1 || { echo "FAIL: $name did not compile"; exit 1; }

    local start=$SECONDS status=0
    timeout "$limit_seconds" "$build/$name" > "$log" 2>&1 || status=$?
    elapsed=$((SECONDS - start))
    explored="$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')"

    if [ "$status" -eq 124 ]; then
        outcome=timeout
    elif [ "$status" -eq 0 ] && grep -q "No error found" "$log" && [ -n "$explored" ]; then
        outcome=pass
    else
        outcome=error
    fi
}

# First error message of a verifier log, or its failed liveness property.
first_error() {
    awk '/error trace for the error/ { grab = 1; next }
         grab && NF { sub(/^[ \t]+/, ""); print; exit }
         /liveness property/ && /violated/ { sub(/^[ \t]+/, ""); print; exit }' "$1"
}

failures=0

# ---------------------------------------------------------------- models ----
for model in result_messages result_pipeline reseed_messages reseed_pipeline; do
    check_model "$here/$model.m" "$model"
    case "$outcome" in
        pass)    echo "PASS $model: $explored (${elapsed} s)" ;;
        timeout) echo "FAIL $model: no result within ${limit_seconds} s"; failures=$((failures + 1)) ;;
        *)       echo "FAIL $model: $(grep -m1 -A2 'error trace for the error' "$build/$model.log" | tail -1 | sed 's/^[[:space:]]*//')"
                 echo "     log: $build/$model.log"; failures=$((failures + 1)) ;;
    esac
done

# --------------------------------------------------------------- mutants ----
# Each planted fault must be caught with the expected message.
# Each line: model, mutant name, text to replace, replacement and expected
# message, separated by a tilde. A fault shown to be equivalent expects
# "=equivalent" and must pass, so that it is shown again on every run. The
# expected message is a grep pattern, because with two threads the first
# violation found differs from run to run when a fault breaks two checks.
mutants() {
cat <<'EOF'
result_messages~probe ignores host total~  t_latest := serial_max(t_latest, m.total);\n  if m.kind = PROBE then\n    probe_pending := true;\n  else\n~  if m.kind = PROBE then\n    probe_pending := true;\n  else\n    t_latest := serial_max(t_latest, m.total);\n~host always gets every result
result_messages~limit ignores buffered words~t_latest + BUFFER_WORDS + TOTAL_MOD - buffered~t_latest + BUFFER_WORDS + TOTAL_MOD~does not fit the buffer
result_messages~admission ignores release count~  buffered > 0 & intake_held < SLOTS~  buffered > 0~still owned
result_messages~release skips a slot~  head := next_slot(head);\n  intake_held~  head := next_slot(next_slot(head));\n  intake_held~admission order
result_pipeline~fetch issued one word early~(phase = RESULT_RECORD & word = RECORD_WORDS - 1)~(phase = RESULT_RECORD & word = 0)~before its store read
result_pipeline~store read in the fetch cycle~(phase = RESULT_RECORD & word = RECORD_WORDS - 2)~(phase = RESULT_RECORD & word = RECORD_WORDS - 1)~before its store read
result_pipeline~store read on every record word~(phase = RESULT_RECORD & word = RECORD_WORDS - 2)~phase = RESULT_RECORD~before the result was written
result_pipeline~store read not stalled by tx_ready~  store_read := advance & remaining > 0~  store_read := remaining > 0~overwrote a record
result_pipeline~scan runs into the head slot~  scan_step := done[slot_of(scan)] & ready != SLOTS;~  scan_step := done[slot_of(scan)];~scan never passes
result_pipeline~done bit kept after fetch~    done[head_slot] := false;\n~\n~ownership
result_pipeline~flush timer missing~                | (ready > 0 & timer = FLUSH_CYCLES)\n~~flush time
reseed_messages~hold dropped~    & (waiting.long = long_records | (empty_flag & flag_current))\n~~held records are of the level's kind
reseed_messages~empty flag taken before the admission arrives~  if !adm_valid then\n    flag_current := true;\n  end;~  flag_current := true;~held records are of the level's kind
reseed_messages~empty ignores the open frame~  return held = 0 & frame.count = 0;~  return held = 0;~open frame is of the level's kind
reseed_messages~probe frame typed by the level~    to_host.long := false;~    to_host.long := long_records;~without records sent as RESULT_RESEED
reseed_messages~record kind sampled per record~  frame.long_record[frame.count] := long_records;~  frame.long_record[frame.count] := result[head].long;~=equivalent
reseed_pipeline~hold dropped~  return rec_valid & quiet > 0\n         & (rec_long = long_records | (empty_q & quiet >= QUIET_CYCLES));~  return rec_valid & quiet > 0;~held records are of the level's kind
reseed_pipeline~one quiet cycle after an admission~  QUIET_CYCLES: 2;~  QUIET_CYCLES: 1;~held records are of the level's kind
reseed_pipeline~empty ignores the open frame~  empty := admitted = head & phase = IDLE & !tx_valid;~  empty := admitted = head;~record length changed inside a record\|last flag wrong on record
reseed_pipeline~fetch at the last word of a short record~              | (phase = RESULT_RECORD & word = words - 1));~              | (phase = RESULT_RECORD & word = SHORT_WORDS - 1));~record fetched before its store read
reseed_pipeline~long frames take the short limit~  return long ? LONG_FRAME : SHORT_FRAME;~  return SHORT_FRAME;~more records than its kind allows
reseed_pipeline~empty frame typed by the level~        next_long := long_records & frame_count > 0;~        next_long := long_records;~without records sent as RESULT_RESEED
reseed_pipeline~RESULT_RESEED frames keep the frame number~      sequence := (sequence + 1) % SEQ_MOD;~      if !next_long then sequence := (sequence + 1) % SEQ_MOD; end;~frame number out of sequence
reseed_pipeline~record length sampled per record~  words := record_words(long_records);~  if phase = RESULT_RECORD then\n    words := record_words(record_long);\n  else\n    words := SHORT_WORDS;\n  end;~=equivalent
reseed_pipeline~record kind latched from the level at each fetch~    record_long := long_q;~    record_long := long_records;~=equivalent
EOF
}

if [ "${1:-}" = "--mutants" ]; then
    while IFS='~' read -r model name from to expect; do
        mutant="$build/mutant.m"
        python3 - "$here/$model.m" "$mutant" "$from" "$to" <<'PY' || { echo "FAIL mutant '$name': pattern not found once in $model.m"; failures=$((failures + 1)); continue; }
import sys
source, target, old, new = sys.argv[1:5]
old = old.replace("\\n", "\n")
new = new.replace("\\n", "\n")
text = open(source).read()
if text.count(old) != 1:
    sys.exit(1)
open(target, "w").write(text.replace(old, new))
PY
        check_model "$mutant" mutant
        found="$(first_error "$build/mutant.log")"
        if [ "$expect" = "=equivalent" ]; then
            if [ "$outcome" = pass ]; then
                echo "EQUIVALENT $model / $name: $explored"
            else
                echo "FAIL mutant not equivalent: $model / $name ($outcome${found:+: $found})"
                cp "$build/mutant.log" "$build/mutant-$(echo "$name" | tr ' ' '_').log"
                failures=$((failures + 1))
            fi
        elif [ "$outcome" = error ] && echo "$found" | grep -qi -- "$expect"; then
            echo "CAUGHT $model / $name: $found"
        else
            echo "FAIL mutant not caught: $model / $name ($outcome)"
            cp "$build/mutant.log" "$build/mutant-$(echo "$name" | tr ' ' '_').log"
            failures=$((failures + 1))
        fi
    done < <(mutants)
fi

if [ "$failures" -ne 0 ]; then
    echo "models: $failures failure(s)"
    exit 1
fi
echo "models: all checks passed"
