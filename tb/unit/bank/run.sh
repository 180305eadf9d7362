#!/bin/sh
# Unit tests of the bank controller, its ECC and the shared tables.
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD:-$root/build/bank}/sim
rtl=${RTL:-$root/rtl}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.vvp

run() {
    name=$1
    shift
    if iverilog -g2012 -Wall -I "$rtl" -o "$out/$name.vvp" "$@" 2> "$out/$name.build"; then
        vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
    fi
    grep -E "^(PASS|FAIL)|miscorrected" "$out/$name.log" 2> /dev/null
}

run tb_secded "$here/tb_secded.v" "$rtl/fmi_secded.v"
run tb_bank "$here/tb_bank.v" "$here/sram_model.v" "$root/tb/prims/ecp5_sim.v" \
    "$rtl/fmi_bank.v" "$rtl/fmi_sram_io.v" "$rtl/fmi_secded.v"
run tb_tables "$here/tb_tables.v" "$rtl/fmi_tables.v"

# A bench that did not build or did not reach its summary line fails.
passed=0
failed=0
for name in tb_secded tb_bank tb_tables; do
    summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/$name.log" 2> /dev/null | tail -1)
    if [ -z "$summary" ]; then
        echo "FAIL $name did not complete, see $out/$name.build and $out/$name.log"
        failed=$((failed + 1))
    else
        passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
        failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
