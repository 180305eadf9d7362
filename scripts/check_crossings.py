#!/usr/bin/env python3
# ============================================================================
# check_crossings.py : clock crossings against their routed-delay bounds
# ============================================================================

import collections
import json
import os
import re
import subprocess
import sys

# ------------------------------------------------------------- clocks ----
DOMAINS = [
    (r"^(\$glbnet\$)?clk_core$", "core"),
    (r"^(\$glbnet\$)?clk_ctrl$", "ctrl"),
    (r"^(\$glbnet\$)?clk_tx$", "tx"),
    (r"^(\$glbnet\$)?clk_rx$", "rx"),
    (r"^(\$glbnet\$)?clk_capture_a$", "capture_a"),
    (r"^(\$glbnet\$)?clk_capture_b$", "capture_b"),
    (r"^(\$glbnet\$)?clk_sram$", "sram"),
    (r"rgmii_rxc", "rxc"),
]
PERIOD_NS = {"core": 15.0, "ctrl": 20.0, "tx": 8.0, "rx": 8.0, "rxc": 8.0,
             "capture_a": 15.0, "capture_b": 15.0, "sram": 7.5}

# A synchronizer stage must leave at least half the period for resolution
# after clock-to-output, route and setup, so its route gets a quarter.
STAGE_SHARE = 0.25

SYNC_NAME = re.compile(r"(stage\d|_sync)")


# ---------------------------------------------------------- crossings ----
# Each row names a crossing of the specification table, its domains, a
# pattern on the capturing cell and its bound: a number of nanoseconds, a
# number of destination periods ("periods", n) or None for no bound. yosys
# may name a capture register after the port it drives, so a register whose
# clock enable comes from the crossing's own logic matches its row as well.
ROWS = [
    ("rx_fifo_commit",  {"rx"}, {"core", "ctrl"}, r"\.(rx_core_fifo|rx_ctrl_fifo)\.cross_write\.", ("periods", 1)),
    ("rx_fifo_read",    {"core", "ctrl"}, {"rx"}, r"\.(rx_core_fifo|rx_ctrl_fifo)\.cross_read\.", 8.0),
    ("tx_fifo_commit",  {"core", "ctrl"}, {"tx"}, r"\.(core_queue|ctrl_queue)\.fifo\.cross_write\.", 8.0),
    ("tx_fifo_read",    {"tx"}, {"core", "ctrl"}, r"\.(core_queue|ctrl_queue)\.fifo\.cross_read\.", ("periods", 1)),
    ("config",          {"ctrl"}, {"rx", "tx"}, r"\.cross_cfg_(rx|tx)\.", 8.0),
    ("learned_peer",    {"rx"}, {"tx"}, r"\.cross_peer\.", 8.0),
    ("arp_request",     {"rx"}, {"tx"}, r"\.cross_arp\.", 8.0),
    ("rx_training",     {"rx"}, {"ctrl"}, r"\.cross_training\.", ("periods", 1)),
    ("gray_events",     {"rx", "tx"}, {"ctrl"}, r"\.ev_\w+_cross\.", 8.0),
    ("sram_command",    {"core"}, {"sram"}, r"\.bank\.(command_(second|pins)|io\.)", 6.75),
    ("sram_toggle",     {"core"}, {"sram"}, r"\.bank\.toggle_\w+", 2.625),
]
# Held payloads of the register bridge. yosys names some of their capture
# registers after the logic in front of them, so these rows also match a
# register by its clock enable, which the bridge's own state drives.
PAYLOADS = [
    ("request_payload", "ctrl", "core", r"\.ctrl\.bridge\.", ("periods", 2)),
    ("reply_payload",   "core", "ctrl", r"\.ctrl\.bridge\.", ("periods", 2)),
]


def domain_of(net):
    for pattern, name in DOMAINS:
        if re.search(pattern, net):
            return name
    return None


def bound_ns(bound, destination):
    if isinstance(bound, tuple):
        return bound[1] * PERIOD_NS[destination]
    return bound


