#!/bin/sh
# Run the unit benches on broken copies of the RTL; each copy must fail.
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
base=${BUILD:-$root/build/bank}/mutants
rm -rf "$base"
caught=0
missed=0

mutant() {
    name=$1
    file=$2
    from=$3
    to=$4
    dir=$base/$name
    mkdir -p "$dir/rtl"
    cp "$root"/rtl/*.v "$root"/rtl/*.vh "$dir/rtl/"
    if ! grep -qF "$from" "$dir/rtl/$file"; then
        echo "FAIL mutant $name: line not found"
        missed=$((missed + 1))
        return
    fi
    python3 - "$dir/rtl/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
PY
    if BUILD=$dir RTL=$dir/rtl "$here/run.sh" > "$dir/run.log" 2>&1; then
        echo "FAIL mutant $name survived"
        missed=$((missed + 1))
    else
        echo "PASS mutant $name caught: $(tail -1 "$dir/run.log")"
        caught=$((caught + 1))
    fi
}

mutant fixed_alternation fmi_bank.v \
    "(~req_valid[1] | last_lane)" "last_lane"
mutant address_column fmi_secded.v \
    "{8'h55, 8'hC0, 8'h30, 8'h0C, 8'h03}" "{8'h55, 8'hC0, 8'h30, 8'h0C, 8'h01}"
mutant no_turnaround_gap fmi_bank.v \
    "(mnt_write ? ~issue_read : ~issue_write)" "1'b1"
mutant tag_unchecked fmi_bank.v \
    "uncorrectable0 | uncorrectable1 | tag_mismatch" "uncorrectable0 | uncorrectable1"
mutant table_port_b fmi_tables.v \
    "load_mode ? tbl_addr[10:0] : sb_addr_b" "tbl_addr[10:0]"

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
