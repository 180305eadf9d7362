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

# Generate branches built only into the update image
RESEED_FILES = ("fmi_lane.v", "fmi_intake.v", "fmi_result.v", "fmi_core_regs.v")
RESEED_BRANCH = re.compile(r"^\s*(?:end\s+else\s+)?if\s*\(\s*RESEED(?:\s*!=\s*0)?\s*\)\s*"
                           r"begin\s*:\s*\w+")


def require(tool):
    if shutil.which(tool) is None:
        raise SystemExit(f"coverage.py: {tool} not found")


# ----------------------------------------------------------- build ----
def with_line_coverage(command, **kwargs):
    if command and command[0] == "verilator":
        command = command[:1] + ["--coverage-line"] + command[1:]
    return subprocess.run(command, **kwargs)


def compile_levels(builds, build, rtl):
    """run.py's own builds, so the flags stay those of CI, with line coverage
    added. The builds go side by side, with run.py patched once for all."""
    run.subprocess = types.SimpleNamespace(run=with_line_coverage, STDOUT=subprocess.STDOUT,
                                           PIPE=subprocess.PIPE)
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(builds)) as pool:
            binaries = pool.map(lambda item: run.compile_sim(item[0], "verilator", build, rtl,
                                                             image=item[1],
                                                             parameters=item[2]), builds)
            return dict(zip(builds, binaries))
    finally:
        run.subprocess = subprocess


# ------------------------------------------------------------ cases ----
def selected_cases(level, case_sets, names, image):
    cases = {}
    for case_set in case_sets:
        for case in run.load_cases(level, case_set, names, image, strict=False):
            cases.setdefault(case["name"], case)
    return [cases[name] for name in sorted(cases)]


def case_label(level, image):
    return level if image == "golden" else f"{level}-{image}"


def run_levels(selection, build, rtl, jobs, names):
    """Every case of each level and image, all in one pool of jobs."""
    chosen = {}
    for level, image, case_sets in selection:
        chosen[(level, image)] = selected_cases(level, case_sets, names, image)
        if not chosen[(level, image)]:
            raise SystemExit(f"coverage.py: no {case_label(level, image)} cases selected")
    # a case that sets an engine parameter (a short recalibration period, say)
    # gets a build of its own, as in run.py
    builds = sorted({(level, image, run.case_parameters(case))
                     for (level, image), cases in chosen.items() for case in cases})
    binaries = compile_levels(builds, build, rtl)

    prepared = []
    for (level, image), cases in chosen.items():
        label = case_label(level, image)
        for case in cases:
            folder = os.path.join(build, "cases", label, case["name"])
            os.makedirs(folder, exist_ok=True)
            ctx, counter_seqs = run.build_case(level, case, build, folder, image)
            ctx.flash_report = level == "top"
            log_path = os.path.join(folder, "host.log")
            data_path = os.path.join(folder, "coverage.dat")
            for stale in (log_path, data_path):
                if os.path.exists(stale):
                    os.remove(stale)
            command = binaries[(level, image, run.case_parameters(case))] + [
                f"+script={os.path.join(folder, 'script.txt')}", f"+log={log_path}",
                f"+max_cycles={case.get('max_cycles', 4_000_000)}",
                f"+verilator+coverage+file+{data_path}"]
            command += ctx.plusargs
            prepared.append((label, image, case, folder, ctx, counter_seqs, log_path,
                             data_path, command))

    def simulate(item):
        case, folder, command = item[2], item[3], item[8]
        started = time.time()
        try:
            result = subprocess.run(command, capture_output=True, text=True, cwd=folder,
                                    timeout=2 * case.get("wall_seconds", 3600))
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
        label, image, case, folder, ctx, counter_seqs, log_path, data_path, _ = item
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
        print(f"{verdict} {label} {case['name']}: {cycles} core cycles, {wall:.0f} s")
        for failure in failures[:10]:
            print(f"    {failure}")
        verdicts.append((label, case["name"], verdict, cycles, wall,
                         data_path if os.path.exists(data_path) else None, image))
    return verdicts


