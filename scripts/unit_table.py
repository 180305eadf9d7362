#!/usr/bin/env python3
# ============================================================================
# unit_table.py : logic and block RAM per unit from the netlist
# ============================================================================

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = os.path.join(ROOT, "tests", "cases", "records", "unit_table")
TOP = "fmi_top"

COUNTED = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD"]

# requirement rows: key, name, count, LUT4 each, block RAMs each
ESTIMATES = [
    ("mac",    "Ethernet MAC (RGMII), UDP framing, register bus", 1, 4000, 10),
    ("intake", "Read intake and dispatch",                        1, 2500, 8),
    ("tables", "Shared jump and checkpoint-count tables",         1, 1200, 72),
    ("bank",   "SRAM bank controller with ECC and arbitration",   2, 2200, 4),
    ("whole",  "Whole-read search lane",                          2, 7000, 10),
    ("seed",   "Seed search lane",                                2, 7500, 10),
    ("result", "Result assembly and in-order release",            1, 3000, 10),
    ("loader", "Index loader and memory self-test",               1, 1000, 2),
]
ESTIMATE_TOTALS = (45100, 150)

# design units: name, instance path, requirement row (None: not estimated)
UNITS = [
    ("Ethernet unit",             "engine.eth",                  "mac"),
    ("control unit",              "engine.ctrl",                 "mac"),
    ("reset generation",          "engine.resets",               "mac"),
    ("training crossing",         "engine.cross_training",       "mac"),
    ("core register file",        "engine.core.registers",       "mac"),
    ("read intake",               "engine.core.intake",          "intake"),
    ("shared tables",             "engine.core.tables",          "tables"),
    ("bank controller A",         "engine.core.half_a.bank",     "bank"),
    ("bank controller B",         "engine.core.half_b.bank",     "bank"),
    ("whole-read lane A",         "engine.core.half_a.whole_lane", "whole"),
    ("whole-read lane B",         "engine.core.half_b.whole_lane", "whole"),
    ("seed lane A",               "engine.core.half_a.seed_lane", "seed"),
    ("seed lane B",               "engine.core.half_b.seed_lane", "seed"),
    ("result assembly",           "engine.core.result",          "result"),
    ("index loader",              "engine.core.loader",          "loader"),
    ("clocks",                    "clocks",                      None),
]

# units that may synthesize to flip-flops alone
SMALL = ["engine.resets", "engine.cross_training", "clocks"]

# Scopes that hold only wiring between units. A cell named in one of them
# takes its name from the net it drives, so it goes to the unit whose output
# port that net is or with the cell that it feeds, else to the wiring row.
WIRING = ["", "engine", "engine.core", "engine.core.half_a", "engine.core.half_b"]
WIRING_ROW = "top-level wiring"


class Failure(Exception):
    pass


# ---------------------------------------------------------------- inputs ----
def load_netlist(path):
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error.strerror))
    except ValueError as error:
        raise Failure("%s is not valid JSON: %s" % (path, error))
    modules = netlist.get("modules") if isinstance(netlist, dict) else None
    if not isinstance(modules, dict) or TOP not in modules:
        raise Failure("%s holds no module %s" % (path, TOP))
    top = modules[TOP]
    if not isinstance(top.get("cells"), dict) or not isinstance(top.get("netnames"), dict):
        raise Failure("module %s in %s has no cells or no netnames" % (TOP, path))
    return top


def port_directions(rtl):
    files = sorted(glob.glob(os.path.join(rtl, "*.v")))
    if not files:
        raise Failure("no Verilog files in %s" % rtl)
    token = re.compile(r"\[[^\]]*\]|[A-Za-z_]\w*|\S")
    ports = {}
    for path in files:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", handle.read()), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            table = ports.setdefault(match.group(1), {})
            header, _, body = match.group(2).partition(";")
            statements = [header] + [item for item in body.split(";")
                                     if re.match(r"\s*(input|output|inout)\b", item)]
            for statement in statements:
                direction = None
                for word in token.findall(statement):
                    if word in ("input", "output", "inout"):
                        direction = word
                    elif direction and re.match(r"[A-Za-z_]", word) and \
                            word not in ("wire", "reg", "logic", "signed"):
                        table[word] = direction
    return ports


# ------------------------------------------------------------ attribution ----
def unit_of_path(name):
    best = None
    for unit, path, _ in UNITS:
        if name.startswith(path + ".") and (best is None or len(path) > len(best[1])):
            best = (unit, path)
    return best


def wiring_scope(name):
    if name.startswith("$"):
        return None
    scope = name.rsplit(".", 1)[0] if "." in name else ""
    return scope if scope in WIRING else None


