# Release 1.1

Commit: 3ad49b7, in a fresh clone of that commit. Command: `make -j10 -k
full`, started at 11:02 UTC, ended at 12:05 UTC. Tools: Yosys 0.69,
nextpnr-ecp5 and ecppack with the Trellis database of this machine,
Verilator 5.046, Icarus Verilog 13.0, rumur, Python 3.11.7.

`make full` ran the Murphi models alone, then both boot images on seeds 1 to
4 with every route-flow check and the same-pins check, the out-of-context
runs, the unit table of both images, the rate runs of both images, the
release checks of both images, the slower unit-mutant sets and every field
update case side by side. The commits after 3ad49b7 change no RTL; they
change flow scripts, records and documents, as given in section 3.

## 1 Result

    make full: a stage failed
    Elapsed (wall clock) time (h:mm:ss or m:ss): 1:02:51

Three stages failed: the rate runs, because the planned fill-and-stall run
failed its check as expected (README known issue 5); the out-of-context runs,
on two units (section 3); and the release checks, because their coverage run
was stopped and run again with 12 jobs instead of 4 to save time (section 2).
Every other stage passed. The figures of each stage are given in the
following table.

| Stage | Result |
|---|---|
| Murphi models | result_messages 126 s, result_pipeline 159 s, reseed_messages 100 s, reseed_pipeline 20 s, all pass, limit 300 s |
| golden image, seeds 1 to 4 | every route-flow check passes on all four seeds |
| update image, seeds 1 to 4 | every check passes on seeds 1, 2 and 3; seed 4 misses sync_stage_route_tx, 2.123 ns against 2.000 ns |
| same pins | on every seed, 221 pins on the same ball, site and I/O settings and both PLLs' settings equal in the two images |
| packed images | both packed from seed 1: golden boot address 0x400000, USERCODE 0x464D4900, update 0x464D4901, header magic, length 1,165,879, image and header CRC-32, blank boot log, fall-back jump |
| unit table | update image 30,747 LUT4 sites, 22,486 flip-flops, 128 DP16KD, within the budget of 31,619, 23,158 and 133; golden 28,732, 21,187, 121 |
| nextpnr packed cells, seed 1 | golden 32,401 TRELLIS_COMB, 21,187 FF, 772 TRELLIS_RAMW, 121 DP16KD; update 34,548, 22,486, 812, 128 (of 83,640, 83,640, 10,455, 208) |
| out of context | every unit meets its target except the whole-read lane (the static placer did not converge on seed 1) and the update image's intake (86.11 MHz against 89, placed on several threads) |
| core rate, golden | mixed 133.15 M lines/s, exact 150 132.95 M, exact 75 132.41 M, two-line 133.04 M (99.97 % two-line steps), 0 mismatches |
| pin rate, golden | 133.17 M lines/s at 20 us and at 1 ms host turnaround, steady window 133.34 M, 0 mismatches, transmit wire busy 38.3 % |
| core rate, update, R = 4 | mixed 133.15 M lines/s (occupancy mean 111.2, largest 153); repeats at REP_LIMIT 0 132.53 M (106.5, 152); worst reads 133.04 M, 250,572 reads/s, 530.96 lines per read (129 largest); fill-and-stall with random reads 106.44 M, all 256 slots in use in 171,395 cycles; 0 mismatches, RESEEDS_A + RESEEDS_B equal to the model |
| pin rate, update, R = 4 | 133.15 M lines/s, steady window 133.34 M, 1,263,350 reads/s, transmit wire busy 54.6 %, occupancy 110.9 and 153, 0 mismatches |
| fill-and-stall, planned | 132.16 M lines/s, 0 mismatches, occupancy mean 183.9, largest 243: fails its check, as listed |
| rate harness self-check | every planted input caught, the new long-record, retry-counter, worst-read and fill-and-stall checks included |
| netlist smoke, golden | 400 of 400 results (netlist 1,302 s, RTL 373 s), host logs and flash traffic identical; planted record bit 156 stuck at 0 fails |
| netlist smoke, update, R = 4 | 400 of 400 long records (netlist 1,333 s, RTL 370 s), host logs identical, flash traffic identical (1 program, 1 boot log change); planted reseed write register bit 0 stuck at 0 fails on 18 reads |
| flash count planted check | fails as required |
| four-state, golden | 51,146,293 samples, 0 unknown, 2,633 s; planted unknown fails |
| four-state, update, R = 4 | 52,006,207 samples, 0 unknown, 2,599 s, reads in retry at every reset; planted unknown fails |
| line coverage | see section 2 |
| unit mutant sets | every planted fault caught: lane 22, intake 19, loader 17, result 16, bank 13, control 10, Ethernet 3 |
| field update cases | 12 of 12: 7 cases and 5 planted faults, 556 s |

