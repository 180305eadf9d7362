#!/usr/bin/env python3
# ============================================================================
# fourstate.py : Icarus run of the engine checking for unknowns
# ============================================================================
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import types

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tb", "top"))

import run  # noqa: E402

MONITOR = os.path.join(HERE, "xcheck.sv")

# The case of each image. On the update image every read is retried, so
# each reset meets retries in flight.
CASES = {"golden": "resets_each", "update": "reseed_resets_each"}
IN_FLIGHT = ("core", "rx", "tx")

# The planted unknown: one status LED ball driven as X in a copy of the RTL.
# That run ends shortly after power-up.
PLANT_CASE = "load_mixed"
PLANT_AFTER_NS = 100000
PLANT_FILE = "fmi_engine.v"
PLANT_FROM = "assign status_led = {led_error, led_index, led_link};"
PLANT_TO = "assign status_led = {led_error, 1'bx, led_link};"


def require(tool):
    if shutil.which(tool) is None:
        raise SystemExit(f"fourstate.py: {tool} not found")


def with_monitor(command, **kwargs):
    if command and command[0] == "iverilog":
        command = command + ["-s", "release_xcheck", MONITOR]
    return subprocess.run(command, **kwargs)


def compile_engine(build, rtl, image):
    # run.py's own Icarus build of tb_top, with the monitor as a second root
    run.subprocess = types.SimpleNamespace(run=with_monitor, STDOUT=subprocess.STDOUT,
                                           PIPE=subprocess.PIPE)
    try:
        return run.compile_sim("top", "icarus", build, rtl, image=image)
    finally:
        run.subprocess = subprocess


def planted_copy(build, rtl):
    folder = os.path.join(build, "planted-rtl")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(rtl, folder)
    path = os.path.join(folder, PLANT_FILE)
    text = open(path).read()
    if text.count(PLANT_FROM) != 1:
        raise SystemExit(f"fourstate.py: the line to plant is not in rtl/{PLANT_FILE}")
    with open(path, "w") as handle:
        handle.write(text.replace(PLANT_FROM, PLANT_TO))
    return folder


