#!/usr/bin/env python3
# ============================================================================
# coverage.py : merged RTL line coverage of the testbenches
# ============================================================================
import argparse
import concurrent.futures
import glob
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

TARGET = 90.0


def require(tool):
    if shutil.which(tool) is None:
        raise SystemExit(f"coverage.py: {tool} not found")


# ----------------------------------------------------------- build ----
def with_line_coverage(command, **kwargs):
    if command and command[0] == "verilator":
        command = command[:1] + ["--coverage-line"] + command[1:]
    return subprocess.run(command, **kwargs)


def compile_level(level, build, rtl):
    # run.py's own build, so the flags stay those of CI, with line coverage added
    run.subprocess = types.SimpleNamespace(run=with_line_coverage, STDOUT=subprocess.STDOUT,
                                           PIPE=subprocess.PIPE)
    try:
        return run.compile_sim(level, "verilator", build, rtl)
    finally:
        run.subprocess = subprocess


# ------------------------------------------------------------ cases ----
def selected_cases(level, case_sets, names):
    cases = {}
    for case_set in case_sets:
        for case in run.load_cases(level, case_set, names):
            cases.setdefault(case["name"], case)
    return [cases[name] for name in sorted(cases)]


def run_level(level, build, rtl, jobs, names, case_sets):
    cases = selected_cases(level, case_sets, names)
    if not cases:
        raise SystemExit(f"coverage.py: no {level} cases selected")
    binary = compile_level(level, build, rtl)

    prepared = []
    for case in cases:
        folder = os.path.join(build, "cases", level, case["name"])
        os.makedirs(folder, exist_ok=True)
        ctx, counter_seqs = run.build_case(level, case, build, folder)
        log_path = os.path.join(folder, "host.log")
        data_path = os.path.join(folder, "coverage.dat")
        for stale in (log_path, data_path):
            if os.path.exists(stale):
                os.remove(stale)
        command = binary + [f"+script={os.path.join(folder, 'script.txt')}",
                            f"+log={log_path}",
                            f"+max_cycles={case.get('max_cycles', 4_000_000)}",
                            f"+verilator+coverage+file+{data_path}"]
        command += ctx.plusargs
        prepared.append((case, folder, ctx, counter_seqs, log_path, data_path, command))

    def simulate(item):
        case, folder, _, _, _, _, command = item
        started = time.time()
        try:
            result = subprocess.run(command, capture_output=True, text=True, cwd=folder,
                                    timeout=2 * case.get("wall_seconds", 1800))
            output, code = result.stdout + result.stderr, result.returncode
        except subprocess.TimeoutExpired as error:
            output = error.stdout.decode() if isinstance(error.stdout, bytes) \
                else (error.stdout or "")
            output += "\nERROR wall-clock time-out"
            code = -1
        return output, code, time.time() - started

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        outcomes = list(pool.map(simulate, prepared))

    verdicts = []
    for item, (output, code, wall) in zip(prepared, outcomes):
        case, folder, ctx, counter_seqs, log_path, data_path, _ = item
        with open(os.path.join(folder, "sim.out"), "w") as handle:
            handle.write(output)
        failures, notes, cycles, _ = run.check_case(ctx, counter_seqs, output, log_path)
        if code != 0:
            failures.append(f"simulator exit code {code}")
        if case.get("expect_failure"):
            failures = run.expected_failure(case["expect_failure"], failures, notes)
        if not os.path.exists(data_path):
            failures.append("no coverage data written")
        verdict = "FAIL" if failures else "PASS"
        print(f"{verdict} {level} {case['name']}: {cycles} core cycles, {wall:.0f} s")
        for failure in failures[:10]:
            print(f"    {failure}")
        verdicts.append((level, case["name"], verdict, cycles, wall,
                         data_path if os.path.exists(data_path) else None))
    return verdicts