The achieved frequencies in MHz are given in the following table.

| Clock | Target | Golden 1 | Golden 2 | Golden 3 | Golden 4 | Update 1 | Update 2 | Update 3 | Update 4 |
|---|---|---|---|---|---|---|---|---|---|
| core | 66.67 | 74.64 | 80.85 | 79.00 | 80.26 | 82.87 | 78.60 | 76.21 | 77.89 |
| sram | 133.33 | 320.62 | 337.27 | 319.69 | 332.01 | 238.66 | 379.36 | 358.68 | 322.48 |
| ctrl | 50.00 | 101.92 | 101.25 | 94.11 | 100.42 | 93.50 | 90.20 | 86.10 | 97.51 |
| tx | 125.00 | 183.96 | 190.59 | 192.64 | 196.85 | 192.42 | 191.61 | 206.48 | 195.27 |
| rx | 125.00 | 163.03 | 183.05 | 158.86 | 174.83 | 180.77 | 190.26 | 157.65 | 184.16 |

The least hold slack with the 0.30 ns assumed skew was 0.437 ns on the core
clock and 0.437 ns on the ctrl clock over the eight routes (0.237 ns in
release 1.0), and the receive clock input route was 2.231 ns on all eight.
`placement-update-seed1.png` shows the update image's placement on the
committed seed.

## 2 Line coverage

The coverage stage of the release checks ran the golden image's CI and
coverage cases and the update image's CI cases and every present case on the
update image with line coverage. It was stopped after its builds because it
ran 4 cases at a time, and was run again from the same clone with `make -C
tb/release coverage JOBS=12`; that run was cut off at 86 of its cases when
the machine was shut down. It was run a third time, with `make -C tb/release
coverage JOBS=8` on a clean clone of a3bd82e, whose RTL, testbenches and
case files are those of 3ad49b7, in 51 minutes. Every case passed: 18 golden
and 24 update cases at core level, 22 golden and 41 update cases at the
pins.

