#!/usr/bin/env python3
# ============================================================================
# gatelevel.py : core smoke case on the synthesized netlist
# ============================================================================
import argparse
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

TOP = "fmi_core"


def require(tool):
    if shutil.which(tool) is None:
        raise SystemExit(f"gatelevel.py: {tool} not found")


def checked(command, log, label, timeout):
    started = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, TMPDIR="/tmp"), timeout=timeout)
        except subprocess.TimeoutExpired:
            raise SystemExit(f"gatelevel.py: {label} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        print(open(log).read()[-3000:])
        raise SystemExit(f"gatelevel.py: {label} failed, see {log}")
    return time.time() - started


# -------------------------------------------------------- synthesis ----
def synthesize(build, rtl):
    netlist = os.path.join(build, f"{TOP}_gate.v")
    sources = " ".join(sorted(glob.glob(os.path.join(rtl, "*.v"))))
    script = (f"read_verilog -I{rtl} {sources}; "
              f"synth_ecp5 -nowidelut -top {TOP}; "
              f"tee -o {os.path.join(build, 'stat.txt')} stat; "
              f"write_verilog -noattr {netlist}")
    wall = checked(["yosys", "-q", "-l", os.path.join(build, "synth.log"), "-p", script],
                   os.path.join(build, "synth.out"), "synthesis", 3600)
    stat = open(os.path.join(build, "stat.txt")).read()
    cells = {name: int(count) for count, name in
             re.findall(r"^\s+(\d+)\s+(LUT4|TRELLIS_FF|CCU2C|DP16KD|TRELLIS_DPR16X4|"
                        r"IDDRX1F|ODDRX1F|TRELLIS_IO)\s*$", stat, re.M)}
    if "LUT4" not in cells or "TRELLIS_FF" not in cells:
        raise SystemExit("gatelevel.py: no LUT4 or TRELLIS_FF count in the yosys statistics")
    print(f"synthesized {TOP} in {wall:.0f} s: " +
          ", ".join(f"{count} {name}" for name, count in sorted(cells.items())))
    return netlist, cells


# -------------------------------------------------------- testbench ----
def gate_testbench(build):
    # The netlist has no fmi_tables arrays, so a copy of tb_core without its
    # two backdoor loads is used. The smoke case loads the index by frames.
    text = open(os.path.join(ROOT, "tb", "top", "tb_core.sv")).read()
    pattern = re.compile(r"^\s*if \(\$value\$plusargs\(\"(jump|super)_image=%s\", image\)\)\n"
                         r"\s*\$readmemh\(image, dut\.tables\.\w+\);\n", re.M)
    text, count = pattern.subn("", text)
    if count != 2 or "dut." in text:
        raise SystemExit("gatelevel.py: tb_core.sv backdoor lines not found as expected")
    path = os.path.join(build, "tb_core_gate.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def compile_gate(build, rtl, netlist, testbench):
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True,
                            text=True).stdout.strip()
    cells = os.path.join(datdir, "ecp5", "cells_sim.v")
    if not os.path.exists(cells):
        raise SystemExit(f"gatelevel.py: {cells} not found")
    out = os.path.join(build, "obj")
    shutil.rmtree(out, ignore_errors=True)
    defines = run.clock_defines(rtl)

    # The DP16KD and TRELLIS_IO models come ahead of cells_sim.v, so its
    # DP16KD blackbox and TRELLIS_IO are the duplicates that Verilator drops.
    sources = [testbench,
               os.path.join(ROOT, "tb", "top", "fmi_host.sv"),
               os.path.join(ROOT, "tb", "models", "sram_model.v"),
               os.path.join(HERE, "dp16kd_gate.v"),
               os.path.join(HERE, "trellis_io_gate.v"),
               os.path.join(ROOT, "tb", "prims", "ecp5_sim.v"),
               cells,
               netlist]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--build-jobs", "2",
               "-MAKEFLAGS", "OPT_FAST=-O1", "--top-module", "tb_core",
               "+define+NO_INCLUDES=1", "-I" + os.path.join(datdir, "ecp5"),
               "-I" + rtl, "-I" + os.path.join(ROOT, "tb", "top"),
               "--Mdir", out, "-o", "sim"]
    command += [f"+define+{name}={value}" for name, value in sorted(defines.items())]
    log = os.path.join(build, "compile.log")
    wall = checked(command + sources, log, "Verilator build of the netlist", 5400)

    duplicates = set(re.findall(r"Duplicate declaration of module: '(\w+)'", open(log).read()))
    if duplicates != {"DP16KD", "TRELLIS_IO"}:
        raise SystemExit(f"gatelevel.py: duplicate modules {sorted(duplicates)}, "
                         "expected DP16KD and TRELLIS_IO")
    print(f"built the netlist testbench in {wall:.0f} s (DP16KD and TRELLIS_IO from "
          f"tb/release, IDDRX1F and ODDRX1F from tb/prims, other cells from {cells})")
    return [os.path.join(out, "sim")]