# ------------------------------------------------------------- unit ----
def unit_loader(build):
    # the loader bench has its own coverage build
    out = os.path.join(build, "unit-loader")
    result = subprocess.run([os.path.join(ROOT, "tb", "unit", "loader", "run.sh"), "coverage"],
                            env=dict(os.environ, OUT=out, TMPDIR="/tmp"),
                            capture_output=True, text=True)
    data = os.path.join(out, "vl_coverage", "coverage.dat")
    verdict = "PASS" if result.returncode == 0 else "FAIL"
    print(f"{verdict} unit loader (coverage build)")
    return [("unit", "loader", verdict, 0, 0.0, data if os.path.exists(data) else None)]


def unit_ctrl(build, rtl):
    # every ctrl bench with the sources, models and flags of the ctrl unit script
    here = os.path.join(ROOT, "tb", "unit", "ctrl")
    script = open(os.path.join(here, "run.sh")).read()
    sources = [os.path.join(rtl, name)
               for name in dict.fromkeys(re.findall(r"\$rtl/(fmi_\w+\.v)", script))]
    models = [os.path.join(here, name)
              for name in dict.fromkeys(re.findall(r"\$here/(\w+_model\.v)", script))]
    loop = re.search(r"^\s*for bench in ([\w ]+); do", script, re.M)
    if not sources or not models or not loop:
        raise SystemExit("coverage.py: sources, models or benches not found in "
                         "tb/unit/ctrl/run.sh")
    verdicts = []
    for bench in loop.group(1).split():
        out = os.path.join(build, f"unit-ctrl-{bench}")
        shutil.rmtree(out, ignore_errors=True)
        os.makedirs(out)
        command = ["verilator", "--binary", "--timing", "--coverage-line", "-j", "2",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-I" + rtl, "-I" + here,
                   "--top-module", bench, "--Mdir", os.path.join(out, "obj"), "-o", bench,
                   os.path.join(here, f"{bench}.sv")] + models + sources
        data = os.path.join(out, "coverage.dat")
        with open(os.path.join(out, "build.log"), "w") as handle:
            built = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                   env=dict(os.environ, TMPDIR="/tmp")).returncode == 0
        output = ""
        if built:
            try:
                result = subprocess.run([os.path.join(out, "obj", bench),
                                         f"+verilator+coverage+file+{data}"],
                                        capture_output=True, text=True, cwd=out, timeout=1800)
                output = result.stdout + result.stderr
            except subprocess.TimeoutExpired:
                output = "time-out"
        with open(os.path.join(out, "sim.log"), "w") as handle:
            handle.write(output)
        passed = built and re.search(rf"^PASS {bench}$", output, re.M) is not None
        print(f"{'PASS' if passed else 'FAIL'} unit ctrl {bench}")
        verdicts.append(("unit", f"ctrl {bench}", "PASS" if passed else "FAIL", 0, 0.0,
                         data if os.path.exists(data) else None))
    return verdicts


def unit_eth(build, rtl):
    # the Ethernet bench through its own make target, with line coverage
    out = os.path.join(build, "unit-eth")
    data = os.path.join(out, "verilator", "coverage.dat")
    if os.path.exists(data):
        os.remove(data)
    command = ["make", "-C", os.path.join(ROOT, "tb", "unit", "eth"), "verilator",
               f"BUILD={out}", f"RTL_DIR={rtl}", "COVERAGE=1"]
    with open(os.path.join(build, "unit-eth.log"), "w") as handle:
        try:
            passed = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, TMPDIR="/tmp"),
                                    timeout=1800).returncode == 0
        except subprocess.TimeoutExpired:
            passed = False
    print(f"{'PASS' if passed else 'FAIL'} unit eth tb_fmi_eth (Verilator)")
    return [("unit", "eth tb_fmi_eth", "PASS" if passed else "FAIL", 0, 0.0,
             data if os.path.exists(data) else None)]


# ------------------------------------------------------------ merge ----
def merge(build, name, data_files):
    merged = os.path.join(build, f"{name}.dat")
    info = os.path.join(build, f"{name}.info")
    annotated = os.path.join(build, f"annotated-{name}")
    for command in (["verilator_coverage", "--write", merged] + data_files,
                    ["verilator_coverage", "--write-info", info, merged],
                    ["verilator_coverage", "--annotate", annotated, merged]):
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            sys.stderr.write(result.stdout + result.stderr)
            raise SystemExit(f"coverage.py: {' '.join(command[:2])} failed")
    return info


