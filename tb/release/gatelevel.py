#!/usr/bin/env python3
# ============================================================================
# gatelevel.py : smoke case on the synthesized device netlist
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

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tb", "top"))

import run  # noqa: E402

TOP = "fmi_top"
BENCH = os.path.join(HERE, "tb_gate.sv")
BENCH_SOURCES = [BENCH,
                 os.path.join(ROOT, "tb", "top", "fmi_host.sv"),
                 os.path.join(ROOT, "tb", "models", "sram_model.v"),
                 os.path.join(ROOT, "tb", "models", "rgmii_phy.v"),
                 os.path.join(ROOT, "tb", "models", "mdio_phy.v"),
                 os.path.join(ROOT, "tb", "models", "qspi_flash.v")]

# Models of this folder, taken ahead of the yosys library. Its DP16KD is a
# blackbox, and Verilator rejects the comparison of T with 1'bz in its
# TRELLIS_IO once the pad reaches the testbench.
OVERRIDES = [os.path.join(HERE, "dp16kd_gate.v"), os.path.join(HERE, "trellis_io_gate.v")]

# The planted fault: the D input of the flip-flop that holds bit 0 of the
# lines field of the record being sent is stuck at 0.
PLANT_NET = re.compile(r"^\\engine\.core\.result\.record_result\s*\[156\]$")
PLANT_LABEL = "D of record_result[156] (lines bit 0) stuck at 0"

# On the update image the fault is in the retry path of seed lane A: bit 0
# of the bottom bound in the reseed write register, so every completed
# retry with an odd bottom stores a wrong interval.
PLANT_NET_UPDATE = re.compile(r"^\\engine\.core\.half_a\.seed_lane\.(seed\.)?(retry\.)?"
                              r"write_interval\s*\[0\]$")
PLANT_LABEL_UPDATE = ("D of seed lane A write_interval[0] (reseed write register, bottom "
                      "bit 0) stuck at 0")

# The smoke case of the update image: mixed and repeats reads at R = 4 and
# REP_LIMIT 1, as in reseed_mixed, half of the reads of each kind.
UPDATE_CASE = "reseed_mixed"

# The receive path relies on the clock insertion of DCCA and the DELAYF
# taps, so the primitive models take their delays, as in the other
# top-level testbenches.
VERILATOR_FLAGS = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "+define+ECP5_IO_DELAYS=1"]


def require(tool):
    if shutil.which(tool) is None:
        raise SystemExit(f"gatelevel.py: {tool} not found")