# ------------------------------------------------------------- unit ----
def unit_loader(build, rtl):
    # the loader bench has its own coverage build
    out = os.path.join(build, "unit-loader")
    result = subprocess.run([os.path.join(ROOT, "tb", "unit", "loader", "run.sh"), "coverage"],
                            env=dict(os.environ, OUT=out, RTL=rtl, TMPDIR="/tmp"),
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


def line_counts(every, part, rtl, images=None):
    """Per file: all lines, run-time lines, and the hits of both merges on them.
    With the merges of each image, also each image's own lines and its hits."""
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
            for image in images or {}:
                own = own_lines(selected, images, image, path)
                hits = images[image].get(os.path.realpath(path), {})
                counts[(key, image)] = (len(own), sum(1 for line in own if hits.get(line, 0) > 0))
        table.append((os.path.basename(path), counts))
    return table


def own_lines(lines, merged, image, path):
    # A line is another image's alone when only that image's build has its
    # points, as in a generate branch of the other value of RESEED.
    path = os.path.realpath(path)
    mine = merged[image].get(path, {})
    others = set()
    for name, points in merged.items():
        if name != image:
            others.update(points.get(path, {}))
    return {line for line in lines if line in mine or line not in others}


def reseed_branches(path):
    """Line spans of the generate branches taken only when RESEED is set."""
    lines = [re.sub(r"//.*", "", line) for line in open(path).read().splitlines()]
    spans = []
    for number, line in enumerate(lines, 1):
        if not RESEED_BRANCH.match(line):
            continue
        depth = 0
        closed = None
        for last in range(number, len(lines) + 1):
            text = lines[last - 1]
            if last == number:
                text = text[text.index("if"):]
            for word in re.findall(r"\b(begin|end)\b", text):
                depth += 1 if word == "begin" else -1
                if depth == 0:
                    closed = last
                    break
            if closed:
                break
        if not closed:
            raise SystemExit(f"coverage.py: unmatched RESEED branch at {path}:{number}")
        spans.append((number, closed))
    return spans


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
    parser.add_argument("--images", nargs="+", choices=("golden", "update"),
                        default=["golden", "update"])
    parser.add_argument("--sets", nargs="+", default=["ci", "coverage"])
    parser.add_argument("--update-sets", nargs="+", default=["ci", "update-all"])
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
    image_files = {}
    if args.report_only:
        for image in args.images:
            image_files[image] = sorted(
                path for level in args.levels
                for path in glob.glob(os.path.join(build, "cases", case_label(level, image), "*",
                                                   "coverage.dat")))
        unit_files = glob.glob(os.path.join(build, "unit-loader", "vl_coverage", "coverage.dat"))
        unit_files += glob.glob(os.path.join(build, "unit-ctrl-*", "coverage.dat"))
        unit_files += glob.glob(os.path.join(build, "unit-eth", "verilator", "coverage.dat"))
    else:
        run.model_index(build, 1)
        selection = [(level, image, args.sets if image == "golden" else args.update_sets)
                     for image in args.images for level in args.levels]
        verdicts += run_levels(selection, build, rtl, args.jobs, args.cases)
        for image in args.images:
            image_files[image] = [entry[5] for entry in verdicts if entry[5] and entry[6] == image]
        unit_verdicts = []
        if not args.no_units:
            unit_verdicts = unit_loader(build, rtl) + unit_ctrl(build, rtl) + unit_eth(build, rtl)
        verdicts += unit_verdicts
        unit_files = [entry[5] for entry in unit_verdicts if entry[5]]
    for image, files in image_files.items():
        if not files:
            raise SystemExit(f"coverage.py: no coverage data from the top-level testbenches "
                             f"of the {image} image")
    top_files = [path for image in args.images for path in image_files[image]]

    every = line_points(merge(build, "with-units", top_files + unit_files))
    part = line_points(merge(build, "top-level", top_files))
    images = {image: line_points(merge(build, f"top-level-{image}", image_files[image]))
              for image in args.images} if len(args.images) > 1 else {}
    table = line_counts(every, part, rtl, images)

    # per file, the top-level figure of each image on its own lines
    columns = "".join(f"   {image + ' image':>17}" for image in images)
    print(f"\n{'':<22} {'Run-time':>8}{columns}   {'Top-level benches':>17}   "
          f"{'With unit benches':>17}")
    print(f"{'File':<22} {'lines':>8}" + f"   {'hit':>8} {'cover':>8}" * (len(images) + 2))
    sums = {key: [0, 0, 0] for key in ("all", "run")}
    image_sums = {(key, image): [0, 0] for key in sums for image in images}
    for name, counts in table:
        if counts is None:
            procedural = re.search(r"^\s*(always|initial)\b",
                                   open(os.path.join(rtl, name)).read(), re.M)
            reason = "not simulated" if procedural else "no procedural code"
            print(f"{name:<22} {'-':>8}   no line points, {reason}")
            continue
        for key in sums:
            sums[key] = [total + value for total, value in zip(sums[key], counts[key])]
            for image in images:
                image_sums[(key, image)] = [total + value for total, value in
                                            zip(image_sums[(key, image)], counts[(key, image)])]
        lines, top_hit, all_hit = counts["run"]
        row = f"{name:<22} {lines:>8}"
        for image in images:
            own, hit = counts[("run", image)]
            row += f"   {hit:>8} {percent(hit, own):>7.1f}%"
        print(row + f"   {top_hit:>8} {percent(top_hit, lines):>7.1f}%   "
              f"{all_hit:>8} {percent(all_hit, lines):>7.1f}%")
    if not sums["run"][0]:
        raise SystemExit("coverage.py: no RTL line points found")
    figures = {}
    for key, label in (("run", "rtl/*.v, run-time"), ("all", "rtl/*.v, all lines")):
        lines, top_hit, all_hit = sums[key]
        figures[key] = (percent(top_hit, lines), percent(all_hit, lines))
        row = f"{label:<22} {lines:>8}"
        for image in images:
            own, hit = image_sums[(key, image)]
            figures[(key, image)] = percent(hit, own)
            row += f"   {hit:>8} {figures[(key, image)]:>7.1f}%"
        print(row + f"   {top_hit:>8} {figures[key][0]:>7.1f}%   "
              f"{all_hit:>8} {figures[key][1]:>7.1f}%")
    print("run-time lines leave out functions that are called only from localparam values")
    for image in images:
        own = image_sums[("run", image)][0]
        print(f"the {image} image has {own} of the {sums['run'][0]} run-time lines, the "
              f"others are built only into the other image")

    # the generate branches of RESEED = 1, hit only by the update image
    reseed_missed = []
    if "update" in args.images:
        print(f"\n{'Reseeding lines':<22} {'lines':>8}   {'hit':>8} {'cover':>8}   "
              f"{'hit':>8} {'cover':>8}")
        totals = [0, 0, 0]
        for name in RESEED_FILES:
            path = os.path.join(rtl, name)
            spans = reseed_branches(path)
            if not spans:
                raise SystemExit(f"coverage.py: no RESEED generate branch in {name}")
            points = every.get(os.path.realpath(path), {})
            hits = part.get(os.path.realpath(path), {})
            lines = [line for line in points if any(first <= line <= last
                                                    for first, last in spans)]
            if not lines:
                raise SystemExit(f"coverage.py: no line points in the RESEED branches of {name}")
            counts = (len(lines), sum(1 for line in lines if hits.get(line, 0) > 0),
                      sum(1 for line in lines if points[line] > 0))
            totals = [total + value for total, value in zip(totals, counts)]
            reseed_missed += [f"{name}:{line}" for line in sorted(lines) if not hits.get(line)]
            print(f"{name:<22} {counts[0]:>8}   {counts[1]:>8} {percent(counts[1], counts[0]):>7.1f}%"
                  f"   {counts[2]:>8} {percent(counts[2], counts[0]):>7.1f}%   "
                  f"lines {', '.join(f'{first}-{last}' for first, last in spans)}")
        figures["reseed"] = percent(totals[1], totals[0])
        print(f"{'RESEED branches':<22} {totals[0]:>8}   {totals[1]:>8} {figures['reseed']:>7.1f}%"
              f"   {totals[2]:>8} {percent(totals[2], totals[0]):>7.1f}%")
        print(f"reseeding lines missed by the top-level testbenches: "
              f"{' '.join(reseed_missed) or 'none'}")

    with open(os.path.join(build, "missed.txt"), "w") as handle:
        for label, selected in (("top-level", part), ("with units", every)):
            handle.write(f"# missed by the {label} benches\n")
            for name, counts in table:
                if counts and (counts["all"][1] if selected is part else counts["all"][2]) \
                        < counts["all"][0]:
                    handle.write(f"{name}: "
                                 f"{' '.join(map(str, missed_lines(every, selected, rtl, name)))}\n")
        if reseed_missed:
            handle.write("# reseeding lines missed by the top-level benches\n")
            handle.write(" ".join(reseed_missed) + "\n")
    print(f"missed lines by file in {os.path.join(build, 'missed.txt')}, annotated sources "
          f"in {os.path.join(build, 'annotated-top-level')} and "
          f"{os.path.join(build, 'annotated-with-units')}")

    failed = [f"{level} {name}" for level, name, verdict, *_ in verdicts if verdict != "PASS"]
    if failed:
        print(f"failing cases: {', '.join(failed)}")
    top_level, with_units = figures["run"]
    print(f"line coverage with the unit benches {with_units:.1f}%")
    low = False
    for image in images:
        figure = figures[("run", image)]
        verdict = "meets" if figure >= TARGET else "is below"
        print(f"line coverage of the top-level testbenches of the {image} image {figure:.1f}% "
              f"{verdict} the target of {TARGET:.0f}%")
        low = low or figure < TARGET
    if "reseed" in figures:
        print(f"line coverage of the reseeding lines by the top-level testbenches "
              f"{figures['reseed']:.1f}%")
    if top_level < TARGET:
        print(f"line coverage of the top-level testbenches {top_level:.1f}% is below the "
              f"target of {TARGET:.0f}%")
        return 1
    print(f"line coverage of the top-level testbenches {top_level:.1f}% meets the target of "
          f"{TARGET:.0f}%")
    return 1 if failed or low else 0


if __name__ == "__main__":
    sys.exit(main())
