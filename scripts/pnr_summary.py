#!/usr/bin/env python3
# ============================================================================
# pnr_summary.py : clock, crossing and utilization table over seeds
# ============================================================================

import json
import os
import re
import sys

COMMITTED_SEED = "1"
# capture to core settles in the period less the capture phase, less the
# clock skew allowance of the SRAM budget
CAPTURE_LIMIT_NS = 13.04
# an asynchronous crossing holds its data for at least two destination
# cycles, so its routed delay is bounded by one destination period
PERIOD_NS = {"clk_core": 15.0, "clk_ctrl": 20.0, "clk_rx": 8.0, "clk_tx": 8.0}


def cross_domain(log):
    paths = {}
    blocks = re.split(r"Info: Critical path report for ", log)
    for block in blocks[1:]:
        head = block.split("\n", 1)[0]
        match = re.match(r"cross-domain path '([^']+)' -> '([^']+)'", head)
        if not match:
            continue
        totals = re.findall(r"^Info:\s+\S+\s+[\d.]+\s+([\d.]+) ", block, re.M)
        if totals:
            paths[(match.group(1), match.group(2))] = float(totals[-1])
    return paths


def main():
    out = sys.argv[1]
    seeds = sys.argv[2:]
    failures = []
    passing = {}
    for seed in seeds:
        directory = os.path.join(out, "seed%s" % seed)
        report_path = os.path.join(directory, "report.json")
        log_path = os.path.join(directory, "nextpnr.log")
        if not os.path.exists(report_path) or not os.path.exists(log_path):
            failures.append("seed %s: no report" % seed)
            passing[seed] = False
            continue
        with open(report_path) as handle:
            report = json.load(handle)
        with open(log_path) as handle:
            log = handle.read()
        ok = True
        print("seed %s" % seed)
        for clock, figures in sorted(report["fmax"].items()):
            verdict = "PASS" if figures["achieved"] >= figures["constraint"] else "FAIL"
            ok &= verdict == "PASS"
            print("  %-32s %8.2f MHz  target %7.2f  %s" % (clock, figures["achieved"], figures["constraint"], verdict))
        for (source, sink), delay in sorted(cross_domain(log).items()):
            source_clock = source.split("$")[-1]
            sink_clock = sink.split("$")[-1]
            if "capture" in source:
                limit = CAPTURE_LIMIT_NS
            elif sink_clock in PERIOD_NS and source_clock in PERIOD_NS:
                limit = PERIOD_NS[sink_clock]
            else:
                continue
            verdict = "PASS" if delay <= limit else "FAIL"
            ok &= verdict == "PASS"
            print("  %-32s %8.2f ns   limit %6.2f  %s" % (source_clock + " -> " + sink_clock, delay, limit, verdict))
        for line in re.findall(r"^post_route: .*$", log, re.M):
            print("  " + line)
        passing[seed] = ok
        if not ok:
            failures.append("seed %s misses a target" % seed)
    if not passing.get(COMMITTED_SEED, False):
        print("pnr_summary: the committed seed %s does not meet every target" % COMMITTED_SEED)
        sys.exit(1)
    others = [seed for seed in seeds if seed != COMMITTED_SEED and passing.get(seed)]
    if len(seeds) > 1 and not others:
        print("pnr_summary: no other seed meets every target")
        sys.exit(1)
    for failure in failures:
        print("pnr_summary: " + failure)
    print("pnr_summary: committed seed meets every target; also met on seeds %s" % " ".join(others))


if __name__ == "__main__":
    main()