def checked(command, log, label, timeout, cwd=None):
    started = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                    env=dict(os.environ, TMPDIR="/tmp"), timeout=timeout)
        except subprocess.TimeoutExpired:
            raise SystemExit(f"gatelevel.py: {label} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        print(open(log).read()[-3000:])
        raise SystemExit(f"gatelevel.py: {label} failed, see {log}")
    return time.time() - started


# -------------------------------------------------------- synthesis ----
# The commands of the synth target of the top Makefile, with its abc9
# script and its check of the log when it has them, and the netlist also
# written as Verilog.
def makefile_setting(name):
    text = open(os.path.join(ROOT, "Makefile")).read()
    match = re.search(rf"^{name}\s*:=\s*(.*)$", text, re.M)
    return match.group(1).strip() if match else None


# The update image takes the chparam command of the Makefile's rule for
# $(UPDATE_JSON), and the run stops when that rule has none.
def update_parameters():
    text = open(os.path.join(ROOT, "Makefile")).read()
    rule = re.search(r"^\$\(UPDATE_JSON\)\s*:.*\n((?:\t.*\n)+)", text, re.M)
    command = re.search(r"chparam\s+-set\s+IMAGE\s+(\d+)\s+\$\(TOP\)", rule.group(1)) \
        if rule else None
    if not command or command.group(1) == "0":
        raise SystemExit("gatelevel.py: no chparam -set IMAGE in the $(UPDATE_JSON) rule of "
                         "the Makefile")
    return f"chparam -set IMAGE {command.group(1)} {TOP}; ", int(command.group(1))


def synthesize(build, rtl, image="golden"):
    netlist = os.path.join(build, f"{TOP}_gate.v")
    sources = " ".join(sorted(glob.glob(os.path.join(rtl, "*.v"))))
    abc9 = makefile_setting("ABC9_SCRIPT")
    parameters = update_parameters()[0] if image != "golden" else ""
    script = (f"read_verilog -I{rtl} {sources}; " + parameters + (f"{abc9}; " if abc9 else "") +
              f"synth_ecp5 -nowidelut -top {TOP}; "
              f"tee -o {os.path.join(build, 'stat.txt')} stat; "
              f"write_verilog -noattr {netlist}")
    log = os.path.join(build, "synth.log")
    wall = checked(["yosys", "-q", "-l", log, "-p", script],
                   os.path.join(build, "synth.out"), "synthesis", 3600)
    failed = makefile_setting("ABC_FAILED")
    if failed and failed in open(log).read():
        raise SystemExit(f"gatelevel.py: ABC failed, see {log}")
    print(f"synthesized {TOP} in {wall:.0f} s" + (" with the abc9 script of the Makefile"
                                                  if abc9 else "") +
          (f", {parameters.strip('; ')}" if parameters else ""))
    return netlist


def cell_counts(build):
    """Cell types of the netlist from the statistics, those under the cell total."""
    stat = open(os.path.join(build, "stat.txt")).read()
    listing = re.search(r"^\s+\d+\s+cells\n((?:\s+\d+\s+\S+\n)+)", stat, re.M)
    if not listing:
        raise SystemExit("gatelevel.py: no cell list in the yosys statistics")
    cells = {name: int(count) for count, name in
             re.findall(r"^\s+(\d+)\s+(\S+)$", listing.group(1), re.M)}
    # write_verilog leaves out the hierarchy records
    cells.pop("$scopeinfo", None)
    if "LUT4" not in cells or "TRELLIS_FF" not in cells:
        raise SystemExit("gatelevel.py: no LUT4 or TRELLIS_FF count in the yosys statistics")
    return cells


# ------------------------------------------------------ cell models ----
def definitions(path):
    """Modules defined in a file, each with whether it is only a blackbox."""
    text = open(path).read()
    folder = os.path.dirname(path)
    text = re.sub(r"`ifndef NO_INCLUDES.*?`endif", "", text, flags=re.S)
    text = re.sub(r'^`include "([^"]+)"',
                  lambda match: open(os.path.join(folder, match.group(1))).read(),
                  text, flags=re.M)
    text = re.sub(r"//[^\n]*", "", text)
    found = {}
    for match in re.finditer(r"(\(\*[^*]*\*\)\s*)?\bmodule\s+\\?([\w$]+)", text):
        found[match.group(2)] = "blackbox" in (match.group(1) or "")
    return found


def choose_models(cells, datdir):
    # ECP5 cells, then the generic cells that the netlist keeps ($_TBUF_
    # at three-state balls), then the behavioural primitives of this project
    library = [os.path.join(datdir, "ecp5", "cells_sim.v"), os.path.join(datdir, "simcells.v")]
    candidates = OVERRIDES + library + sorted(glob.glob(os.path.join(ROOT, "tb", "prims", "*.v")))
    for path in candidates:
        if not os.path.exists(path):
            raise SystemExit(f"gatelevel.py: {path} not found")
    defined = {path: definitions(path) for path in candidates}
    providers = {}
    for cell in sorted(cells):
        for path in candidates:
            if cell in defined[path] and not defined[path][cell]:
                providers[cell] = path
                break
        else:
            raise SystemExit(f"gatelevel.py: no simulation model of cell {cell}")
    files = [path for path in candidates if path in providers.values()]
    seen = {}
    duplicates = set()
    for path in files:
        for name in defined[path]:
            if name in seen:
                duplicates.add(name)
            seen.setdefault(name, path)
    for cell, path in providers.items():
        if seen[cell] != path:
            raise SystemExit(f"gatelevel.py: {cell} would be taken from {seen[cell]}")
    return providers, files, duplicates


def describe(path):
    return os.path.relpath(path, ROOT) if path.startswith(ROOT) else path


# ----------------------------------------------------------- builds ----
def compile_gate(out, rtl, netlist, cells, jobs, image="golden"):
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True,
                            text=True).stdout.strip()
    providers, files, duplicates = choose_models(cells, datdir)
    shutil.rmtree(os.path.join(out, "obj"), ignore_errors=True)
    command = VERILATOR_FLAGS + ["--build-jobs", str(jobs), "-MAKEFLAGS", "OPT_FAST=-O1",
                                 "--top-module", "tb_gate", "+define+NO_INCLUDES=1",
                                 "-I" + os.path.join(datdir, "ecp5"), "-I" + rtl,
                                 "-I" + os.path.join(ROOT, "tb", "top"),
                                 "--Mdir", os.path.join(out, "obj"), "-o", "sim"]
    command += image_defines(image, rtl=False)
    log = os.path.join(out, "compile.log")
    wall = checked(command + BENCH_SOURCES + files + [netlist], log,
                   "Verilator build of the netlist", 7200)
    reported = set(re.findall(r"Duplicate declaration of module: '(\w+)'", open(log).read()))
    if reported != duplicates:
        raise SystemExit(f"gatelevel.py: duplicate modules {sorted(reported)}, expected "
                         f"{sorted(duplicates)}")
    print(f"built the netlist testbench in {wall:.0f} s, cell models:")
    for cell, path in sorted(providers.items()):
        print(f"    {cell:<16} {cells[cell]:>7}  {describe(path)}")
    return [os.path.join(out, "obj", "sim")]