def scope_modules(cells):
    modules = {}
    for name, cell in cells.items():
        if cell.get("type") != "$scopeinfo":
            continue
        attributes = cell.get("attributes", {})
        module = attributes.get("module_hdlname") or attributes.get("module", "")
        modules[name] = module.split("\\")[1] if module.startswith("$paramod") else module
    return modules


def check_scopes(modules):
    problems = []
    for path in sorted(modules):
        if path in WIRING or any(path == unit_path or path.startswith(unit_path + ".")
                                 for _, unit_path, _ in UNITS):
            continue
        problems.append("instance %s (%s) belongs to no unit" % (path, modules[path]))
    for unit, path, _ in UNITS:
        if path not in modules:
            problems.append("unit %s: no instance %s in the netlist" % (unit, path))
    return problems


def attribute(top, directions):
    cells = top["cells"]
    modules = scope_modules(cells)
    problems = check_scopes(modules)

    aliases = {}
    for net, info in top["netnames"].items():
        for bit in info.get("bits", []):
            if isinstance(bit, int):
                aliases.setdefault(bit, []).append(net)

    def driven_unit(cell):
        found = set()
        for port, direction in cell.get("port_directions", {}).items():
            if direction != "output":
                continue
            for bit in cell["connections"].get(port, []):
                for net in aliases.get(bit, []):
                    for unit, path, _ in UNITS:
                        if not net.startswith(path + "."):
                            continue
                        port_name = net[len(path) + 1:]
                        module = modules.get(path, "")
                        if "." in port_name or module not in directions:
                            continue
                        if directions[module].get(port_name) == "output":
                            found.add(unit)
        return found

    counts = {unit: dict.fromkeys(COUNTED, 0) for unit, _, _ in UNITS}
    counts[WIRING_ROW] = dict.fromkeys(COUNTED, 0)
    through_ports = dict.fromkeys(COUNTED, 0)
    owners = {}
    wiring = []
    for name, cell in cells.items():
        kind = cell.get("type")
        if kind not in COUNTED:
            continue
        owner = unit_of_path(name)
        if owner:
            counts[owner[0]][kind] += 1
            owners[name] = owner[0]
        elif wiring_scope(name) is None:
            problems.append("%s %s is in no unit and no wiring scope" % (kind, name))
        else:
            wiring.append(name)

    # A cell named after the cell that it feeds (M_CE_LUT4_Z after M) goes
    # with that cell, so the shorter names are placed first.
    for name in sorted(wiring, key=len):
        cell = cells[name]
        kind = cell["type"]
        units = driven_unit(cell)
        if len(units) > 1:
            problems.append("%s %s drives output ports of %s" % (kind, name, ", ".join(sorted(units))))
            continue
        if not units:
            stem = name
            while "_" in stem and not units:
                stem = stem.rsplit("_", 1)[0]
                if owners.get(stem, WIRING_ROW) != WIRING_ROW:
                    units = {owners[stem]}
        owner = units.pop() if units else WIRING_ROW
        counts[owner][kind] += 1
        owners[name] = owner
        if owner != WIRING_ROW:
            through_ports[kind] += 1

    for unit, path, _ in UNITS:
        if path not in SMALL and counts[unit]["LUT4"] == 0:
            problems.append("unit %s has no LUT4 under %s" % (unit, path))
    totals = {kind: sum(1 for cell in cells.values() if cell.get("type") == kind) for kind in COUNTED}
    if totals["LUT4"] == 0:
        problems.append("the netlist has no LUT4")
    for kind in COUNTED:
        attributed = sum(row[kind] for row in counts.values())
        if attributed != totals[kind] and not problems:
            problems.append("%s: %d attributed of %d" % (kind, attributed, totals[kind]))
    return counts, totals, through_ports, problems


# ----------------------------------------------------------------- report ----
def sites(row):
    return row["LUT4"] + 2 * row["CCU2C"] + 4 * row["TRELLIS_DPR16X4"]