# -------------------------------------------------------------- run ----
def run_case(binary, build, label, case, mutate, wall_limit):
    folder = os.path.join(build, "cases", label)
    os.makedirs(folder, exist_ok=True)
    ctx, counter_seqs = run.build_case("core", case, build, folder)
    log_path = os.path.join(folder, "host.log")
    if os.path.exists(log_path):
        os.remove(log_path)
    command = binary + [f"+script={os.path.join(folder, 'script.txt')}", f"+log={log_path}",
                        f"+max_cycles={case.get('max_cycles', 4_000_000)}"] + ctx.plusargs
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=wall_limit)
        output, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        output += "\nERROR wall-clock time-out"
        code = -1
    wall = time.time() - started
    with open(os.path.join(folder, "sim.out"), "w") as handle:
        handle.write(output)
    failures, notes, cycles, count = run.check_case(ctx, counter_seqs, output, log_path, mutate)
    if code != 0:
        failures.append(f"simulator exit code {code}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} {label}: {len(ctx.script.reads)} reads, {count} results, "
          f"{cycles} core cycles, {wall:.1f} s")
    for line in notes + failures:
        print(f"    {line}")
    return not failures, cycles, wall


def main():
    parser = argparse.ArgumentParser(description="smoke case on the synthesized core")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "release", "gate"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--reads", type=int, default=400)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--wall", type=int, default=3600, help="wall-clock limit per run in s")
    parser.add_argument("--mutate", type=int, help="corrupt one expected result")
    parser.add_argument("--no-rtl", action="store_true", help="skip the RTL run")
    parser.add_argument("--reuse", action="store_true",
                        help="reuse the netlist and its simulator build when present")
    args = parser.parse_args()

    for tool in ("yosys", "yosys-config", "verilator"):
        require(tool)
    build = os.path.abspath(args.build)
    rtl = os.path.abspath(args.rtl)
    os.makedirs(build, exist_ok=True)

    netlist = os.path.join(build, f"{TOP}_gate.v")
    gate_binary = [os.path.join(build, "obj", "sim")]
    if not (args.reuse and os.path.exists(netlist) and os.path.exists(gate_binary[0])):
        netlist, _ = synthesize(build, rtl)
        testbench = gate_testbench(build)
        gate_binary = compile_gate(build, rtl, netlist, testbench)

    case = {"scenario": "load_mixed", "reads": args.reads, "seed": args.seed,
            "name": "gate_smoke"}
    passed, gate_cycles, gate_wall = run_case(gate_binary, build, "netlist", case,
                                              args.mutate, args.wall)
    ok = passed
    if not args.no_rtl:
        rtl_binary = run.compile_sim("core", "verilator", os.path.join(build, "rtl"), rtl)
        rtl_passed, rtl_cycles, rtl_wall = run_case(rtl_binary, build, "rtl", case,
                                                    args.mutate, args.wall)
        ok = ok and rtl_passed
        print(f"core cycles: netlist {gate_cycles}, RTL {rtl_cycles}; wall time: netlist "
              f"{gate_wall:.1f} s, RTL {rtl_wall:.1f} s")
        logs = [open(os.path.join(build, "cases", label, "host.log")).read()
                for label in ("netlist", "rtl")]
        print(f"host logs of the two runs {'are identical' if logs[0] == logs[1] else 'differ'}")
    print(f"gate-level smoke test: {'passed' if ok else 'FAILED'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