def compile_rtl(out, rtl, jobs, image="golden"):
    shutil.rmtree(os.path.join(out, "obj"), ignore_errors=True)
    sources = BENCH_SOURCES + sorted(glob.glob(os.path.join(ROOT, "tb", "prims", "*.v")))
    sources += sorted(glob.glob(os.path.join(rtl, "*.v")))
    command = VERILATOR_FLAGS + ["--build-jobs", str(jobs), "--top-module", "tb_gate",
                                 "-I" + rtl, "-I" + os.path.join(ROOT, "tb", "top"),
                                 "--Mdir", os.path.join(out, "obj"), "-o", "sim"]
    command += image_defines(image, rtl=True)
    wall = checked(command + sources, os.path.join(out, "compile.log"),
                   "Verilator build of the RTL", 3600)
    print(f"built the RTL testbench in {wall:.0f} s")
    return [os.path.join(out, "obj", "sim")]


# The flash holds the image's boot log at power-up. The RTL takes IMAGE as a
# parameter, while the netlist has it built in.
def image_defines(image, rtl):
    if image == "golden":
        return []
    log = run.scenarios.IMAGES[image]["boot_log"].hex()
    defines = [f"+define+GATE_BOOT_LOG=96'h{log}"]
    if rtl:
        defines.append(f"+define+GATE_IMAGE={update_parameters()[1]}")
    return defines


# ---------------------------------------------------- planted fault ----
def plant(netlist, out, image="golden"):
    """Copy the netlist with one flip-flop input stuck at 0."""
    text = open(netlist).read()
    pattern = re.compile(r"(TRELLIS_FF\s+#\([^;]*?\)\s+\S+\s*\((?:[^;]*?))"
                         r"\.DI\(([^()]*)\)([^;]*?\.Q\(([^()]*)\)[^;]*;)", re.S)
    net, label = (PLANT_NET, PLANT_LABEL) if image == "golden" else \
        (PLANT_NET_UPDATE, PLANT_LABEL_UPDATE)
    victims = [match for match in pattern.finditer(text)
               if net.match(match.group(4).strip())]
    if len(victims) != 1:
        raise SystemExit(f"gatelevel.py: {len(victims)} flip-flops match the planted fault, "
                         "expected 1")
    victim = victims[0]
    planted = os.path.join(out, f"{TOP}_planted.v")
    with open(planted, "w") as handle:
        handle.write(text[:victim.start()] + victim.group(1) + ".DI(1'b0)" + victim.group(3) +
                     text[victim.end():])
    print(f"planted: {label}, Q net {victim.group(4).strip()}, was "
          f"DI({victim.group(2).strip()})")
    return planted


# -------------------------------------------------------------- run ----
def prepare(build, label, case, image="golden"):
    folder = os.path.join(build, "cases", label)
    os.makedirs(folder, exist_ok=True)
    ctx, counter_seqs = run.build_case("top", case, build, folder, image)
    # The bench records frames on the wire but has no port monitors inside
    # the card, so frames are not counted against the transmit counters.
    # It reports the flash model's counts, which are held to the prediction.
    ctx.tx_accounting = False
    ctx.flash_report = True
    log_path = os.path.join(folder, "host.log")
    if os.path.exists(log_path):
        os.remove(log_path)
    return folder, ctx, counter_seqs, log_path


def simulate(binary, folder, log_path, case, wall_limit):
    command = binary + [f"+script={os.path.join(folder, 'script.txt')}", f"+log={log_path}",
                        f"+max_cycles={case['max_cycles']}"]
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=wall_limit)
        output, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        output += "\nERROR wall-clock time-out"
        code = -1
    with open(os.path.join(folder, "sim.out"), "w") as handle:
        handle.write(output)
    return output, code, time.time() - started


