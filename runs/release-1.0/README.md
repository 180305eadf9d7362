# Release 1.0

Commit: e3fa715, in a fresh clone of that commit. Command: `make -j10 -k
full`, started at 03:47 UTC, ended at 04:59 UTC. Tools: Yosys 0.69, nextpnr-ecp5 and ecppack
with the Trellis database of this machine, Verilator 5.046, Icarus Verilog
13.0, rumur 2025.02.02, Python 3.11.7.

`make full` runs the Murphi models alone, then both boot images on seeds 1
to 4 with every route-flow check, the out-of-context runs, the unit table,
the rate runs, the release checks and the slower unit-mutant sets side by
side. The machine ran other simulations beside it for part of the time.

## 1 Result

    make full: every stage passed
    Elapsed (wall clock) time (h:mm:ss or m:ss): 1:12:08
    FULL EXIT 0

Every stage passed. The figures of each stage are given in the following
table.

| Stage | Result |
|---|---|
| Murphi models | result_messages 6,813,244 states in 137 s, result_pipeline 469,992 in 211 s, reseed_messages 7,426,848 in 115 s, reseed_pipeline 175,104 in 20 s, all against 300 s |
| golden image, seeds 1 to 4 | every check passes on all four seeds |
| update image, seeds 1 to 4 | every check passes on seeds 1, 3 and 4; seed 2 misses hold_core, 0.237 ns against 0.300 ns |
| packed images | golden boot address 0x400000, USERCODE 0x464D4900, update 0x464D4901, header CRC 0xC3559953, blank boot log, fall-back jump |
| out of context | every unit meets its target, Ethernet unit on seeds 1 to 3 |
| unit table | 19,497 LUT4, 3,080 CCU2C, 772 distributed RAM cells, 28,745 LUT4 sites, 21,053 flip-flops, 121 DP16KD |
| core rate, mixed, 20,000 reads | 133.15 M lines/s over 1,051,639 cycles, 0 mismatches |
| core rate, exact 150 bases, 5,000 reads | 132.95 M lines/s over 371,189 cycles, 0 mismatches |
| core rate, exact 75 bases, 5,000 reads | 132.41 M lines/s over 183,744 cycles, 0 mismatches |
| pin rate, mixed, 20 us turnaround | 133.17 M lines/s, steady window 133.34 M, 0 mismatches |
| pin rate, mixed, 1 ms turnaround | 133.17 M lines/s, steady window 133.34 M, 0 mismatches |
| core rate, two-line workload, 5,000 reads | 133.04 M lines/s over 550,949 cycles, 549,616 of 549,765 steps on two lines (99.97 %), 0 mismatches |
| line coverage | 96.3 % of 3,397 run-time lines from the top-level testbenches, 98.6 % with the unit testbenches |
| netlist smoke test | 400 of 400 results on the netlist (1,361 s) and the RTL (503 s), host logs identical |
| netlist with a planted fault | fails as required: record bit 156 (lines bit 0) stuck at 0, read 1 gives 124 lines against 125 |
| four-state run | 51,146,293 samples, 0 unknown, 2,881 s |
| four-state run with a planted unknown | fails with 15,436 unknown samples, as required |
| unit mutant sets | every planted fault caught: bank 13, result 10, control 10, loader 10, lane 6, intake 6, Ethernet 3 |

The route figures equal those of 9d69f24 (runs/pnr-seeds and runs/images),
because the RTL, the constraints and the flow scripts are unchanged since
that commit. The achieved frequencies in MHz are given in the following
table.

| Clock | Target | Golden 1 | Golden 2 | Golden 3 | Golden 4 | Update 1 | Update 2 | Update 3 | Update 4 |
|---|---|---|---|---|---|---|---|---|---|
| core | 66.67 | 83.54 | 78.05 | 80.39 | 80.24 | 83.82 | 81.41 | 81.54 | 72.88 |
| sram | 133.33 | 350.02 | 343.64 | 302.85 | 347.46 | 238.66 | 304.51 | 350.39 | 280.11 |
| ctrl | 50.00 | 91.91 | 93.59 | 92.65 | 92.14 | 99.88 | 97.24 | 98.19 | 96.35 |
| tx | 125.00 | 162.42 | 172.32 | 133.58 | 181.65 | 181.42 | 183.45 | 157.90 | 167.62 |
| rx | 125.00 | 179.40 | 171.32 | 184.40 | 162.76 | 179.92 | 186.81 | 157.01 | 176.12 |

`placement-golden-seed1.png` shows the golden image's placement on the
committed seed.

## 2 Earlier runs of the release

Two earlier runs of `make -j10 -k full` each failed one stage. The fix of
each is in the commit named in the following table.

| Commit | Failed stage | Cause | Fix |
|---|---|---|---|
| 92c6df3 | Murphi models | result_pipeline ran past its 300 s wall limit beside eight routes (result_messages took 220 s against 117 s alone) | f11df7a runs the models alone before the other stages; alone they took 128 s and 193 s at that commit |
| 6cbc8b6 | line coverage | coverage.py judged loop_outside, a case that must fail, as a failed case, although it reached 96.3 % | e3fa715 judges it as the CI runner does |

Every other stage of both runs passed, with the figures above.

## 3 Not checked

Nothing has run on hardware. The external timing figures are assumed as
the specification marks them. The update image is routed, packed and read
back but was not simulated at the pins in this release. The hold check with
0.30 ns of assumed skew fails on seed 2 of the update image, as listed in the
README's known issues, and the release image is packed from seed 1. No
bitstream, netlist or log is kept.
