# Update image core clock after reseeding

Commits: a0a7dda for the first routes (update image with reseeding, before
any timing change), and for the second a990392 with the loader's skid
register and the Ethernet transmitter change, later committed as 3328a4c and
b31139d (no hold placement yet). Command: the Makefile's update-image synthesis rule,
then `JSON=... SEEDS="1 2 3 4" scripts/pnr_seeds.sh`, four routes side by
side on a machine loaded by testbench runs.

## 1 Cause

The first routes of the update image missed the core clock on three of the
four seeds. Release 1.0 had routed the same clock at 72.88 to 83.82 MHz, with
its worst path in the result unit. The worst path of every failing seed was
the loader's bank command path, seed 3 given here (16.02 ns against 15.0 ns):

    clk-to-q  0.460  core registers load_mode          [46,50]
    routing   3.776  bank B maintenance_held LUTs      [98,35]
    routing   2.336  loader taken_b / cmd_done LUT      [62,35]
    routing   2.361  loader LUT                         [41,52]
    routing   1.813  tables tbl_rvalid LUTs             [38,27]
    routing   1.705  loader cmd_addr FF                 [38,48]

The loader issued its next command in the cycle that both banks took the
last one, so each bank's mnt_ready, which depends on the core register
load_mode, reached every command register of the loader through the
command-done logic. The banks sit on opposite sides of the device, and the
larger seed lanes pushed the loader further from bank B, so the path crossed
the device three times. On seed 1 it started at bank B's load_mode_seen and
went first to bank A, because yosys had merged the two banks' identical
flip-flops.

## 2 Fix

A skid register between the loader's issue logic and the command register
(rtl/fmi_loader.v) makes the issue logic wait only on a register, so
mnt_ready now ends at the command and skid registers. Each bank keeps its own
load_mode_seen (a `keep` attribute on its always block). The loader's ports
are the same cycle for cycle over the loader testbench, one command per cycle
as before.

| Core clock, MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| update image, before | 64.57 | 66.75 | 62.42 | 66.33 |
| update image, after | 79.49 | 77.71 | 76.38 | 79.16 |
| golden image, after | 73.53 | 78.65 | 79.06 | 81.56 |

After the fix the worst core paths are spread over the seed lanes, the
result unit's grant and bank B's lane grant (12.58 to 13.09 ns). The loader
path is still the worst on update seed 4, with 2.37 ns of slack.

## 3 Not passed in these routes

The routes after the fix still failed three route-flow checks outside the
loader: hold_core (update seeds 1 and 3, golden seed 2) and hold_ctrl (update
seed 4, golden seed 2) at 0.237 ns against the 0.300 ns assumed skew, on
DP16KD DIB inputs, and sync_stage_route_tx on update seed 4 (2.123 ns against
2.000 ns). The hold figures are the subject of runs/hold-placement; the
release routes of both images carry that fix and the wider synchronizer
search. The picture is the update image's placement on seed 3 before the
fix.
