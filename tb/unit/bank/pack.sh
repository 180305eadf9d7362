#!/bin/sh
# Pack one SRAM I/O block on real pins and reject conflicting I/O clocks.
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD:-$root/build/bank}/pack
io=${SRAM_IO:-$root/rtl/fmi_sram_io.v}
mkdir -p "$out"
export TMPDIR=/tmp

python3 "$here/pack_pins.py" "$out/pack_top.lpf" || exit 1
yosys -q -l "$out/synth.log" \
    -p "read_verilog $io $here/pack_top.v; synth_ecp5 -nowidelut -top pack_top -json $out/pack_top.json" \
    > /dev/null 2>&1 || { echo "FAIL synthesis, see $out/synth.log"; exit 1; }
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$out/pack_top.json" \
    --lpf "$out/pack_top.lpf" --pack-only > "$out/pack.log" 2>&1
status=$?

if grep -q "conflicting clocks" "$out/pack.log"; then
    grep "conflicting clocks" "$out/pack.log" | head -3
    echo "FAIL I/O cells with conflicting clocks"
    exit 1
fi
if [ $status -ne 0 ]; then
    grep -E "ERROR" "$out/pack.log" | head -5
    echo "FAIL nextpnr exited with $status, see $out/pack.log"
    exit 1
fi
grep -E "IOLOGIC|TRELLIS_IO|EHXPLLL" "$out/pack.log" | head -5
echo "PASS one SRAM I/O block packs"
