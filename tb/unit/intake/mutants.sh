#!/bin/bash
# ============================================================================
# mutants.sh : run the intake testbench on deliberately broken copies
# ============================================================================
set -u
build=$1
here=$(cd "$(dirname "$0")" && pwd)
rtl=$here/../../../rtl
missed=0

# file | original text | broken text | build (1 with reseeding)
cat > "$build/mutants.txt" <<'LIST'
fmi_intake.v|outstanding != `FMI_RESULT_SLOTS|outstanding != 9'd257
fmi_intake.v|{third[6:0], 1'b0} - 8'd1|{third[6:0], 1'b0} - 8'd2
fmi_intake.v|+ BUFFER_WORDS;|+ BUFFER_WORDS - 1;
fmi_intake.v|byte_value >= cur_length;|byte_value > cur_length;
fmi_intake_bases.v|request_slot, request_pos[6:4]|request_slot, request_pos[7:5]
fmi_intake.v|if (free_a == free_b)|if (free_a != free_b)
fmi_intake.v|(empty_seen && decided == 2'b00)|(empty_seen && !decided[0])|1
fmi_intake.v|(empty_seen && decided == 2'b00)|empty_seen|1
fmi_intake.v|assign admit_open = rec_long == level|assign admit_open = rec_long == 1'b0|1
fmi_intake.v|assign admit_open = rec_long == level|assign admit_open = 1'b1|1
fmi_intake.v|fields <= {rec_retries,|fields <= {reseed_retries,|1
fmi_intake.v|level      <= 1'b0;|level      <= level;|1
fmi_intake.v|level  <= rec_long;|level  <= !level;|1
fmi_intake.v|rec_window_seed1[15:14], rec_window_seed0[15:14]}|rec_window_seed0[15:14], rec_window_seed1[15:14]}|1
fmi_intake.v|empty_seen <= result_empty;|empty_seen <= 1'b1;|1
fmi_intake.v|assign admit_open   = 1'b1;|assign admit_open   = result_empty;|0
fmi_intake.v|assign desc_reseed  = 7'd0;|assign desc_reseed  = 7'd4;|0
fmi_intake.v|(ap_state == AP_ID && slot_free)|(ap_state == AP_ID && outstanding - {8'd0, rec_valid && !admit_open} != `FMI_RESULT_SLOTS)|1
fmi_intake.v|cur_slot <= admitted[7:0];|cur_slot <= admitted[7:0] - {7'd0, rec_valid};|1
LIST

# one broken copy: patch, build, run
run_mutant() {
    number=$1 file=$2 original=$3 broken=$4 reseed=${5:-0}
    dir=$build/mutant_$number
    cases=$build/cases
    [ "$reseed" = 1 ] && cases=$build/cases_reseed
    rm -rf "$dir"
    mkdir -p "$dir"
    cp "$rtl"/fmi_defs.vh "$rtl"/fmi_intake.v "$rtl"/fmi_intake_bases.v "$dir"/
    python3 - "$dir/$file" "$original" "$broken" <<'PY' || { echo "mutant $number: text not found" > "$dir/result"; return; }
import sys
path, original, broken = sys.argv[1:]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(original, broken))
PY
    iverilog -g2012 -P tb_intake.RESEED="$reseed" -I"$dir" -o "$dir/tb.vvp" "$here/tb_intake.v" \
        "$dir/fmi_intake.v" "$dir/fmi_intake_bases.v" || { echo "mutant $number: does not build" > "$dir/result"; return; }
    vvp -n "$dir/tb.vvp" +cases="$cases" > "$dir/sim.log" 2>&1
    first=$(grep -m1 "^ERROR" "$dir/sim.log")
    if grep -q "^TB_INTAKE FAIL" "$dir/sim.log"; then
        echo "mutant $number caught ($file: $broken): $first" > "$dir/result"
    else
        echo "mutant $number MISSED ($file: $broken)" > "$dir/result"
    fi
}

# mutants side by side
number=0
while IFS='|' read -r file original broken reseed; do
    number=$((number + 1))
    while [ "$(jobs -rp | wc -l)" -ge "${MUTANT_JOBS:-3}" ]; do
        wait -n
    done
    run_mutant "$number" "$file" "$original" "$broken" "$reseed" &
done < "$build/mutants.txt"
wait

count=$(wc -l < "$build/mutants.txt")
for number in $(seq "$count"); do
    line=$(cat "$build/mutant_$number/result" 2> /dev/null || echo "mutant $number: no result")
    echo "$line"
    case "$line" in
        *" caught "*) ;;
        *) missed=1 ;;
    esac
done

exit $missed
