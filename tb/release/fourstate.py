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

# The planted unknown: one status LED ball driven as X in a copy of the RTL.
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


def compile_engine(build, rtl):
    # run.py's own Icarus build of tb_top, with the monitor as a second root
    run.subprocess = types.SimpleNamespace(run=with_monitor, STDOUT=subprocess.STDOUT,
                                           PIPE=subprocess.PIPE)
    try:
        return run.compile_sim("top", "icarus", build, rtl)
    finally:
        run.subprocess = subprocess


def planted_copy(build):
    folder = os.path.join(build, "planted-rtl")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), folder)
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
    parser.add_argument("--case", default="load_mixed")
    parser.add_argument("--after-ns", type=int, default=100000,
                        help="simulated time checked after the last reset ends")
    parser.add_argument("--limit-ns", type=int, default=2000000)
    parser.add_argument("--wall", type=int, default=3600, help="wall-clock limit in s")
    parser.add_argument("--planted", action="store_true",
                        help="run a copy of the RTL with one unknown LED drive")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        require(tool)
    build = os.path.abspath(args.build)
    if args.planted:
        build = os.path.join(build, "planted")
    os.makedirs(build, exist_ok=True)
    rtl = planted_copy(build) if args.planted else os.path.abspath(args.rtl)

    binary = compile_engine(build, rtl)
    case = run.load_cases("top", "ci", [args.case])[0]
    folder = os.path.join(build, "case")
    os.makedirs(folder, exist_ok=True)
    ctx, _ = run.build_case("top", case, build, folder)
    command = binary + [f"+script={os.path.join(folder, 'script.txt')}",
                        f"+log={os.path.join(folder, 'host.log')}",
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

    failures = []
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

    if released:
        names = ("ctrl", "core", "tx", "rx")
        print("resets end at " + ", ".join(f"{name} {int(value) / 1e6:.3f} us"
                                           for name, value in zip(names, released.groups())))
    if done:
        print(f"checked until {int(done.group(1)) / 1e6:.3f} us: {done.group(2)} samples, "
              f"{done.group(3)} unknown")
    for line in unknown_lines[:10]:
        print(f"    {line}")
    print(f"wall time {wall:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"four-state run{' (planted X)' if args.planted else ''}: "
          f"{'FAILED' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
