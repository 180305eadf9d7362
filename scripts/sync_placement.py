# ============================================================================
# sync_placement.py : nextpnr pre-route script, synchronizer stages together
# ============================================================================

import re

FF_BEL = re.compile(r"^X(\d+)/Y(\d+)/SLICE([A-D])\.FF([01])$")
SYNC_NAME = re.compile(r"(stage\d|_sync)")
LAUNCHERS = {"TRELLIS_FF", "IOLOGIC", "SIOLOGIC", "TRELLIS_IO", "EHXPLLL"}
RADIUS = 4


def port_net(cell, port):
    for key, info in cell.ports:
        if key == port:
            return info.net
    return None


def clock_name(cell):
    net = port_net(cell, "CLK")
    return net.name if net is not None else ""


def location(bel):
    match = FF_BEL.match(bel)
    return (int(match.group(1)), int(match.group(2))) if match else None


def tile_bels(x, y):
    return ["X%d/Y%d/SLICE%s.FF%s" % (x, y, part, ff) for part in "ABCD" for ff in "01"]


def nearby(x, y, radius):
    steps = sorted(((dx, dy) for dx in range(-radius, radius + 1) for dy in range(-radius, radius + 1)),
                   key=lambda step: abs(step[0]) + abs(step[1]))
    return [(x + dx, y + dy) for dx, dy in steps]


def place(moves):
    old = [(cell, cell.bel) for cell, _ in moves]
    for cell, bel in old:
        ctx.unbindBel(bel)
    for cell, bel in moves:
        ctx.bindBel(bel, cell, STRENGTH_STRONG)
    if all(ctx.isBelLocationValid(bel, False) for _, bel in moves + old):
        return True
    for cell, bel in moves:
        ctx.unbindBel(bel)
    for cell, bel in old:
        ctx.bindBel(bel, cell, STRENGTH_STRONG)
    return False


def free(bel):
    try:
        return ctx.checkBelAvail(bel)
    except Exception:
        return False


def join(first, second):
    x, y = location(first.bel)

    # second stage into a free flip-flop next to the first
    for tile in nearby(x, y, 1):
        for bel in tile_bels(*tile):
            if free(bel) and place([(second, bel)]):
                return True

    # both stages into one free slice close by, then further out, since a
    # pair left apart can route past the quarter-period bound
    for tile in nearby(x, y, 2 * RADIUS):
        for part in "ABCD":
            pair = ["X%d/Y%d/SLICE%s.FF%s" % (tile[0], tile[1], part, ff) for ff in "01"]
            if all(free(bel) for bel in pair) and place([(first, pair[0]), (second, pair[1])]):
                return True

    # Near the device edge a full region can leave no free slice, so the
    # second stage goes to the nearest free flip-flop, or the first stage to
    # one beside the second.
    for tile in nearby(x, y, 2 * RADIUS):
        for bel in tile_bels(*tile):
            if free(bel) and place([(second, bel)]):
                return True
    x, y = location(second.bel)
    for tile in nearby(x, y, 2 * RADIUS):
        for bel in tile_bels(*tile):
            if free(bel) and place([(first, bel)]):
                return True
    return False


# synchronizer first stages: named as such and fed on M from another clock
firsts = []
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or not SYNC_NAME.search(name):
        continue
    net = port_net(cell, "M")
    if net is None or net.driver.cell is None or net.driver.cell.type not in LAUNCHERS:
        continue
    driver = net.driver.cell
    source_clock = clock_name(driver) if driver.type in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC") else ""
    if source_clock != clock_name(cell):
        firsts.append(cell)

# Only legal free sites are used, so the placement stays valid for the router.
pairs = moved = kept = 0
apart = []
for first in firsts:
    output = port_net(first, "Q")
    if output is None or location(first.bel) is None:
        continue
    for user in output.users:
        second = user.cell
        if second is None or second.type != "TRELLIS_FF" or user.port != "M" \
                or clock_name(second) != clock_name(first):
            continue
        pairs += 1
        if location(second.bel) == location(first.bel):
            kept += 1
        elif join(first, second):
            moved += 1
        else:
            apart.append((first.name, second.name))

print("sync_placement: %d first stages, %d stage pairs, %d already in one tile, %d moved, %d left apart" % (
    len(firsts), pairs, kept, moved, pairs - kept - moved))
for names in apart:
    print("sync_placement: left apart %s -> %s" % names)
