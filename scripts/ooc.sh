#!/usr/bin/env bash
# ============================================================================
# ooc.sh : out-of-context timing of every unit, side by side
# ============================================================================
set -uo pipefail

out=$(realpath -m "${1:-build/ooc}")
mkdir -p "$out"
export TMPDIR=/tmp

# bank with fabric stand-ins for its I/O cells, and the tables
bank() {
    yosys -q -l "$out/bank.yosys.log" -p "read_verilog -Irtl rtl/fmi_bank.v rtl/fmi_secded.v \
        tb/unit/bank/ooc_sram_io.v; synth_ecp5 -nowidelut -top fmi_bank -json $out/bank.json" &&
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$out/bank.json" \
        --out-of-context --freq 89 --placer static --log "$out/bank.log" > /dev/null 2>&1
}

tables() {
    yosys -q -l "$out/tables.yosys.log" -p "read_verilog -Irtl rtl/fmi_tables.v; \
        synth_ecp5 -nowidelut -top fmi_tables -json $out/tables.json" &&
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$out/tables.json" \
        --out-of-context --freq 89 --placer static --log "$out/tables.log" > /dev/null 2>&1
}

bank                                                            > "$out/bank.run" 2>&1 &
tables                                                          > "$out/tables.run" 2>&1 &
make -C tb/unit/lane ooc BUILD="$out/lane"                      > "$out/lane.run" 2>&1 &
make -C tb/unit/intake timing BUILD="$out/intake"               > "$out/intake.run" 2>&1 &
OUT="$out/loader" tb/unit/loader/timing.sh                      > "$out/loader.run" 2>&1 &
tb/unit/result/ooc.sh                                           > "$out/result.run" 2>&1 &
make -C tb/unit/eth ooc BUILD="$out/eth"                        > "$out/eth.run" 2>&1 &
tb/unit/ctrl/ooc.sh "$out/ctrl"                                 > "$out/ctrl.run" 2>&1 &
wait

# the result unit writes its log in a fixed place
cp build/result/synth/nextpnr.log "$out/result.log" 2>/dev/null

# last figure per clock and log, which is the routed one
python3 - "$out" <<'SUMMARY'
import pathlib, re, sys
root = pathlib.Path(sys.argv[1])
pattern = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
# a third faster than each clock, which a full device takes back
targets = {"clk": 89.0, "clk_core": 89.0, "clk_ctrl": 67.0, "clk_rx": 167.0, "clk_tx": 167.0,
           "rxc_raw": 167.0, "clk_sram": 0.0}
failed = 0
for log in sorted(root.rglob("*.log")):
    final = {}
    for line in log.read_text(errors="replace").splitlines():
        match = pattern.search(line)
        if match:
            final[match.group(1)] = match.groups()[1:]
    for clock, (fmax, verdict, target) in sorted(final.items()):
        target = targets.get(clock, float(target))
        verdict = "PASS" if float(fmax) >= target else "FAIL"
        failed += verdict != "PASS"
        print("%-40s %-12s %8s MHz  %s at %.0f" % (log.relative_to(root), clock, fmax, verdict, target))
if failed:
    sys.exit("ooc: %d clock figures below target" % failed)
SUMMARY
