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
CASES = os.path.join(ROOT, "tests", "cases", "rate")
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

# Logs of the CI pin-level run (500 mixed reads, 49,035 lines), the failure
# line that must appear, none for the good log
LOG_CASES = (
    ("pins_good.log", None),
    ("pins_no_convergence.log", "unparsed simulator line"),
    ("pins_truncated.log", "DONE lines"),
    ("pins_below_target.log", "below the target"),
    ("pins_rx_drop.log", "counter reg_rx_drop_fifo"),
)
LOG_READS = 500
LOG_LINES = 49035


def run_rate(build, jobs, name, kind, extra):
    command = [sys.executable, os.path.join(HERE, "rate.py"), "--build", build, "--jobs",
               str(jobs), "--genome-bases", str(rate.SMOKE_GENOME_BASES), "--kind", kind,
               "--count", "500", "--seed", "7", "--name", name] + extra
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def failure_lines(output):
    return [line for line in output.splitlines() if line.startswith(("FAIL", "ERROR"))]


def check_log_case(path, expected):
    stats, found = rate.check_log(open(path).read(), "pins")
    found += rate.check_counters(stats, "pins", LOG_LINES, LOG_READS)
    found += rate.rate_failures(rate.figures(stats, "pins", LOG_READS), "pins")
    if expected is None:
        return not found, found[0] if found else "no failure"
    hits = [text for text in found if expected in text]
    return bool(hits), hits[0] if hits else f"no failure naming {expected!r}"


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


def check_dump(build, jobs, level):
    # a clean run, then its tx dump with one record altered
    name = f"selfcheck-clean-{level}"
    code, output = run_rate(build, jobs, name, "mixed", ["--level", level])
    if code != 0:
        return False, "clean smoke run failed:\n" + output[-2000:]
    folder = os.path.join(build, name)
    replies = (0x13,) if level == "core" else (0x13, 0x01, 0x02)
    ids, status, lines, slots, _ = rate.read_long_predictions(
        os.path.join(folder, "predictions.txt"))
    payloads, problems = rate.tx_frames(os.path.join(folder, "tx.txt"))
    _, mismatches, _, found = rate.compare(payloads, ids, status, lines, slots,
                                           replies=replies)
    if mismatches or problems or found:
        return False, "clean dump compared unequal"

    index = next(i for i, payload in enumerate(payloads) if payload[0] == 0xB0 and
                 payload[1] > 0)
    altered = bytearray(payloads[index])
    altered[8 + 8 + 3] ^= 0x01
    payloads[index] = bytes(altered)
    _, mismatches, _, _ = rate.compare(payloads, ids, status, lines, slots, replies=replies)
    if len(mismatches) != 1:
        return False, f"one altered bound gave {len(mismatches)} mismatches"
    return True, mismatches[0]


def check_long_dump(build, jobs):
    # a clean run with reseeding, then one reseed word altered and the frame
    # retyped as RESULT_BATCH
    name = "selfcheck-clean-reseed"
    code, output = run_rate(build, jobs, name, "repeats", [
        "--reseed-retries", "4", "--rep-limit", "2",
        "--sim", os.path.join(build, "selfcheck-sim-update")])
    if code != 0:
        return [(False, "clean reseeding run failed:\n" + output[-2000:])]
    folder = os.path.join(build, name)
    ids, status, lines, slots, words = rate.read_long_predictions(
        os.path.join(folder, "predictions.txt"))
    payloads, problems = rate.tx_frames(os.path.join(folder, "tx.txt"))
    _, mismatches, _, found = rate.compare(payloads, ids, status, lines, slots, words)
    if mismatches or problems or found:
        return [(False, "clean reseeding dump compared unequal")]

    results = []
    index = next(i for i, payload in enumerate(payloads) if payload[0] == 0xB1)
    altered = bytearray(payloads[index])
    altered[8 + 32 + 3] ^= 0x01
    _, mismatches, _, _ = rate.compare(payloads[:index] + [bytes(altered)] +
                                       payloads[index + 1:], ids, status, lines, slots, words)
    results.append((len(mismatches) == 1, f"altered reseed word: "
                    f"{mismatches[0] if mismatches else 'no mismatch'}"))
    retyped = bytearray(payloads[index])
    retyped[0] = 0xB0
    _, _, _, found = rate.compare(payloads[:index] + [bytes(retyped)] + payloads[index + 1:],
                                  ids, status, lines, slots, words)
    hits = [text for text in found if "records in a frame of type 0xb0" in text]
    results.append((bool(hits), f"long records in a RESULT_BATCH: "
                    f"{hits[0] if hits else 'no failure'}"))
    return results


def check_reseed_figures():
    # counters and the two rate bounds of the field upgrade on made-up figures
    results = []
    found = rate.check_counters({"reg_reseeds_a": 3, "reg_reseeds_b": 4,
                                 "reg_reads_released": 1}, "core", 0, 1, model_retries=8)
    hits = [text for text in found if "RESEEDS_A + RESEEDS_B" in text]
    results.append((bool(hits), f"retry counters one short: "
                    f"{hits[0] if hits else 'no failure'}"))
    found = rate.rate_failures({"lines_per_second": 90e6, "reads_per_second": 155_000},
                               "core", "worst")
    hits = [text for text in found if "worst reads/s" in text]
    results.append((bool(hits), f"worst reads below the bound: "
                    f"{hits[0] if hits else 'no failure'}"))
    found = rate.rate_failures({"lines_per_second": 90e6, "slots_full_cycles": 0},
                               "core", "fillstall")
    hits = [text for text in found if "256 slots" in text]
    results.append((bool(hits), f"fill-and-stall without a full buffer: "
                    f"{hits[0] if hits else 'no failure'}"))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "rate"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    build = os.path.abspath(args.build)

    failures = 0
    for level in ("core", "pins"):
        caught, text = check_dump(build, args.jobs, level)
        print(f"{'caught' if caught else 'MISSED'}  altered {level} tx dump: {text}")
        failures += not caught

    for hit, text in check_long_dump(build, args.jobs) + check_reseed_figures():
        print(f"{'caught' if hit else 'MISSED'}  {text}")
        failures += not hit

    for name, expected in LOG_CASES:
        path = os.path.join(CASES, name)
        if not os.path.exists(path):
            print(f"MISSED  {name}: no such case in tests/cases/rate")
            failures += 1
            continue
        hit, text = check_log_case(path, expected)
        print(f"{'passed' if hit and expected is None else 'caught' if hit else 'MISSED'}  "
              f"{name}: {text}")
        failures += not hit

    code, output = run_rate(build, args.jobs, "selfcheck-twoline", "twoline", [])
    found = [line for line in failure_lines(output) if "not most steps" in line]
    print(f"{'caught' if code != 0 and found else 'MISSED'}  twoline on the CI index: "
          f"{found[0] if found else 'no failure'}")
    failures += not (code != 0 and found)

    code, output = run_rate(build, args.jobs, "selfcheck-timeout", "mixed",
                            ["--level", "pins", "--wall-limit", "5"])
    found = [line for line in failure_lines(output) if "wall time" in line]
    print(f"{'caught' if code != 0 and found else 'MISSED'}  pin run stopped after 5 s: "
          f"{found[0] if found else 'no failure'}")
    failures += not (code != 0 and found)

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
        lines = failure_lines(output)
        found = [line for line in lines if expected in line]
        hit = code != 0 and bool(found)
        print(f"{'caught' if hit else 'MISSED'}  {name}: "
              f"{found[0] if found else lines[0] if lines else 'no failure'}")
        failures += not hit

    print(f"selfcheck: {'passed' if failures == 0 else f'{failures} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
