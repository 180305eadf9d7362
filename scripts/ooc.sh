#!/usr/bin/env bash
# ============================================================================
# ooc.sh : out-of-context timing of every unit, side by side
# ============================================================================
set -uo pipefail

# last figure per clock and log, which is the routed one
summarize() {
    python3 - "$1" <<'SUMMARY'
import pathlib, re, sys
root = pathlib.Path(sys.argv[1])
pattern = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")

# a third faster than each clock, which a full device takes back
targets = {"clk": 89.0, "clk_core": 89.0, "clk_ctrl": 67.0, "clk_rx": 167.0, "clk_tx": 167.0,
           "rxc_raw": 167.0, "clk_sram": 178.0}
logs = {"bank": ["bank.log"], "tables": ["tables.log"],
        "lane": ["lane/lane0.pnr.log", "lane/lane1.pnr.log", "lane/lane1r.pnr.log"],
        "intake": ["intake/timing/nextpnr.log"],
        "loader": ["loader/fmi_loader.pnr.log", "loader/fmi_core_regs.pnr.log"],
        "result": ["result/synth/nextpnr-1.log"],
        "eth": ["eth/ooc/nextpnr_1.log", "eth/ooc/nextpnr_2.log", "eth/ooc/nextpnr_3.log"],
        "ctrl": ["ctrl/ooc_ctrl_pnr.log", "ctrl/ooc_reset_pnr.log"],
        "update": ["update/fmi_intake.log", "update/fmi_core_regs.log",
                   "update/fmi_result-1.log", "update/fmi_result-2.log"]}

print("commit %s" % (root / "commit.txt").read_text().strip())
failed = 0
for unit, names in logs.items():
    status = root / ("%s.status" % unit)
    code = status.read_text().strip() if status.exists() else "missing"
    if code != "0":
        failed += 1
        print("%-40s %-12s %8s      FAIL  exit status %s, see %s.run" % (unit, "-", "-", code, unit))
    for name in names:
        log = root / name
        final = {}
        if log.exists():
            for line in log.read_text(errors="replace").splitlines():
                match = pattern.search(line)
                if match:
                    final[match.group(1)] = float(match.group(2))
        if not final:
            failed += 1
            print("%-40s %-12s %8s      FAIL  no routed figure" % (name, "-", "-"))
        for clock, fmax in sorted(final.items()):
            target = targets.get(clock)
            verdict = "PASS" if target is not None and fmax >= target else "FAIL"
            failed += verdict != "PASS"
            print("%-40s %-12s %8.2f MHz  %s at %s" % (name, clock, fmax, verdict,
                                                       "%.0f" % target if target else "no target"))
if failed:
    sys.exit("ooc: %d units or clock figures failed" % failed)
print("ooc: every unit meets its target")
SUMMARY
}

# planted logs: the good folder must pass, every bad one must fail
self_test() {
    local cases=tests/cases/flow/ooc status=0 case verdict
    [ -d "$cases/good" ] || { echo "self-test ooc FAIL  no cases in $cases"; return 1; }
    for case in "$cases"/*/; do
        case=${case%/}
        if summarize "$case" > /dev/null 2>&1; then verdict=pass; else verdict=fail; fi
        if { [ "${case##*/}" = good ] && [ $verdict = pass ]; } ||
           { [ "${case##*/}" != good ] && [ $verdict = fail ]; }; then
            echo "self-test ooc ${case##*/} $verdict PASS"
        else
            echo "self-test ooc ${case##*/} $verdict FAIL"
            status=1
        fi
    done
    return $status
}

case "${1:-}" in
    --self-test) self_test; exit ;;
    --summary)   summarize "${2:?output folder}"; exit ;;
esac

out=$(realpath -m "${1:-build/ooc}")
slots=${JOBS:-4}
rm -rf "$out"
mkdir -p "$out"
export TMPDIR=/tmp

# COMMIT names the source when the tree is not a git checkout
if [ -n "${COMMIT:-}" ]; then
    commit=$COMMIT
else
    commit=$(git rev-parse --short HEAD)
    git diff --quiet HEAD -- rtl tb scripts || commit="$commit with uncommitted changes"
fi
echo "$commit" > "$out/commit.txt"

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

# the units that reseeding changes, as built in the update image (the seed
# lane's own runs include it). The intake and the register file are placed
# on one thread with the committed seed 1. Without --seed nextpnr takes
# another seed, on which the update intake reaches 86.11 MHz on one thread
# or several; seeds 1, 2 and 3 give 96.14, 97.81 and 97.80 MHz (README,
# known issues).
update() {
    local unit sources seed
    mkdir -p "$out/update"
    for unit in fmi_intake fmi_core_regs fmi_result; do
        case $unit in
            fmi_intake) sources="rtl/fmi_intake.v rtl/fmi_intake_bases.v" ;;
            *)          sources="rtl/$unit.v" ;;
        esac
        yosys -q -l "$out/update/$unit.yosys.log" -p "read_verilog -Irtl $sources; \
            chparam -set RESEED 1 $unit; synth_ecp5 -nowidelut -top $unit \
            -json $out/update/$unit.json" || return 1
    done
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$out/update/fmi_intake.json" \
        --out-of-context --freq 89 --placer static --threads 1 --seed 1 --log "$out/update/fmi_intake.log" \
        > /dev/null 2>&1
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$out/update/fmi_core_regs.json" \
        --out-of-context --freq 89 --placer static --threads 1 --seed 1 --log "$out/update/fmi_core_regs.log" \
        > /dev/null 2>&1
    for seed in 1 2; do
        nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$out/update/fmi_result.json" \
            --out-of-context --freq 89 --placer static --seed $seed \
            --log "$out/update/fmi_result-$seed.log" > /dev/null 2>&1
    done
}

# A unit takes as many slots as it runs nextpnr at once, and its exit status
# is written beside its output, because wait -n does not say which job ended.
declare -A weights
in_use() {
    local total=0 pid
    for pid in "${!weights[@]}"; do
        if kill -0 "$pid" 2>/dev/null; then
            total=$((total + weights[$pid]))
        else
            unset "weights[$pid]"
        fi
    done
    echo "$total"
}

start() {
    local name=$1 weight=$2
    shift 2
    while [ "$(in_use)" -gt 0 ] && [ $(( $(in_use) + weight )) -gt "$slots" ]; do
        wait -n
    done
    ( "$@" > "$out/$name.run" 2>&1; echo $? > "$out/$name.status" ) &
    weights[$!]=$weight
}

start eth     3 make -C tb/unit/eth ooc BUILD="$out/eth" SEEDS="1 2 3"
start bank    1 bank
start tables  1 tables
start lane    1 make -C tb/unit/lane ooc BUILD="$out/lane"
start intake  1 make -C tb/unit/intake timing BUILD="$out/intake"
start loader  1 env OUT="$out/loader" tb/unit/loader/timing.sh
start result  1 env BUILD="$out/result" tb/unit/result/ooc.sh
start ctrl    1 tb/unit/ctrl/ooc.sh "$out/ctrl"
start update  1 update
wait

summarize "$out"