| Run-time lines | Lines | Golden image | Update image | Top-level benches | With unit benches |
|---|---|---|---|---|---|
| rtl/*.v | 3,588 | 3,320, 95.6 % | 3,402, 94.8 % | 3,496, 97.4 % | 3,538, 98.6 % |
| reseeding lines (RESEED branches) | 116 | - | 116, 100.0 % | 116, 100.0 % | - |

The golden image holds 3,472 of the 3,588 run-time lines and the update
image all of them. The lowest files of the two images together are
fmi_eth_txq.v (77.8 %), fmi_cdc_gray.v (80.0 %), fmi_reg_bridge.v (83.0 %)
and fmi_eth.v (85.2 %). Run-time lines leave out functions called only from
localparam values; over all lines the top-level benches reach 96.1 %.

## 3 After the run

The failures were handled as given in the following table. No RTL changed.

| Stage | Cause | Change and figure |
|---|---|---|
| update image, seed 4 | scripts/sync_placement.py found no free slice near cross_arp's first synchronizer stage at the device edge and left the pair 25 rows apart | 2478ddd places the second stage on the nearest free flip-flop; `make images` from a clean clone of 2478ddd: every target met on seeds 1 to 4 of both images, update seed 4 core 78.77 MHz, sync_stage_route_tx 0.812 ns, both packed from seed 1, same pins on every seed |
| out of context, update intake | scripts/ooc.sh placed it without a seed, which nextpnr takes as a seed other than 1; that placement reached 86.11 MHz on several threads and, in the confirmation run, on one | 65b09ba placed it on one thread, which was not the cause; the confirmation run failed `make ooc` on it again, and scripts/ooc.sh now passes the committed seed 1: 96.14 MHz, 97.81 and 97.80 MHz on seeds 2 and 3. Listed in the README |
| out of context, whole-read lane | the static placer ran 50 minutes (61,844 iterations, block RAM overlap 16.7 %) without converging on seed 1, on several threads and on one | b59e715 stops such a run after 30 minutes so that it fails; on seed 2 the same netlist placed and routed at 121.40 MHz. One of the lane's six DP16KD stays on an occupied site (RAM overlap 16.7 %); the lane is now placed by the heap placer, 114.76 MHz by `make -C tb/unit/lane ooc` (`runs/ooc-lane`) |
| fill-and-stall, planned | one slow read lives about 8,400 cycles, fewer than 256 exact reads take to be admitted | none; listed (design review G2) |

## 4 Confirmation at 8d869ee

`make -j10 -k full` was run again from a clean clone of 8d869ee, with rumur
installed from Debian's packages on the new machine. Its RTL equals 3ad49b7's;
it adds the later flow scripts and the pin-level cases' backdoor index load.
It ended with `make full: a stage failed` after 1:45:57, slower than the
release run because its netlist simulations ran beside the rate and coverage
runs. Four stages failed: the rate runs, on the planned fill-and-stall run as
listed, and the three given below. Every figure that both runs give is the
same, except where named here.

| Stage | Result at 8d869ee |
|---|---|
| Murphi models | result_messages 157 s, result_pipeline 249 s, reseed_messages 120 s, reseed_pipeline 24 s, all pass, limit 300 s |
| both images, seeds 1 to 4 | every target met on all four seeds of both images: golden core 74.64, 80.85, 79.00, 80.26 MHz; update 82.87, 78.60, 76.21, 78.77 MHz; least hold slack 0.437 ns; same pins on every seed; both packed from seed 1 and accepted by check_image.py |
| out of context | every unit meets its target, the whole-read lane at 114.76 MHz with the heap placer, except the update intake: 86.11 MHz on nextpnr's default seed, on one thread (section 3); scripts/ooc.sh now passes seed 1 (ab8a912): 96.14 MHz |
| unit table | 30,747 LUT4 sites, 22,486 flip-flops, 128 DP16KD, as before |
| rate runs | every figure as in section 1; the planned fill-and-stall run fails as listed |
| line coverage | golden 95.7 %, update 94.9 %, both 97.5 % from the top-level testbenches, reseeding lines 100 %, 98.6 % with the unit benches, every case passed |
| netlist smoke, golden | passed, host logs and flash traffic of netlist and RTL identical |
| netlist smoke, update | failed on the netlist and on the RTL alike: its case, reseed_mixed, now took backdoor images, which tb_gate cannot put into the tables, so LOAD_CLOSE answered status 4 and no read was answered; the planted run failed the same way. gatelevel.py and fourstate.py now load the index through frames whatever the case file says (c5c2395). With that gatelevel.py, on the netlist and RTL binaries of this run (`--reuse`), the update image passed: 400 of 400 long records on the netlist (1,501 s) and the RTL (393 s), host logs and flash traffic identical (1 program, 1 boot log change); the planted run was not repeated |
| four-state runs | both failed: the cases resets_each and reseed_resets_each took backdoor images, and Icarus warned that the SRAM image is shorter than the memory, a line the runner does not parse; the checks themselves counted 0 unknown samples. 25bb159 gives the two cases back their load through frames, as in the release run |
| unit mutant sets | every planted fault caught |
| field update cases | 12 of 12, 1,046 s |

The four-state runs were started again from a clean clone of 25bb159 with
`make -C tb/release fourstate fourstate-update`. After 50 minutes, with the
cases loading through frames, they had reached host cycle 632,461 of about
a million and were stopped unfinished; no figure of them is given here.

## 5 Not checked

Nothing has run on hardware. The external timing figures are assumed as the
specification marks them. The memory self-test case (80 M cycles) ran on
neither image. The field update cases write a 2,000-byte stand-in image, not
the update bitstream. No bitstream, netlist or log is kept.
