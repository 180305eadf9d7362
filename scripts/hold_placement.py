# ============================================================================
# hold_placement.py : nextpnr pre-route script, block RAM inputs off short routes
# ============================================================================
# A register that feeds a block RAM input directly can be placed where one
# pip reaches the pin, and the DIB pins of the DP16KD hold for 0.228 ns. Each
# such register is moved to the nearest free site from which no route is
# shorter than the hold time, the assumed clock skew and a margin need.

import json
import os
import re
import sys

sys.path.insert(0, "scripts")
from check_clocks import SKEW_NS, hold_table  # noqa: E402

FF_BEL = re.compile(r"^X(\d+)/Y(\d+)/SLICE([A-D])\.FF([01])$")
# The margin keeps every such hold slack at 0.40 ns or more, 0.10 ns above
# the skew, so that a change of the cell figures does not reach the bound.
MARGIN_NS = 0.10
RADIUS = 10
DEVICE = os.environ.get("ROUTED_DEVICE", "LFE5U-85F-7-CABGA554")
DATABASE = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")


# ------------------------------------------------------------ figures ----
# fastest flip-flop clock-to-output of the speed grade
def clock_to_output():
    grade = re.search(r"-(\d)-", DEVICE).group(1)
    path = os.path.join(DATABASE, "ECP5", "timing", "speed_%s" % grade, "cells.json")
    with open(path) as handle:
        cells = json.load(handle)
    delays = [min(entry["rising"] + entry["falling"]) / 1000.0 for entry in cells["SLOGICB"]
              if entry.get("type") == "IOPath" and entry.get("from_pin") == "CLK"
              and str(entry.get("to_pin", "")).startswith("Q")]
    if not delays:
        raise ValueError("no flip-flop clock-to-output in %s" % path)
    return min(delays)


HOLDS = hold_table(DEVICE)["DP16KD"]
CLOCK_TO_Q = clock_to_output()


def pip_ns(pip):
    return ctx.getDelayNS(ctx.getPipDelay(pip).minDelay())


# Every wire from which the pin is reached in less than limit ns, with the
# shortest such delay, searched backwards from the pin.
def near_wires(pin_wire, limit):
    best = {pin_wire: 0.0}
    frontier = [(0.0, pin_wire)]
    while frontier:
        frontier.sort()
        delay, wire = frontier.pop(0)
        if delay > best.get(wire, limit):
            continue
        for pip in ctx.getPipsUphill(wire):
            source = ctx.getPipSrcWire(pip)
            total = delay + pip_ns(pip)
            if total < limit and total < best.get(source, limit):
                best[source] = total
                frontier.append((total, source))
    return best


# ---------------------------------------------------------- placement ----
def location(bel):
    match = FF_BEL.match(bel)
    return (int(match.group(1)), int(match.group(2))) if match else None


def slice_bels(x, y, part):
    return ["X%d/Y%d/SLICE%s.%s" % (x, y, part, half) for half in ("K0", "K1", "FF0", "FF1")]


# Moves stay in the register's own column, so that no move leaves a region
# of floorplan.py, whose bounds are columns.
def nearby(x, y, radius):
    steps = sorted((dy for dy in range(-radius, radius + 1) if dy), key=abs)
    return [(x, y + dy) for dy in steps]


def free(bel):
    try:
        return ctx.checkBelAvail(bel)
    except Exception:
        return False


def parameter(cell, key):
    for name, value in cell.params:
        if name == key:
            return str(value)
    return None


# A register fed on DI takes its LUT along, because only the LUT of its own
# slice reaches DI. Any other LUT, carry or RAM cell stays put.
def partner(cell):
    for key, info in cell.ports:
        if key != "DI" or info.net is None:
            continue
        driver = info.net.driver.cell
        if driver is None or driver.type != "TRELLIS_COMB" or parameter(driver, "MODE") not in (None, "LOGIC"):
            return False
        return driver
    return None


def move(cells, bels):
    old = [(cell, cell.bel) for cell in cells]
    for cell, bel in old:
        ctx.unbindBel(bel)
    for cell, bel in zip(cells, bels):
        ctx.bindBel(bel, cell, STRENGTH_STRONG)
    if all(ctx.isBelLocationValid(bel, False) for bel in bels + [bel for _, bel in old]):
        return True
    for cell, bel in zip(cells, bels):
        ctx.unbindBel(bel)
    for cell, bel in old:
        ctx.bindBel(bel, cell, STRENGTH_STRONG)
    return False


def too_close(bel, pins):
    wire = ctx.getBelPinWire(bel, "Q")
    return any(wire in near for near in pins)


# ------------------------------------------------------------ search ----
# registers feeding a RAM pin whose hold leaves less than the skew after the
# fastest route, with the wires that reach each such pin too fast
registers = {}
cells = {}
needs = []
for name, cell in ctx.cells:
    if cell.type != "DP16KD":
        continue
    for port, info in cell.ports:
        net = info.net
        if net is None or net.driver.cell is None or net.driver.cell.type != "TRELLIS_FF":
            continue
        if not str(info.type).endswith("PORT_IN"):
            continue
        need = HOLDS.get(port, max(HOLDS.values())) + SKEW_NS + MARGIN_NS - CLOCK_TO_Q
        if need <= 0:
            continue
        needs.append(need)
        pin_wire = ctx.getBelPinWire(cell.bel, port)
        cells[net.driver.cell.name] = net.driver.cell
        registers.setdefault(net.driver.cell.name, []).append(near_wires(pin_wire, need))

moved = kept = 0
failed = []
for name, pins in sorted(registers.items()):
    cell = cells[name]
    if not too_close(cell.bel, pins):
        kept += 1
        continue
    x, y = location(cell.bel)
    half = cell.bel[-1]
    lut = partner(cell)
    done = False
    if lut is not False:
        for tile in nearby(x, y, RADIUS):
            for part in "ABCD":
                for side in (int(half), 1 - int(half)):
                    lut_bel, ff_bel = slice_bels(tile[0], tile[1], part)[side::2]
                    if not free(ff_bel) or too_close(ff_bel, pins):
                        continue
                    if lut is None:
                        done = move([cell], [ff_bel])
                    elif free(lut_bel):
                        done = move([cell, lut], [ff_bel, lut_bel])
                    if done:
                        break
                if done:
                    break
            if done:
                break
    if done:
        moved += 1
    else:
        failed.append(name)

print("hold_placement: %d RAM pins need up to %.3f ns of route from %d registers, %d kept, %d moved, "
      "%d left" % (len(needs), max(needs, default=0.0), len(registers), kept, moved, len(failed)))
for name in failed:
    print("hold_placement: no site found for %s" % name)
