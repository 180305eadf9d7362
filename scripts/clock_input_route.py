# ============================================================================
# clock_input_route.py : nextpnr pre-route script, pad clock inputs routed first
# ============================================================================
# The route from the RXC ball to its DCCA sets the receive clock-tree delay
# that training must cover. Left to the router it varied from 2.231 to
# 2.634 ns with the rest of the design, so the fastest route within a few
# tiles is bound and locked before routing.

import heapq
import re

TILE = re.compile(r"^X(\d+)/Y(\d+)/")
REACH = 8


def tile(name):
    match = TILE.match(name)
    return (int(match.group(1)), int(match.group(2))) if match else None


def pip_ns(pip):
    return ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())


# fastest path of pips from source to sink, kept within REACH tiles of the
# box around both ends
def fastest(source, sink, ends):
    low = [min(end[axis] for end in ends) - REACH for axis in (0, 1)]
    high = [max(end[axis] for end in ends) + REACH for axis in (0, 1)]
    best = {source: 0.0}
    via = {}
    frontier = [(0.0, source)]
    while frontier:
        delay, wire = heapq.heappop(frontier)
        if wire == sink:
            pips = []
            while wire != source:
                pips.append(via[wire])
                wire = ctx.getPipSrcWire(via[wire])
            return delay, pips[::-1]
        if delay > best.get(wire, float("inf")):
            continue
        for pip in ctx.getPipsDownhill(wire):
            where = tile(str(pip))
            if where is not None and not all(low[axis] <= where[axis] <= high[axis] for axis in (0, 1)):
                continue
            if not ctx.checkPipAvail(pip):
                continue
            target = ctx.getPipDstWire(pip)
            total = delay + pip_ns(pip)
            if total < best.get(target, float("inf")):
                best[target] = total
                via[target] = pip
                heapq.heappush(frontier, (total, target))
    return None, []


# DCCA inputs that come straight from a pad, each with the net's only user
for name, cell in ctx.cells:
    if cell.type != "DCCA":
        continue
    for port, info in cell.ports:
        net = info.net
        if port != "CLKI" or net is None or net.driver.cell is None or net.driver.cell.type != "TRELLIS_IO":
            continue
        users = []
        listing = iter(net.users)
        while True:
            try:
                user = next(listing)
            except StopIteration:
                break
            if user.cell is not None:
                users.append(user)
        if len(users) != 1:
            print("clock_input_route: %s has %d users, left to the router" % (net.name, len(users)))
            continue
        source = ctx.getBelPinWire(net.driver.cell.bel, net.driver.port)
        sink = ctx.getBelPinWire(cell.bel, "CLKI")
        delay, pips = fastest(source, sink, [tile(net.driver.cell.bel), tile(cell.bel)])
        if not pips:
            print("clock_input_route: no route found for %s, left to the router" % net.name)
            continue
        ctx.bindWire(source, net, STRENGTH_LOCKED)
        for pip in pips:
            ctx.bindPip(pip, net, STRENGTH_LOCKED)
        print("clock_input_route: %s to %s locked, %d pips, %.3f ns" % (net.name, cell.bel, len(pips), delay))