def main():
    parser = argparse.ArgumentParser(description="four-state run after reset")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "release", "fourstate"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--image", choices=sorted(CASES), default="golden")
    parser.add_argument("--case", help="case to run, by default that of the image")
    parser.add_argument("--after-ns", type=int, default=0,
                        help="end this long after power-up instead of with the case")
    parser.add_argument("--limit-ns", type=int, default=2000000)
    parser.add_argument("--wall", type=int, default=14400, help="wall-clock limit in s")
    parser.add_argument("--planted", action="store_true",
                        help="run a copy of the RTL with one unknown LED drive")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        require(tool)
    build = os.path.abspath(args.build)
    if args.planted:
        build = os.path.join(build, "planted")
    os.makedirs(build, exist_ok=True)
    rtl = os.path.abspath(args.rtl)
    if args.planted:
        rtl = planted_copy(build, rtl)
        args.case, args.after_ns = PLANT_CASE, PLANT_AFTER_NS
    args.case = args.case or CASES[args.image]

    binary = compile_engine(build, rtl, args.image)
    # Icarus warns of a backdoor image shorter than the SRAM, so the index
    # is loaded through load frames whatever the case file says.
    case = dict(run.load_cases("top", "ci", [args.case], args.image)[0], backdoor_index=False)
    folder = os.path.join(build, "case")
    os.makedirs(folder, exist_ok=True)
    ctx, counter_seqs = run.build_case("top", case, build, folder, args.image)

    # A run of the update image without retries in flight at every reset
    # would pass on the golden image's paths alone.
    failures = []
    if args.image != "golden" and not args.after_ns:
        if not case.get("reseed") or set(ctx.retries_in_flight) != set(IN_FLIGHT):
            failures.append(f"case {args.case} does not reseed with retries in flight at "
                            f"the {', '.join(IN_FLIGHT)} resets")
    log_path = os.path.join(folder, "host.log")
    if os.path.exists(log_path):
        os.remove(log_path)
    command = binary + [f"+script={os.path.join(folder, 'script.txt')}", f"+log={log_path}",
                        f"+max_cycles={case.get('max_cycles', 4_000_000)}",
                        f"+xcheck_after_ns={args.after_ns}",
                        f"+xcheck_limit_ns={args.limit_ns}"] + ctx.plusargs

    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.wall)
        output, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        output += "\nwall-clock time-out\n"
        code = -1
    wall = time.time() - started
    with open(os.path.join(build, "sim.out"), "w") as handle:
        handle.write(output)

    released = re.search(r"^XCHECK released ctrl (\d+) core (\d+) tx (\d+) rx (\d+) ps$",
                         output, re.M)
    done = re.search(r"^XCHECK DONE at (\d+) ps samples (\d+) unknown (\d+)$", output, re.M)
    unknown_lines = re.findall(r"^XCHECK unknown .*$", output, re.M)
    if code != 0:
        failures.append(f"simulator exit code {code}")
    if "wall-clock time-out" in output:
        failures.append(f"wall-clock time-out after {args.wall} s")
    if re.search(r"^XCHECK LIMIT", output, re.M):
        failures.append("a domain did not leave reset before the limit")
    if not released or not done:
        failures.append("no XCHECK summary in the simulator output")
    for line in output.splitlines():
        if line.startswith("ERROR"):
            failures.append(f"testbench: {line}")
    if done and int(done.group(3)):
        failures.append(f"{done.group(3)} unknown samples")
    if done and int(done.group(2)) == 0:
        failures.append("no sample was checked")

    # one window per reset after power-up, and each domain reset alone once
    windows = re.findall(r"^XCHECK window (\w+) (\d+) (\d+) others ([01]{4}) samples (\d+) "
                         r"unknown (\d+)$", output, re.M)
    if re.search(r"^XCHECK window", output, re.M) and \
            len(windows) != len(re.findall(r"^XCHECK window", output, re.M)):
        failures.append("unparsed XCHECK window line")
    if not args.after_ns:
        for domain in ("core", "rx", "tx"):
            if not any(name == domain and others == "0000" for name, _, _, others, _, _ in windows):
                failures.append(f"no {domain} reset alone after power-up")
        if not any(name == "ctrl" for name, *_ in windows):
            failures.append("no global reset after power-up")

        # the case itself, against the model
        checked_output = "\n".join(line for line in output.splitlines()
                                   if not line.startswith("XCHECK"))
        case_failures, notes, cycles, count = run.check_case(ctx, counter_seqs, checked_output,
                                                             log_path)
        print(f"case {args.case} ({args.image} image): {len(ctx.script.reads)} reads, "
              f"{count} results, {cycles} core cycles")
        for note in notes:
            print(f"    {note}")
        failures += [f"case: {failure}" for failure in case_failures]

    if released:
        names = ("ctrl", "core", "tx", "rx")
        print("resets end at " + ", ".join(f"{name} {int(value) / 1e6:.3f} us"
                                           for name, value in zip(names, released.groups())))
    for name, rise, fall, others, count, unknown in windows:
        alone = "alone" if others == "0000" else f"with resets {others} (rx tx core ctrl)"
        print(f"    {name:<4} reset {int(rise) / 1e6:10.3f} to {int(fall) / 1e6:10.3f} us, "
              f"{alone}: {count} samples, {unknown} unknown")
    if done:
        print(f"checked until {int(done.group(1)) / 1e6:.3f} us: {done.group(2)} samples, "
              f"{done.group(3)} unknown")
    for line in unknown_lines[:10]:
        print(f"    {line}")
    print(f"wall time {wall:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"four-state run{' of the update image' if args.image != 'golden' else ''}"
          f"{' (planted X)' if args.planted else ''}: "
          f"{'FAILED' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
