#!/usr/bin/env python3
# ============================================================================
# report_util.py : utilization figures from yosys and nextpnr
# ============================================================================

import argparse
import re
import sys

CELLS = ["LUT4", "TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4", "CCU2C", "EHXPLLL",
         "IDDRX1F", "ODDRX1F", "TRELLIS_IO", "MULT18X18D"]


def yosys_stat(path):
    with open(path) as handle:
        text = handle.read()
    marker = text.rfind("=== design hierarchy ===")
    body = text[marker:] if marker >= 0 else text
    figures = {}
    for cell in CELLS:
        found = re.findall(r"^\s+(\d+)\s+%s\s*$" % cell, body, re.M) or \
                re.findall(r"^\s+%s\s+(\d+)\s*$" % cell, body, re.M)
        if found:
            figures[cell] = int(found[-1])
    if "LUT4" not in figures:
        sys.exit("report_util: no LUT4 count in %s" % path)
    for cell in CELLS:
        print("%-16s %8s" % (cell, figures.get(cell, 0)))


def nextpnr_log(path):
    with open(path) as handle:
        text = handle.read()
    rows = re.findall(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", text)
    if not rows:
        sys.exit("report_util: no utilization section in %s" % path)
    for name, used, total, percent in rows:
        print("%-20s %7s / %-7s %3s%%" % (name, used, total, percent))
    clocks = re.findall(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", text)
    final = {}
    for name, fmax, verdict, target in clocks:
        final[name] = (fmax, verdict, target)
    for name, (fmax, verdict, target) in final.items():
        print("%-34s %8s MHz  %s at %s MHz" % (name, fmax, verdict, target))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--yosys-stat")
    parser.add_argument("--nextpnr")
    args = parser.parse_args()
    if not (args.yosys_stat or args.nextpnr):
        sys.exit("report_util: nothing to report")
    if args.yosys_stat:
        yosys_stat(args.yosys_stat)
    if args.nextpnr:
        nextpnr_log(args.nextpnr)


if __name__ == "__main__":
    main()
