#!/bin/sh
# ============================================================================
# mutants.sh : run the intake testbench on deliberately broken copies
# ============================================================================
set -u
build=$1
here=$(cd "$(dirname "$0")" && pwd)
rtl=$here/../../../rtl
missed=0

# file | original text | broken text
cat > "$build/mutants.txt" <<'LIST'
fmi_intake.v|outstanding != `FMI_RESULT_SLOTS|outstanding != 9'd257
fmi_intake.v|{third[6:0], 1'b0} - 8'd1|{third[6:0], 1'b0} - 8'd2
fmi_intake.v|+ BUFFER_WORDS;|+ BUFFER_WORDS - 1;
fmi_intake.v|byte_value >= cur_length;|byte_value > cur_length;
fmi_intake_bases.v|request_slot, request_pos[6:4]|request_slot, request_pos[7:5]
fmi_intake.v|if (free_a == free_b)|if (free_a != free_b)
LIST

number=0
while IFS='|' read -r file original broken; do
    number=$((number + 1))
    dir=$build/mutant_$number
    rm -rf "$dir"
    mkdir -p "$dir"
    cp "$rtl"/fmi_defs.vh "$rtl"/fmi_intake.v "$rtl"/fmi_intake_bases.v "$dir"/
    python3 - "$dir/$file" "$original" "$broken" <<'PY' || { echo "mutant $number: text not found"; missed=1; continue; }
import sys
path, original, broken = sys.argv[1:]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(original, broken))
PY
    iverilog -g2012 -I"$dir" -o "$dir/tb.vvp" "$here/tb_intake.v" "$dir/fmi_intake.v" "$dir/fmi_intake_bases.v" || { echo "mutant $number: does not build"; missed=1; continue; }
    vvp -n "$dir/tb.vvp" +cases="$build/cases" > "$dir/sim.log" 2>&1
    first=$(grep -m1 "^ERROR" "$dir/sim.log")
    if grep -q "^TB_INTAKE FAIL" "$dir/sim.log"; then
        echo "mutant $number caught ($file: $broken): $first"
    else
        echo "mutant $number MISSED ($file: $broken)"
        missed=1
    fi
done < "$build/mutants.txt"

exit $missed
