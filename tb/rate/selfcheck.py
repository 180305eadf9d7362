#!/usr/bin/env python3
# ============================================================================
# selfcheck.py : rate harness checks against planted faults
# ============================================================================
import argparse
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, HERE)

sys.dont_write_bytecode = True
import rate  # noqa: E402

# file, text, replacement, the failure line that must appear
MUTANTS = {
    "line_strobe": (
        "fmi_bank.v",
        "ev_line           <= line_valid & ~line_mnt;",
        "ev_line           <= line_valid & ~line_mnt & ~line_lane;",
        "ev_line total"),
    "record_lines": (
        "fmi_result.v",
        "res_lines[grant_index * 16 +: 16],",
        "res_lines[grant_index * 16 +: 16] ^ 16'd1,",
        "result mismatches"),
    "release_hang": (
        "fmi_result.v",
        "if (res_valid[candidate]) begin",
        "if (res_valid[candidate] && candidate != 3'd1) begin",
        "HANG"),
    "fixed_alternation": (
        "fmi_bank.v",
        "assign grant[0] = lanes_open & req_valid[0] & (~req_valid[1] | last_lane);\n"
        "    assign grant[1] = lanes_open & req_valid[1] & (~req_valid[0] | ~last_lane);",
        "reg turn = 1'b0;\n"
        "    always @(posedge clk_core) turn <= ~turn;\n"
        "    assign grant[0] = lanes_open & req_valid[0] & turn;\n"
        "    assign grant[1] = lanes_open & req_valid[1] & ~turn;",
        "below the target"),
}


def run_rate(build, jobs, name, kind, extra):
    command = [sys.executable, os.path.join(HERE, "rate.py"), "--build", build, "--jobs",
               str(jobs), "--genome-bases", str(rate.SMOKE_GENOME_BASES), "--kind", kind,
               "--count", "500", "--seed", "7", "--name", name] + extra
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def make_mutant(build, name, file, text, replacement):
    rtl = os.path.join(build, "mutants", name, "rtl")
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    path = os.path.join(rtl, file)
    source = open(path).read()
    if source.count(text) != 1:
        return None
    with open(path, "w") as handle:
        handle.write(source.replace(text, replacement))
    return rtl


def check_dump(build, jobs):
    # a clean run, then its tx dump with one record altered
    code, output = run_rate(build, jobs, "selfcheck-clean", "mixed", [])
    if code != 0:
        return False, "clean smoke run failed:\n" + output[-2000:]
    folder = os.path.join(build, "selfcheck-clean")
    ids, status, lines, slots = rate.read_predictions(os.path.join(folder, "predictions.txt"))
    payloads, problems = rate.tx_frames(os.path.join(folder, "tx.txt"))
    _, mismatches, _, found = rate.compare(payloads, ids, status, lines, slots)
    if mismatches or problems or found:
        return False, "clean dump compared unequal"

    index = next(i for i, payload in enumerate(payloads) if payload[0] == 0xB0 and
                 payload[1] > 0)
    altered = bytearray(payloads[index])
    altered[8 + 8 + 3] ^= 0x01
    payloads[index] = bytes(altered)
    _, mismatches, _, _ = rate.compare(payloads, ids, status, lines, slots)
    if len(mismatches) != 1:
        return False, f"one altered bound gave {len(mismatches)} mismatches"
    return True, mismatches[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "rate"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    build = os.path.abspath(args.build)

    failures = 0
    caught, text = check_dump(build, args.jobs)
    print(f"{'caught' if caught else 'MISSED'}  altered tx dump: {text}")
    failures += not caught

    code, output = run_rate(build, args.jobs, "selfcheck-exact150", "exact150",
                            ["--require-rate"])
    print(f"{'passed' if code == 0 else 'FAILED'}  exact150 on the CI index at the target")
    failures += code != 0

    for name, (file, text, replacement, expected) in MUTANTS.items():
        rtl = make_mutant(build, name, file, text, replacement)
        if rtl is None:
            print(f"MISSED  {name}: its line is gone from rtl/{file}")
            failures += 1
            continue
        kind = "exact150" if name == "fixed_alternation" else "mixed"
        extra = ["--rtl", rtl, "--sim", os.path.join(build, "mutants", name, "sim")]
        if name == "fixed_alternation":
            extra.append("--require-rate")
        code, output = run_rate(build, args.jobs, f"selfcheck-{name}", kind, extra)
        lines = [line for line in output.splitlines() if line.startswith(("FAIL", "ERROR"))]
        found = [line for line in lines if expected in line]
        hit = code != 0 and bool(found)
        print(f"{'caught' if hit else 'MISSED'}  {name}: "
              f"{found[0] if found else lines[0] if lines else 'no failure'}")
        failures += not hit

    print(f"selfcheck: {'passed' if failures == 0 else f'{failures} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