def line_points(info):
    # A line is hit when any of its points, in any instance, was reached.
    lines = {}
    current = None
    with open(info) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if text.startswith("SF:"):
                path = os.path.realpath(text[3:])
                current = lines.setdefault(path, {})
            elif text.startswith("DA:"):
                match = re.match(r"^DA:(\d+),(\d+)", text)
                if not match or current is None:
                    raise SystemExit(f"coverage.py: {info}:{number}: unparsed line {text}")
                line, count = int(match.group(1)), int(match.group(2))
                current[line] = max(current.get(line, 0), count)
            elif text in ("end_of_record", "") or text.startswith(("TN:", "FN", "BR", "LF:",
                                                                  "LH:")):
                continue
            else:
                raise SystemExit(f"coverage.py: {info}:{number}: unparsed line {text}")
    return lines


def line_counts(every, part, rtl):
    """Per file: all lines, run-time lines, and the hits of both merges on them."""
    table = []
    for path in sorted(glob.glob(os.path.join(rtl, "*.v"))):
        points = every.get(os.path.realpath(path))
        if points is None:
            table.append((os.path.basename(path), None))
            continue
        partial = part.get(os.path.realpath(path), {})
        constant = elaboration_lines(path)
        counts = {}
        for key, selected in (("all", points), ("run", {line: count for line, count in
                                                         points.items()
                                                         if line not in constant})):
            counts[key] = (len(selected),
                           sum(1 for line in selected if partial.get(line, 0) > 0),
                           sum(1 for count in selected.values() if count > 0))
        table.append((os.path.basename(path), counts))
    return table


def elaboration_lines(path):
    # Lines of functions called only from localparam or parameter values.
    # Verilator folds those calls while it elaborates, so their line points
    # can never be reached in a run.
    text = open(path).read()
    lines = text.splitlines()
    spans = {}
    for match in re.finditer(r"^\s*function\b[^;]*?(\w+)\s*[;(].*?^\s*endfunction\b", text,
                             re.M | re.S):
        first = text.count("\n", 0, match.start()) + 1
        last = text.count("\n", 0, match.end()) + 1
        spans.setdefault(match.group(1), []).append((first, last))
    constant = set()
    for name, ranges in spans.items():
        calls = [number for number, line in enumerate(lines, 1)
                 if re.search(rf"\b{name}\s*\(", re.sub(r"//.*", "", line))
                 and not any(first <= number <= last for first, last in ranges)]
        if calls and all(re.match(r"^\s*(localparam|parameter)\b", lines[number - 1])
                         for number in calls):
            constant.update(number for first, last in ranges
                            for number in range(first, last + 1))
    return constant


def missed_lines(every, part, rtl, name):
    path = os.path.realpath(os.path.join(rtl, name))
    partial = part.get(path, {})
    return sorted(line for line in every.get(path, {}) if partial.get(line, 0) == 0)


def percent(part, whole):
    return 100.0 * part / whole if whole else 100.0


