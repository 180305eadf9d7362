#!/usr/bin/env python3
# ============================================================================
# check_same_pins.py : update image placed on the golden image's pins
# ============================================================================

import argparse
import copy
import json
import os
import sys
import tempfile

# I/O cell attributes that the pin file or the RTL sets
IO_ATTRIBUTES = ("NEXTPNR_BEL", "LOC", "IO_TYPE", "PULLMODE", "DRIVE", "SLEWRATE",
                 "BEL_STRENGTH", "DIFFRESISTOR", "TERMINATION", "HYSTERESIS", "CLAMP")


class Failure(Exception):
    pass


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error.strerror))
    except ValueError as error:
        raise Failure("%s is not valid JSON: %s" % (path, error))


# ------------------------------------------------------------------ pins ----
def pin_table(placed_path):
    modules = load(placed_path).get("modules", {})
    if len(modules) != 1:
        raise Failure("%s holds %d modules, not one" % (placed_path, len(modules)))
    top = next(iter(modules.values()))
    ports, cells = top.get("ports"), top.get("cells")
    if not ports or not cells:
        raise Failure("%s has no ports or no cells" % placed_path)

    pad_of_bit = {}
    for name, cell in cells.items():
        if cell.get("type") != "TRELLIS_IO":
            continue
        for bit in cell.get("connections", {}).get("B", []):
            pad_of_bit[bit] = cell

    table = {}
    for port, info in ports.items():
        for index, bit in enumerate(info.get("bits", [])):
            cell = pad_of_bit.get(bit)
            if cell is None:
                raise Failure("%s: port %s[%d] has no I/O cell" % (placed_path, port, index))
            attributes = cell.get("attributes", {})
            table["%s[%d]" % (port, index)] = tuple(
                [info.get("direction"), cell.get("parameters", {}).get("DIR")] +
                [attributes.get(key) for key in IO_ATTRIBUTES])
    return table


def pll_table(routed_path):
    plls = load(routed_path).get("plls")
    if not plls:
        raise Failure("%s lists no PLL" % routed_path)
    return plls


# --------------------------------------------------------------- compare ----
def compare(golden_dir, update_dir):
    lines = []
    golden = pin_table(os.path.join(golden_dir, "placed.json"))
    update = pin_table(os.path.join(update_dir, "placed.json"))
    differ = []
    for pin in sorted(set(golden) | set(update)):
        if pin not in update:
            differ.append("%s missing in the update image" % pin)
        elif pin not in golden:
            differ.append("%s only in the update image" % pin)
        elif golden[pin] != update[pin]:
            changed = [key for key, old, new in zip(("direction", "DIR") + IO_ATTRIBUTES,
                                                    golden[pin], update[pin]) if old != new]
            differ.append("%s differs in %s (%s against %s)" % (
                pin, ", ".join(changed), golden[pin], update[pin]))
    if differ:
        lines.append("check same_pins pins %d ns FAIL  %d of %d pins differ: %s" % (
            len(golden), len(differ), len(golden), "; ".join(differ[:4])))
    else:
        lines.append("check same_pins pins %d ns PASS  every pin on the same ball, site and "
                     "I/O settings" % len(golden))

    golden_plls = pll_table(os.path.join(golden_dir, "routed.json"))
    update_plls = pll_table(os.path.join(update_dir, "routed.json"))
    if golden_plls != update_plls:
        names = sorted(name for name in set(golden_plls) | set(update_plls)
                       if golden_plls.get(name) != update_plls.get(name))
        lines.append("check same_pins plls %d ns FAIL  settings differ in %s" % (
            len(golden_plls), ", ".join(names)))
    else:
        lines.append("check same_pins plls %d ns PASS  every PLL setting and output equal" %
                     len(golden_plls))
    return lines


def run(golden_dir, update_dir):
    try:
        lines = compare(golden_dir, update_dir)
    except Failure as failure:
        lines = ["check same_pins - - ns FAIL  %s" % failure]
    for line in lines:
        print(line)
    return not any(" FAIL " in line + " " for line in lines)


# ------------------------------------------------------------- self-test ----
def small_design():
    def pad(bel, loc, bit):
        return {"type": "TRELLIS_IO", "parameters": {"DIR": "OUTPUT"},
                "attributes": {"NEXTPNR_BEL": bel, "LOC": loc, "IO_TYPE": "LVCMOS25"},
                "connections": {"B": [bit], "I": [bit + 100]}}
    placed = {"modules": {"top": {
        "ports": {"led": {"direction": "output", "bits": [2, 3]}},
        "cells": {"led0": pad("X0/Y5/PIOA", "A1", 2), "led1": pad("X0/Y5/PIOB", "A2", 3)}}}}
    routed = {"plls": {"clocks.core_pll": {"CLKI_DIV": 3, "CLKFB_DIV": 16,
                                           "outputs": {"CLKOP": "clk_sram"}}}}
    return placed, routed


def self_test():
    def moved(placed, routed):
        placed["modules"]["top"]["cells"]["led1"]["attributes"]["LOC"] = "B2"

    def io_type(placed, routed):
        placed["modules"]["top"]["cells"]["led0"]["attributes"]["IO_TYPE"] = "LVCMOS33"

    def pll(placed, routed):
        routed["plls"]["clocks.core_pll"]["CLKFB_DIV"] = 17

    def port_gone(placed, routed):
        placed["modules"]["top"]["ports"]["led"]["bits"].pop()

    def no_pad(placed, routed):
        del placed["modules"]["top"]["cells"]["led0"]

    def no_ports(placed, routed):
        placed["modules"]["top"]["ports"] = {}

    cases = [("good", None, True), ("bad_moved_pin", moved, False),
             ("bad_io_type", io_type, False), ("bad_pll_setting", pll, False),
             ("bad_missing_port", port_gone, False), ("bad_no_io_cell", no_pad, False),
             ("bad_no_ports", no_ports, False),
             ("bad_missing_file", "missing", False)]
    ok = True
    with tempfile.TemporaryDirectory(prefix="check_same_pins.") as work:
        for name, change, expected in cases:
            folders = []
            for image in ("golden", "update"):
                folder = os.path.join(work, name, image)
                os.makedirs(folder)
                placed, routed = small_design()
                if callable(change) and (image == "update" or change.__name__ == "no_ports"):
                    change(placed, routed)
                if not (image == "update" and change == "missing"):
                    with open(os.path.join(folder, "placed.json"), "w") as handle:
                        json.dump(placed, handle)
                with open(os.path.join(folder, "routed.json"), "w") as handle:
                    json.dump(copy.deepcopy(routed), handle)
                folders.append(folder)
            saved = sys.stdout
            sys.stdout = open(os.devnull, "w")
            try:
                passed = run(*folders)
            finally:
                sys.stdout.close()
                sys.stdout = saved
            verdict = passed == expected
            ok &= verdict
            print("self-test same_pins %-20s %s" % (name, "PASS" if verdict else "FAIL"))
    return ok


def main():
    parser = argparse.ArgumentParser(description="pins and PLLs of two routed images")
    parser.add_argument("golden", nargs="?", help="seed folder of the golden image")
    parser.add_argument("update", nargs="?", help="seed folder of the update image")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test() else 1)
    if not args.golden or not args.update:
        parser.error("two seed folders or --self-test are needed")
    sys.exit(0 if run(args.golden, args.update) else 1)


if __name__ == "__main__":
    main()