def line(name, figure, bound, passed, text):
    figure_text = "-" if figure is None else "%.3f" % figure
    bound_text = "-" if bound is None else "%.3f" % bound
    print("check %s %s %s ns %s  %s" % (name, figure_text, bound_text, "PASS" if passed else "FAIL", text))
    return passed


def self_test():
    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "flow", "crossings")
    names = sorted(os.listdir(cases)) if os.path.isdir(cases) else []
    if "good.json" not in names or not any(name.startswith("bad_") for name in names):
        print("self-test crossings FAIL  no good and bad cases in %s" % cases)
        return False
    ok = True
    for name in names:
        run = subprocess.run([sys.executable, os.path.abspath(__file__), os.path.join(cases, name)],
                             capture_output=True, text=True, timeout=120)
        failed = run.returncode == 1 and " FAIL " in run.stdout
        expected = name.startswith("bad_")
        verdict = "PASS" if failed == expected and run.returncode in (0, 1) else "FAIL"
        ok &= verdict == "PASS"
        print("self-test crossings %-28s exit %d  %s" % (name, run.returncode, verdict))
    return ok


def main():
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(0 if self_test() else 1)
    if len(sys.argv) != 2:
        sys.exit("usage: check_crossings.py <routed.json> | --self-test")
    try:
        with open(sys.argv[1]) as handle:
            routed = json.load(handle)
        ok = check(routed)
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print("check crossings - - ns FAIL  unreadable or malformed %s: %r" % (sys.argv[1], error))
        ok = False
    sys.exit(0 if ok else 1)