def print_tables(path, counts, totals, through_ports):
    with open(path, "rb") as handle:
        digest = hashlib.sha1(handle.read()).hexdigest()
    print("netlist %s sha1 %s" % (path, digest))
    print("LUT4 sites = LUT4 + 2 x CCU2C + 4 x TRELLIS_DPR16X4, before packing")
    print()

    rule = "-" * 104
    print(rule)
    print("%-20s %-31s %7s %7s %7s %7s %7s %7s" % (
        "unit", "instance", "LUT4", "CCU2C", "DPR16X4", "sites", "FF", "DP16KD"))
    print(rule)
    rows = [(unit, path) for unit, path, _ in UNITS] + [(WIRING_ROW, "fmi_top to fmi_half")]
    for unit, path in rows:
        row = counts[unit]
        print("%-20s %-31s %7d %7d %7d %7d %7d %7d" % (
            unit, path, row["LUT4"], row["CCU2C"], row["TRELLIS_DPR16X4"], sites(row),
            row["TRELLIS_FF"], row["DP16KD"]))
    print(rule)
    print("%-52s %7d %7d %7d %7d %7d %7d" % (
        "total", totals["LUT4"], totals["CCU2C"], totals["TRELLIS_DPR16X4"], sites(totals),
        totals["TRELLIS_FF"], totals["DP16KD"]))
    print("cells named in a wiring scope and placed by the port or cell they drive: %s" % ", ".join(
        "%d %s" % (through_ports[kind], kind) for kind in COUNTED))
    print()

    print(rule)
    print("%-48s %5s %9s %9s %9s %9s %9s" % (
        "requirement row", "count", "LUT4 est", "sites", "FF", "BRAM est", "DP16KD"))
    print(rule)
    sum_estimate = sum_ram = 0
    design = dict.fromkeys(["sites", "FF", "DP16KD"], 0)
    for key, name, count, lut_each, ram_each in ESTIMATES:
        members = [counts[unit] for unit, _, row in UNITS if row == key]
        row_sites = sum(sites(member) for member in members)
        row_ff = sum(member["TRELLIS_FF"] for member in members)
        row_ram = sum(member["DP16KD"] for member in members)
        sum_estimate += count * lut_each
        sum_ram += count * ram_each
        design["sites"] += row_sites
        design["FF"] += row_ff
        design["DP16KD"] += row_ram
        print("%-48s %5d %9d %9d %9d %9d %9d" % (
            name, count, count * lut_each, row_sites, row_ff, count * ram_each, row_ram))
    outside = [counts[unit] for unit, _, row in UNITS if row is None] + [counts[WIRING_ROW]]
    print("%-48s %5s %9s %9d %9d %9s %9d" % (
        "not in the estimate (clocks, wiring)", "-", "-", sum(sites(row) for row in outside),
        sum(row["TRELLIS_FF"] for row in outside), "-", sum(row["DP16KD"] for row in outside)))
    print(rule)
    print("%-48s %5d %9d %9d %9d %9d %9d" % (
        "total", sum(estimate[2] for estimate in ESTIMATES), sum_estimate, sites(totals),
        totals["TRELLIS_FF"], sum_ram, totals["DP16KD"]))
    if (sum_estimate, sum_ram) != ESTIMATE_TOTALS:
        raise Failure("estimate rows add up to %d LUT4 and %d block RAMs, not %d and %d" % (
            (sum_estimate, sum_ram) + ESTIMATE_TOTALS))


# ------------------------------------------------------------- two images ----
# The field upgrade may grow the design by a tenth of the design at 9d69f24
# (Field Upgrade, section 7.1), counted in LUT4 sites, flip-flops and DP16KD.
BUDGET = {"sites": 31619, "FF": 23158, "DP16KD": 133}


def unit_figures(row):
    return {"sites": sites(row), "FF": row["TRELLIS_FF"], "DP16KD": row["DP16KD"]}


def compare_images(golden_path, update_path, rtl, budget):
    directions = port_directions(rtl)
    images = []
    for path in (golden_path, update_path):
        counts, totals, _, problems = attribute(load_netlist(path), directions)
        if problems:
            raise Failure("%s: %s" % (path, problems[0]))
        images.append((counts, totals))
    (golden, golden_totals), (update, update_totals) = images

    rule = "-" * 104
    print("golden %s" % golden_path)
    print("update %s" % update_path)
    print(rule)
    print("%-20s %9s %9s %7s %9s %9s %7s %7s %7s %5s" % (
        "unit", "sites", "update", "growth", "FF", "update", "growth", "DP16KD", "update",
        "grow"))
    print(rule)
    for unit in [unit for unit, _, _ in UNITS] + [WIRING_ROW]:
        old, new = unit_figures(golden[unit]), unit_figures(update[unit])
        print("%-20s %9d %9d %+7d %9d %9d %+7d %7d %7d %+5d" % (
            unit, old["sites"], new["sites"], new["sites"] - old["sites"], old["FF"],
            new["FF"], new["FF"] - old["FF"], old["DP16KD"], new["DP16KD"],
            new["DP16KD"] - old["DP16KD"]))
    print(rule)
    old, new = unit_figures(golden_totals), unit_figures(update_totals)
    print("%-20s %9d %9d %+7d %9d %9d %+7d %7d %7d %+5d" % (
        "total", old["sites"], new["sites"], new["sites"] - old["sites"], old["FF"],
        new["FF"], new["FF"] - old["FF"], old["DP16KD"], new["DP16KD"],
        new["DP16KD"] - old["DP16KD"]))
    print()
    missed = []
    for key in ("sites", "FF", "DP16KD"):
        growth = 100.0 * (new[key] - old[key]) / old[key] if old[key] else 0.0
        verdict = "within" if new[key] <= budget[key] else "OVER"
        print("%-8s update %7d  budget %7d  %s  growth over this golden image %+.1f %%" % (
            key, new[key], budget[key], verdict, growth))
        if new[key] > budget[key]:
            missed.append("%s %d over the budget of %d" % (key, new[key], budget[key]))
    if missed:
        raise Failure("update image " + ", ".join(missed))