# ------------------------------------------------------------- main ----
def main():
    parser = argparse.ArgumentParser(description="RTL line coverage of the testbenches")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "release", "coverage"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--levels", nargs="+", default=["core", "top"])
    parser.add_argument("--sets", nargs="+", default=["ci", "coverage"])
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--no-units", action="store_true",
                        help="leave out the loader, control and Ethernet unit benches")
    parser.add_argument("--report-only", action="store_true",
                        help="merge the coverage data already in the build folder")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    for tool in ("verilator", "verilator_coverage", "make"):
        require(tool)
    build = os.path.abspath(args.build)
    rtl = os.path.abspath(args.rtl)
    os.makedirs(build, exist_ok=True)

    verdicts = []
    if args.report_only:
        top_files = sorted(glob.glob(os.path.join(build, "cases", "*", "*", "coverage.dat")))
        unit_files = glob.glob(os.path.join(build, "unit-loader", "vl_coverage", "coverage.dat"))
        unit_files += glob.glob(os.path.join(build, "unit-ctrl-*", "coverage.dat"))
        unit_files += glob.glob(os.path.join(build, "unit-eth", "verilator", "coverage.dat"))
    else:
        run.model_index(build, 1)
        for level in args.levels:
            verdicts += run_level(level, build, rtl, args.jobs, args.cases, args.sets)
        top_files = [entry[5] for entry in verdicts if entry[5]]
        unit_verdicts = []
        if not args.no_units:
            unit_verdicts = unit_loader(build) + unit_ctrl(build, rtl) + unit_eth(build, rtl)
        verdicts += unit_verdicts
        unit_files = [entry[5] for entry in unit_verdicts if entry[5]]
    if not top_files:
        raise SystemExit("coverage.py: no coverage data from the top-level testbenches")

    every = line_points(merge(build, "with-units", top_files + unit_files))
    part = line_points(merge(build, "top-level", top_files))
    table = line_counts(every, part, rtl)

    print(f"\n{'':<22} {'Run-time':>8}   {'Top-level benches':>17}   {'With unit benches':>17}")
    print(f"{'File':<22} {'lines':>8}   {'hit':>8} {'cover':>8}   {'hit':>8} {'cover':>8}")
    sums = {key: [0, 0, 0] for key in ("all", "run")}
    for name, counts in table:
        if counts is None:
            procedural = re.search(r"^\s*(always|initial)\b",
                                   open(os.path.join(rtl, name)).read(), re.M)
            reason = "not simulated" if procedural else "no procedural code"
            print(f"{name:<22} {'-':>8}   no line points, {reason}")
            continue
        for key in sums:
            sums[key] = [total + value for total, value in zip(sums[key], counts[key])]
        lines, top_hit, all_hit = counts["run"]
        print(f"{name:<22} {lines:>8}   {top_hit:>8} {percent(top_hit, lines):>7.1f}%   "
              f"{all_hit:>8} {percent(all_hit, lines):>7.1f}%")
    if not sums["run"][0]:
        raise SystemExit("coverage.py: no RTL line points found")
    figures = {}
    for key, label in (("run", "rtl/*.v, run-time"), ("all", "rtl/*.v, all lines")):
        lines, top_hit, all_hit = sums[key]
        figures[key] = (percent(top_hit, lines), percent(all_hit, lines))
        print(f"{label:<22} {lines:>8}   {top_hit:>8} {figures[key][0]:>7.1f}%   "
              f"{all_hit:>8} {figures[key][1]:>7.1f}%")
    print("run-time lines leave out functions that are called only from localparam values")

    with open(os.path.join(build, "missed.txt"), "w") as handle:
        for label, selected in (("top-level", part), ("with units", every)):
            handle.write(f"# missed by the {label} benches\n")
            for name, counts in table:
                if counts and (counts["all"][1] if selected is part else counts["all"][2]) \
                        < counts["all"][0]:
                    handle.write(f"{name}: "
                                 f"{' '.join(map(str, missed_lines(every, selected, rtl, name)))}\n")
    print(f"missed lines by file in {os.path.join(build, 'missed.txt')}, annotated sources "
          f"in {os.path.join(build, 'annotated-top-level')} and "
          f"{os.path.join(build, 'annotated-with-units')}")

    failed = [f"{level} {name}" for level, name, verdict, *_ in verdicts if verdict != "PASS"]
    if failed:
        print(f"failing cases: {', '.join(failed)}")
    top_level, with_units = figures["run"]
    print(f"line coverage with the unit benches {with_units:.1f}%")
    if top_level < TARGET:
        print(f"line coverage of the top-level testbenches {top_level:.1f}% is below the "
              f"target of {TARGET:.0f}%")
        return 1
    print(f"line coverage of the top-level testbenches {top_level:.1f}% meets the target of "
          f"{TARGET:.0f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
