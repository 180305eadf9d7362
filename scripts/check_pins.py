#!/usr/bin/env python3
# ============================================================================
# check_pins.py : pin plan check against the Trellis database
# ============================================================================

import argparse
import json
import os
import re
import sys

TRELLIS = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
VOLTS = {"LVCMOS25": 2.5, "LVCMOS33": 3.3, "LVCMOS18": 1.8, "LVCMOS15": 1.5, "LVCMOS12": 1.2}
LEFT_BANKS = {0, 6, 7}
RIGHT_BANKS = {1, 2, 3}
CLOCKS = {"clk_25m": 25.0, "rgmii_rxc": 125.0}


def load_balls(device, package):
    path = os.path.join(TRELLIS, "ECP5", device, "iodb.json")
    with open(path) as handle:
        database = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    balls = {}
    for ball, loc in database["packages"][package].items():
        info = meta[(loc["row"], loc["col"], loc["pio"])]
        balls[ball] = (info["bank"], info.get("function", ""))
    return balls


def parse_lpf(path):
    locate = {}
    iotype = {}
    frequency = {}
    errors = []
    statement = re.compile(r'^\s*(LOCATE|IOBUF|FREQUENCY)\s+(COMP|PORT|NET)\s+"([^"]+)"\s+(.*);\s*$')
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            match = statement.match(line)
            if not match:
                errors.append("%s:%d: unparsed line: %s" % (path, number, line))
                continue
            kind, _, name, rest = match.groups()
            if kind == "LOCATE":
                site = re.match(r'SITE\s+"([A-Z0-9]+)"$', rest)
                if not site:
                    errors.append("%s:%d: bad LOCATE" % (path, number))
                    continue
                if name in locate:
                    errors.append("%s:%d: %s located twice" % (path, number, name))
                locate[name] = site.group(1)
            elif kind == "FREQUENCY":
                value = re.match(r"([\d.]+)\s*MHZ$", rest, re.I)
                if not value:
                    errors.append("%s:%d: bad FREQUENCY" % (path, number))
                    continue
                frequency[name] = float(value.group(1))
            elif kind == "IOBUF":
                io = re.search(r"IO_TYPE=(\w+)", rest)
                if not io:
                    errors.append("%s:%d: IOBUF without IO_TYPE" % (path, number))
                    continue
                iotype[name] = io.group(1)
    return locate, iotype, frequency, errors


def top_ports(path):
    with open(path) as handle:
        netlist = json.load(handle)
    top = [m for m, body in netlist["modules"].items() if body.get("attributes", {}).get("top")]
    if len(top) != 1:
        sys.exit("check_pins: no single top module in %s" % path)
    ports = []
    for name, port in netlist["modules"][top[0]]["ports"].items():
        width = len(port["bits"])
        if width == 1:
            ports.append(name)
        else:
            ports += ["%s[%d]" % (name, i) for i in range(width)]
    return ports


def check(lpf, ports, balls):
    locate, iotype, frequency, errors = parse_lpf(lpf)
    for clock, mhz in CLOCKS.items():
        if frequency.get(clock) != mhz:
            errors.append("%s must be constrained to %g MHz, found %s" % (clock, mhz, frequency.get(clock)))
    used = {}
    bank_volts = {}
    for port in ports:
        if port not in locate:
            errors.append("%s has no ball" % port)
            continue
        if port not in iotype:
            errors.append("%s has no I/O standard" % port)
    for port, ball in locate.items():
        if ports is not None and port not in ports:
            errors.append("%s is located but is not a top-level port" % port)
        if ball not in balls:
            errors.append("%s: ball %s is not a user I/O of the package" % (port, ball))
            continue
        if ball in used:
            errors.append("ball %s used by %s and %s" % (ball, used[ball], port))
        used[ball] = port
        bank, function = balls[ball]
        volts = VOLTS.get(iotype.get(port, ""), None)
        if volts is None:
            errors.append("%s: unknown I/O standard %s" % (port, iotype.get(port)))
            continue
        if bank_volts.setdefault(bank, (volts, port))[0] != volts:
            errors.append("bank %d mixes %.1f V (%s) and %.1f V (%s)" %
                          (bank, bank_volts[bank][0], bank_volts[bank][1], volts, port))

        # half and voltage rules
        if port.startswith("sram_a_") and not (bank in LEFT_BANKS and volts == 2.5):
            errors.append("%s on bank %d: SRAM A must stay in the left half on 2.5 V" % (port, bank))
        if port.startswith("sram_b_") and not (bank in RIGHT_BANKS and volts == 2.5):
            errors.append("%s on bank %d: SRAM B must stay in the right half on 2.5 V" % (port, bank))
        if (port.startswith("rgmii_") or port in ("phy_mdc", "phy_mdio")) and bank != 4:
            errors.append("%s on bank %d: PHY signals belong on bank 4" % (port, bank))
        if port == "phy_reset_n" and bank not in (4, 8):
            errors.append("%s on bank %d: PHY reset belongs on bank 4 or 8" % (port, bank))

        # configuration balls
        if port == "flash_cs_n" and "CSSPIN" not in function.split("/"):
            errors.append("flash_cs_n on %s (%s): must be the CSSPIN ball" % (ball, function))
        flash = re.match(r"flash_dq\[(\d)\]$", port)
        if flash and ("D%s" % flash.group(1)) not in function.split("/"):
            errors.append("%s on %s (%s): must be configuration D%s" % (port, ball, function, flash.group(1)))
        if port == "clk_25m" and "GPLL" not in function:
            errors.append("clk_25m on %s (%s): must be a PLL input ball" % (ball, function))
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lpf")
    parser.add_argument("--ports", required=True, help="yosys JSON netlist of the device top")
    parser.add_argument("--device", default="LFE5U-85F")
    parser.add_argument("--package", default="CABGA554")
    args = parser.parse_args()
    balls = load_balls(args.device, args.package)
    ports = top_ports(args.ports)
    errors = check(args.lpf, ports, balls)
    for error in errors:
        print("check_pins: FAIL %s" % error)
    if errors:
        sys.exit(1)
    print("check_pins: PASS %d ports on %d balls" % (len(ports), len(ports)))


if __name__ == "__main__":
    main()