def check(routed):
    arcs = routed["arcs"]
    ok = True
    unknown = set()

    def domain(net):
        name = domain_of(net)
        if name is None:
            unknown.add(net)
        return name

    # synchronizer chains
    follows = collections.defaultdict(list)
    for arc in arcs:
        if arc["kind"] == "stage":
            follows[arc["from"]["cell"]].append(arc)

    def is_first_stage(cell):
        return SYNC_NAME.search(cell) is not None and bool(follows.get(cell))

    # sort the crossing arcs into rows
    figures = collections.defaultdict(list)
    synchronized = collections.defaultdict(list)
    resets = []
    unlisted = []
    logic_into_sync = []
    captured = []
    first_stages = set()
    for arc in arcs:
        if arc["kind"] not in ("cross", "logic"):
            continue
        clocks = [net for net in arc.get("launch", []) if not net.startswith("pin:")]
        if not clocks:
            continue
        target = domain(arc["to"]["clock"])
        sources = {domain(net) for net in clocks} - {None}
        if target is None or not sources:
            continue
        cell = arc["to"]["cell"]
        sink_is_sync = arc["to"]["type"] == "TRELLIS_FF" and is_first_stage(cell)
        if arc["to"]["port"] == "LSR":
            resets.append(arc)
            continue
        if sources <= {"capture_a", "capture_b"} and target == "core":
            captured.append(arc)
            continue
        if sink_is_sync and arc["kind"] == "logic":
            logic_into_sync.append(arc)
            continue
        if sink_is_sync:
            first_stages.add(cell)
        matched = False
        enable = arc["to"].get("enable", "")
        for name, from_set, to_set, pattern, bound in ROWS:
            if sources <= from_set and target in to_set and (re.search(pattern, cell) or re.search(pattern, enable)):
                figures[(name, target, bound)].append(arc)
                matched = True
                break
        if matched:
            continue
        if sink_is_sync:
            synchronized[(sorted(sources)[0], target)].append(arc)
            continue
        for name, source, destination, pattern, bound in PAYLOADS:
            if sources == {source} and target == destination \
                    and (re.search(pattern, cell) or re.search(pattern, enable)):
                figures[(name, target, bound)].append(arc)
                matched = True
        if not matched:
            unlisted.append(arc)

    if unknown:
        ok &= line("crossings_clocks", None, None, False, "unknown clock nets: %s" % " ".join(sorted(unknown)))

    # bounded crossings, one line per row and destination
    for name, from_set, to_set, pattern, bound in ROWS:
        for target in sorted(to_set):
            rows = figures.get((name, target, bound), [])
            limit = bound_ns(bound, target)
            if not rows:
                ok &= line("crossing_%s_%s" % (name, target), None, limit, False, "no arc found")
                continue
            worst = max(rows, key=lambda arc: arc["path"])
            ok &= line("crossing_%s_%s" % (name, target), worst["path"], limit, worst["path"] <= limit,
                       "%d arcs, worst into %s" % (len(rows), worst["to"]["cell"]))
    for name, source, destination, pattern, bound in PAYLOADS:
        rows = figures.get((name, destination, bound), [])
        limit = bound_ns(bound, destination)
        if not rows:
            ok &= line("crossing_%s" % name, None, limit, False, "no arc found")
            continue
        worst = max(rows, key=lambda arc: arc["path"])
        ok &= line("crossing_%s" % name, worst["path"], limit, worst["path"] <= limit,
                   "%d arcs, worst into %s" % (len(rows), worst["to"]["cell"]))

    # Read data from the capture cells is bounded per bank at the sweep limits
    # by the SRAM check, so it is only listed here.
    if not captured:
        ok &= line("capture_to_core", None, None, False, "no capture arcs found")
    else:
        worst = max(captured, key=lambda arc: arc["delay"])
        line("capture_to_core", worst["delay"], None, True,
             "%d arcs, worst %s, bounded by the SRAM check" % (len(captured), worst["net"]))

    # synchronizers and reset assertion, listed without a bound
    for (source, target), rows in sorted(synchronized.items()):
        worst = max(arc["path"] for arc in rows)
        line("sync_%s_%s" % (source, target), worst, None, True, "%d synchronizer inputs, no bound" % len(rows))
    if resets:
        line("reset_assertion", max(arc["path"] for arc in resets), None, True,
             "%d asynchronous reset arcs, no bound" % len(resets))

    # faults
    for arc in logic_into_sync:
        ok &= line("sync_input_logic", arc["path"], None, False,
                   "%s reaches synchronizer %s through logic" % (arc["net"], arc["to"]["cell"]))
    for arc in unlisted:
        ok &= line("crossing_unlisted", arc["path"], None, False, "%s -> %s %s (%s to %s)" % (
            arc["from"]["cell"], arc["to"]["cell"], arc["to"]["port"],
            ",".join(arc.get("launch", [])), arc["to"]["clock"]))

    # synchronizer stage routes
    # Every register fed straight from a first stage counts as a second
    # stage, whatever its name, because it samples the same unresolved node.
    for arc in arcs:
        if arc["kind"] == "io" and arc["from"]["type"] in ("TRELLIS_IO", "EHXPLLL") \
                and arc["to"]["type"] == "TRELLIS_FF" and is_first_stage(arc["to"]["cell"]):
            first_stages.add(arc["to"]["cell"])
    stages = [arc for cell in sorted(first_stages) for arc in follows.get(cell, [])]
    if not stages:
        ok &= line("sync_stage_route", None, None, False, "no synchronizer stage arcs found")
    else:
        by_domain = collections.defaultdict(list)
        for arc in stages:
            name = domain(arc["to"]["clock"])
            if name is not None:
                by_domain[name].append(arc)
        for name, rows in sorted(by_domain.items()):
            limit = STAGE_SHARE * PERIOD_NS[name]
            worst = max(rows, key=lambda arc: arc["delay"])
            ok &= line("sync_stage_route_%s" % name, worst["delay"], limit, worst["delay"] <= limit,
                       "%d stage arcs, worst %s -> %s" % (len(rows), worst["from"]["cell"], worst["to"]["cell"]))
        if unknown:
            ok = False
    return ok


if __name__ == "__main__":
    main()