def verdict(label, prepared, outcome, mutate):
    folder, ctx, counter_seqs, log_path = prepared
    output, code, wall = outcome
    failures, notes, cycles, count = run.check_case(ctx, counter_seqs, output, log_path, mutate)
    if code != 0:
        failures.append(f"simulator exit code {code}")
    print(f"{'FAIL' if failures else 'PASS'} {label}: {len(ctx.script.reads)} reads, {count} "
          f"results, {cycles} core cycles, {wall:.0f} s")
    for line in notes + failures[:20]:
        print(f"    {line}")
    return not failures


def compare_logs(first, second):
    """Host logs line by line; the first difference, or None."""
    lines = [open(path).read().splitlines() for path in (first, second)]
    for number, (left, right) in enumerate(zip(*lines), 1):
        if left != right:
            return f"line {number}: {left!r} against {right!r}"
    if len(lines[0]) != len(lines[1]):
        return f"{len(lines[0])} lines against {len(lines[1])}"
    return None


# ------------------------------------------------------------ flash ----
def flash_traffic(output):
    """Boot log changes, PROGRAMN pulses and the final counts, in order."""
    patterns = (run.FLASH_LOG, run.FLASH_COUNTS, run.PROGRAMN_LOW)
    return [line for line in output.splitlines() if any(p.match(line) for p in patterns)]


def compare_flash(netlist_output, rtl_output):
    """The flash traffic of both runs; the first difference, or None."""
    traffic = [flash_traffic(netlist_output), flash_traffic(rtl_output)]
    for label, lines in zip(("netlist", "RTL"), traffic):
        if sum(1 for line in lines if run.FLASH_COUNTS.match(line)) != 1:
            return f"the {label} run reports no single flash program and erase count"
    for number, (left, right) in enumerate(zip(*traffic), 1):
        if left != right:
            return f"flash line {number}: {left!r} against {right!r}"
    if len(traffic[0]) != len(traffic[1]):
        return f"{len(traffic[0])} flash lines against {len(traffic[1])}"
    return None


def describe_flash(output):
    lines = flash_traffic(output)
    counts = next(run.FLASH_COUNTS.match(line) for line in lines if run.FLASH_COUNTS.match(line))
    changes = sum(1 for line in lines if run.FLASH_LOG.match(line))
    pulses = sum(1 for line in lines if run.PROGRAMN_LOW.match(line))
    return (f"programs {counts.group(1)} erases {counts.group(2)} refused {counts.group(3)}, "
            f"{changes} boot log changes, {pulses} PROGRAMN pulses")


def flash_planted(build, reads, seed):
    """The flash checks on the outputs of the last netlist and RTL runs, then
    on a copy of the netlist output with one more flash program."""
    case = {"scenario": "load_mixed", "reads": reads, "seed": seed,
            "name": "gate_smoke", "max_cycles": 4_000_000}
    outputs = {}
    for label in ("netlist", "rtl"):
        path = os.path.join(build, "cases", label, "sim.out")
        if not os.path.exists(path):
            raise SystemExit(f"gatelevel.py: {path} missing, run the smoke test first")
        outputs[label] = open(path).read()
    difference = compare_flash(outputs["netlist"], outputs["rtl"])
    if difference:
        raise SystemExit(f"gatelevel.py: the recorded runs already differ, {difference}")
    counts = [line for line in outputs["netlist"].splitlines() if run.FLASH_COUNTS.match(line)]
    match = run.FLASH_COUNTS.match(counts[0])
    planted = (f"NOTE flash programs {int(match.group(1)) + 1} erases {match.group(2)} "
               f"refused {match.group(3)}")
    output = outputs["netlist"].replace(counts[0], planted)
    print(f"planted: netlist run output with {counts[0]!r} replaced by {planted!r}")

    ctx = prepare(build, "flash_planted", case)[1]
    notes = []
    failures = run.check_flash(ctx, [], tuple(int(value) for value in
                                              run.FLASH_COUNTS.match(planted).groups()), 0, notes)
    difference = compare_flash(output, outputs["rtl"])
    for line in failures + ([f"netlist and RTL differ at {difference}"] if difference else []):
        print(f"    {line}")
    caught = bool(failures) and bool(difference)
    print(f"flash comparison (planted difference): {'FAILED' if caught else 'passed'}")
    return 1 if caught else 0