# -------------------------------------------------------------- self-test ----
def self_test():
    names = sorted(os.listdir(CASES)) if os.path.isdir(CASES) else []
    if "good" not in names or not any(name.startswith("bad_") for name in names):
        print("unit_table self-test FAIL  no good and bad cases in %s" % CASES)
        return False
    ok = True
    for name in names:
        case = os.path.join(CASES, name)
        expected = []
        expect_path = os.path.join(case, "expect.txt")
        if os.path.exists(expect_path):
            with open(expect_path) as handle:
                expected = [line.rstrip("\n") for line in handle if line.strip()]
        try:
            run = subprocess.run([sys.executable, os.path.abspath(__file__), "--rtl", os.path.join(case, "rtl"),
                                  os.path.join(case, "netlist.json")],
                                 capture_output=True, text=True, timeout=120)
        except subprocess.TimeoutExpired:
            print("unit_table self-test %-24s timed out FAIL" % name)
            ok = False
            continue
        output = run.stdout + run.stderr
        found = bool(expected) and all(line in output for line in expected)
        if name.startswith("bad_"):
            passed = run.returncode == 1 and "unit_table: FAIL" in output and found
        else:
            passed = run.returncode == 0 and "FAIL" not in output and found
        ok &= passed
        print("unit_table self-test %-24s exit %d  %s" % (name, run.returncode, "PASS" if passed else "FAIL"))

    # two images against a budget one short of the good netlist's figures
    good = os.path.join(CASES, "good")
    for name, margin, code in (("compare_within", 0, 0), ("compare_over_budget", 1, 1)):
        try:
            top = load_netlist(os.path.join(good, "netlist.json"))
            _, totals, _, _ = attribute(top, port_directions(os.path.join(good, "rtl")))
        except Failure as failure:
            print("unit_table self-test %-24s FAIL  %s" % (name, failure))
            ok = False
            continue
        figures = unit_figures(totals)
        budget = ",".join(str(figures[key] - margin) for key in ("sites", "FF", "DP16KD"))
        run = subprocess.run([sys.executable, os.path.abspath(__file__), "--rtl",
                              os.path.join(good, "rtl"), "--compare",
                              os.path.join(good, "netlist.json"),
                              os.path.join(good, "netlist.json"), "--budget", budget],
                             capture_output=True, text=True, timeout=120)
        output = run.stdout + run.stderr
        passed = run.returncode == code and (("over the budget" in output) == bool(code))
        ok &= passed
        print("unit_table self-test %-24s exit %d  %s" % (name, run.returncode,
                                                           "PASS" if passed else "FAIL"))
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--compare", nargs=2, metavar=("GOLDEN", "UPDATE"),
                        help="both images' netlists, per unit and against the budget")
    parser.add_argument("--budget", help="LUT4 sites, flip-flops and DP16KD, comma separated")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test() else 1)
    if args.compare:
        budget = dict(BUDGET)
        if args.budget:
            budget = dict(zip(("sites", "FF", "DP16KD"), map(int, args.budget.split(","))))
        try:
            compare_images(args.compare[0], args.compare[1], args.rtl, budget)
        except Failure as failure:
            print("unit_table: FAIL  %s" % failure)
            sys.exit(1)
        print("unit_table: update image within the budget")
        sys.exit(0)
    if not args.netlist:
        parser.error("a netlist or --self-test is needed")

    try:
        top = load_netlist(args.netlist)
        counts, totals, through_ports, problems = attribute(top, port_directions(args.rtl))
        if problems:
            for problem in problems[:40]:
                print("unit_table: FAIL  %s" % problem)
            if len(problems) > 40:
                print("unit_table: FAIL  %d more" % (len(problems) - 40))
            sys.exit(1)
        print_tables(args.netlist, counts, totals, through_ports)
    except Failure as failure:
        print("unit_table: FAIL  %s" % failure)
        sys.exit(1)
    except (KeyError, TypeError, AttributeError) as error:
        print("unit_table: FAIL  malformed netlist %s: %r" % (args.netlist, error))
        sys.exit(1)


if __name__ == "__main__":
    main()
