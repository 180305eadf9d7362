# Block RAM input hold against the assumed skew

Commit: 56fca0e (RTL, constraints and flow of release 1.0) for both runs,
with scripts/hold_placement.py and scripts/clock_input_route.py added as
pre-route scripts for the second; the scripts were committed in b31139d.
Command: `JSON=... SEEDS="1 2 3 4" scripts/pnr_seeds.sh` for the golden and
the update image, eight routes side by side.

## 1 Cause

The route flow's hold check adds 0.30 ns of global clock skew that nextpnr
does not model. The Trellis speed grade 7 data give the DP16KD DIB pins
0.228 ns of hold, against 0.028 ns for DIA, and in the 36-bit mode write
bits 18 to 35 enter on DIB. Each image has 816 registers that feed 3,939
block RAM input pins with no logic between them. The placer puts a register
with one RAM sink in the logic row just above the RAM row, where one wire
reaches the pin in 0.087 ns, so the arrival is 0.378 + 0.087 = 0.465 ns and
the slack after the DIB hold is 0.237 ns.

Every such path below 0.40 ns in the release 1.0 routes is given in the
following table.

| Image, seed | Pin and driver | Slack, ns |
|---|---|---|
| update 2 | whole-lane descriptors DIB0 from intake be_flags | 0.237, fails |
| golden 1 | rx_core_fifo ADB6 from its read pointer | 0.372 |
| golden 3 | jump table ADB6 from intake jump_addr, rx_core_fifo ADB3 | 0.372 |
| golden 4 | intake bases_b ADB3, rx_ctrl_fifo ADB6 (ctrl clock) | 0.372 |
| update 1 | intake bases_b ADB3 and ADB6 | 0.372 |
| update 4 | intake bases_b ADB6, ADB4, ADB3, ADB9 | 0.372 |

## 2 Fix

hold_placement.py runs before routing. For each register that feeds a RAM
input directly it searches back from the pin over the routing graph for
every wire that reaches the pin faster than the hold, the 0.30 ns skew and a
0.10 ns margin allow, and moves the register, with its LUT when it is fed on
DI, to the nearest free legal site in its column from which that is
impossible. Registers on carry chains stay. Moving registers changed the
route from the RXC ball to its clock buffer, which ranged from 2.231 to
2.634 ns and made the receive centring checks fail on two seeds (0.121 and
-0.125 ns against 0.200 ns), so clock_input_route.py locks the fastest route
before the router runs.

| Figure | Before | After |
|---|---|---|
| least FF to DP16KD hold slack, eight routes | 0.237 ns | 0.372 ns (update seed 4, a register on a carry chain) |
| routes below the 0.30 ns bound | 1 | 0 |
| update seed 2, the failing path | 0.237 ns | 0.915 ns |
| RXC input route | 2.231 to 2.634 ns | 2.231 ns on all eight |
| core clock, update image | 72.88 to 83.82 MHz | 74.43 to 83.28 MHz |

Three other attempts were discarded: moving a DI-fed register without its
LUT left five of eight routes unroutable, moving registers only into empty
slices left the failing register in place, and the script without the RXC
lock gave the two receive failures above.

## 3 Not passed

Update seed 2 failed sync_stage_route_tx, 2.166 ns against 2.000 ns, on the
synchronizer pair cross_peer.sync_request, which sync_placement.py had left
apart (1.928 ns before). sync_placement.py now searches twice as far for a
free slice for such a pair; the release routes show whether that is enough.
Neither new script is covered by a planted fault or a flow-check self-test.
The picture is the update image's placement on seed 2 with the fix.