def main():
    parser = argparse.ArgumentParser(description="smoke case on the synthesized device netlist")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "release", "gate"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--image", choices=("golden", "update"), default="golden")
    parser.add_argument("--reads", type=int, default=400,
                        help="reads, on the update image of each kind")
    parser.add_argument("--seed", type=int, help="read seed, by default that of the case")
    parser.add_argument("--jobs", type=int, default=4, help="build jobs, and runs side by side")
    parser.add_argument("--wall", type=int, default=14400, help="wall-clock limit per run in s")
    parser.add_argument("--planted", action="store_true",
                        help="run a copy of the netlist with one planted fault, without the RTL")
    parser.add_argument("--mutate", type=int, help="corrupt one expected result")
    parser.add_argument("--reuse", action="store_true",
                        help="reuse the netlist and the simulator builds when present")
    parser.add_argument("--reuse-netlist", action="store_true",
                        help="reuse the netlist when present, build the simulators anew")
    parser.add_argument("--netlist-only", action="store_true",
                        help="synthesize and build the model index, then stop")
    parser.add_argument("--flash-planted", action="store_true",
                        help="flash checks on the recorded outputs with one planted difference")
    args = parser.parse_args()

    if args.flash_planted:
        if args.image != "golden":
            raise SystemExit("gatelevel.py: the flash comparison is planted on the golden image")
        return flash_planted(os.path.abspath(args.build), args.reads,
                             11 if args.seed is None else args.seed)

    for tool in ("yosys", "yosys-config", "verilator"):
        require(tool)
    build = os.path.abspath(args.build)
    rtl = os.path.abspath(args.rtl)
    os.makedirs(build, exist_ok=True)

    netlist = os.path.join(build, f"{TOP}_gate.v")
    if not ((args.reuse or args.reuse_netlist) and os.path.exists(netlist)):
        netlist = synthesize(build, rtl, args.image)
    cells = cell_counts(build)

    # The runs that share this folder find the index built.
    if args.netlist_only:
        run.model_index(build, 1)
        print(f"netlist {netlist}: {cells['LUT4']} LUT4, {cells['TRELLIS_FF']} TRELLIS_FF, "
              f"{cells.get('DP16KD', 0)} DP16KD")
        return 0

    runs = {}
    if args.planted:
        out = os.path.join(build, "planted")
        os.makedirs(out, exist_ok=True)
        runs["planted netlist"] = compile_gate(out, rtl, plant(netlist, out, args.image), cells,
                                               args.jobs, args.image)
    else:
        for label, out, builder in (
                ("netlist", os.path.join(build, "netlist"),
                 lambda out: compile_gate(out, rtl, netlist, cells, args.jobs, args.image)),
                ("rtl", os.path.join(build, "rtl"),
                 lambda out: compile_rtl(out, rtl, args.jobs, args.image))):
            os.makedirs(out, exist_ok=True)
            binary = [os.path.join(out, "obj", "sim")]
            runs[label] = binary if args.reuse and os.path.exists(binary[0]) else builder(out)

    # The power-up timers are not shortened, so the card answers after
    # about 15 ms of simulated time.
    case = {"scenario": "load_mixed", "reads": args.reads,
            "seed": 11 if args.seed is None else args.seed,
            "name": "gate_smoke", "max_cycles": 4_000_000}
    if args.image != "golden":
        # tb_gate has no backdoor into the netlist's tables, so the index is
        # loaded through load frames whatever the case file says.
        case = dict(run.load_cases("top", "ci", [UPDATE_CASE], args.image)[0],
                    mixed=args.reads, repeats=args.reads, name="gate_smoke_update",
                    max_cycles=8_000_000, backdoor_index=False)
        if args.seed is not None:
            case["seed"] = args.seed
    prepared = {label: prepare(build, label.replace(" ", "_"), case, args.image)
                for label in runs}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(runs)) as pool:
        futures = {label: pool.submit(simulate, runs[label], prepared[label][0],
                                      prepared[label][3], case, args.wall)
                   for label in runs}
        outcomes = {label: future.result() for label, future in futures.items()}

    ok = all([verdict(label, prepared[label], outcomes[label], args.mutate) for label in runs])
    if not args.planted:
        difference = compare_logs(prepared["netlist"][3], prepared["rtl"][3])
        if difference:
            print(f"host logs of the netlist and RTL runs differ at {difference}")
            ok = False
        else:
            print("host logs of the netlist and RTL runs are identical")
        difference = compare_flash(outcomes["netlist"][0], outcomes["rtl"][0])
        if difference:
            print(f"flash traffic of the netlist and RTL runs differs: {difference}")
            ok = False
        else:
            print(f"flash traffic of the netlist and RTL runs is identical: "
                  f"{describe_flash(outcomes['rtl'][0])}")
    name = "gate-level smoke test" + (" of the update image" if args.image != "golden" else "") + \
        (" (planted fault)" if args.planted else "")
    print(f"{name}: {'passed' if ok else 'FAILED'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
