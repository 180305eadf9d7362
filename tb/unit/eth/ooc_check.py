#!/usr/bin/env python3
# ============================================================================
# ooc_check.py : out-of-context Fmax per clock and seed against targets
# ============================================================================
"""ooc_check.py OOC_DIR SEED... reads OOC_DIR/nextpnr_SEED.log for every seed."""
import os
import re
import sys

# MHz, a third above each clock
TARGETS = {
    "clk_rx":   167.0,
    "clk_tx":   167.0,
    "clk_core":  89.0,
    "clk_ctrl":  67.0,
}

FMAX = re.compile(r"Max frequency for clock\s+'(\w+)':\s+([0-9.]+) MHz")


def read_log(path):
    if not os.path.exists(path):
        sys.exit(f"ooc_check: {path} is missing")
    found = {}
    for line in open(path):
        match = FMAX.search(line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def main(folder, seeds):
    failures = 0
    print(f"{'seed':<6}" + "".join(f"{clock:>10}" for clock in TARGETS))
    for seed in seeds:
        found = read_log(os.path.join(folder, f"nextpnr_{seed}.log"))
        cells = []
        for clock, target in TARGETS.items():
            if clock not in found:
                cells.append(f"{'none':>10}")
                failures += 1
                continue
            mark = "" if found[clock] >= target else "*"
            failures += mark == "*"
            cells.append(f"{found[clock]:>9.1f}{mark or ' '}")
        print(f"{seed:<6}" + "".join(cells))
    print("targets " + ", ".join(f"{clock} {target:.0f}" for clock, target in TARGETS.items())
          + " MHz, * marks a miss")
    if failures:
        sys.exit(f"ooc_check: {failures} clock figures missing or below target")


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2:])
