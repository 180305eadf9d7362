# Release 1.2

Release 1.2 answers every RESET write before a tx, global or PHY reset that
it requests, and tightens the crossing check of the route flow. Both boot
images were laid out again. The full-size stages ran from clean clones:
`make -j10 -k images ooc unit-table rate` from b38bbd4, the commit of the
RTL change; `make model` from cb19b9b; and `make -j10 -k release-checks
mutants-full sims-full` from e30636f. The commits from b38bbd4 to the tag
change no RTL, constraints or flow script. They change testbenches, case
files, the CI arrangement, documents and records. Tools: Yosys 0.69,
nextpnr-ecp5 and ecppack with the Trellis database of this machine,
Verilator 5.046, Icarus Verilog 13.0, rumur from Debian's packages, Python
3.11.7.

## 1 Cause and fix

The control unit executed every RESET bit when the write executed and
queued the reply a few cycles later. A tx reset skipped the committed reply
and counted it in TX_DISCARD_RESET, a PHY reset cleared link_up so that the
reply was dropped and counted in TX_DROP_LINK, and a global reset cleared the
control unit before the reply was sent. It happened on every attempt, so a
host that repeats an unanswered RESET write never got past the reset. Bits
2, 3 and 4 now wait until the transmitter has finished the reply, then 256
ctrl cycles, or at most 65,535 ctrl cycles when the transmitter never
finishes it. The ctrl to tx queue returns its count of finished frames to
the writer beside its read pointer, so the wait adds no crossing.

The crossing check counted every ctrl-to-core and core-to-ctrl arc that was
not a synchronizer input as a register bridge payload. Its payload rows now
match the bridge's own capture cells or their clock enables.

| Check | Before (b25734a) | After |
|---|---|---|
| reset_replies, golden and update | fails: no reply to any of six RESET writes, TX_DISCARD_RESET 4, TX_DROP_LINK 1 | passes: every reply status 0, each reset 263 to 267 ctrl cycles after its reply |
| tx_reset with replies required | fails: no reply to the first request, one tx reset | passes, two tx resets |
| check_crossings, bad_unlisted_ctrl_core (24 ns, cfg_rep_limit to a lane) | exit 0, counted as request payload | crossing_unlisted FAIL |
| check_crossings, bad_unlisted_core_ctrl (30 ns, self-test count to a ctrl register) | exit 0, counted as reply payload | crossing_unlisted FAIL |
| check_crossings on golden seed 1 routed at b25734a | pass | pass, request payload 35 arcs (worst 1.657 ns), reply payload 34 arcs (worst 2.859 ns), nothing unlisted |

## 2 Layout and rates

`make -j10 -k images ooc unit-table rate` from a clean clone of b38bbd4 ran
87 min 37 s. Every stage passed except the rate runs, whose planned
fill-and-stall run fails its check as listed in the README (known issue 5).

| Stage | Result |
|---|---|
| golden image, seeds 1 to 4 | every route-flow check passes on all four seeds |
| update image, seeds 1 to 4 | every route-flow check passes on all four seeds |
| same pins | on every seed, 221 pins on the same ball, site and I/O settings and both PLLs' settings equal |
| packed images | both from seed 1: golden boot address 0x400000, USERCODE 0x464D4900, 1,110,798 bytes; update boot address 0, 0x464D4901, 1,163,871 bytes, header length 1,163,875 and CRC-32s; blank boot log, fall-back jump |
| unit table | update image 30,784 LUT4 sites, 22,526 flip-flops, 128 DP16KD, within the budget of 31,619, 23,158 and 133 (+6.9 %, +6.1 %, +5.8 % over the golden image); golden 28,788, 21,227, 121 |
| nextpnr packed cells, seed 1 | golden 32,465 TRELLIS_COMB, 21,227 FF, 772 TRELLIS_RAMW, 121 DP16KD; update 34,593, 22,526, 812, 128 |
| out of context | every unit meets its target; control unit clk_ctrl 102.06 MHz against 67, Ethernet unit tx 192.75 to 211.28 MHz against 167 on seeds 1 to 3, update intake 96.14 MHz, seed lane with reseeding 96.77 MHz, result unit with reseeding 94.78 and 110.18 MHz, whole-read lane 114.76 MHz |
| core rate, golden | mixed 133.15 M lines/s, exact 150 132.95 M, exact 75 132.41 M, two-line 133.04 M (99.97 % two-line steps), 0 mismatches |
| pin rate, golden | 133.17 M lines/s at 20 us and at 1 ms host turnaround, steady window 133.34 M, transmit wire busy 38.3 %, 0 mismatches |
| core rate, update, R = 4 | mixed 133.15 M (occupancy mean 111.2, largest 153); repeats at REP_LIMIT 0 132.53 M (106.5, 152); worst reads 133.04 M, 250,572 reads/s, 530.96 lines per read; fill-and-stall with random fast reads 106.44 M, all 256 slots in use for 171,395 cycles; 0 mismatches, RESEEDS_A + RESEEDS_B equal to the model |
| pin rate, update, R = 4 | 133.15 M, steady window 133.34 M, transmit wire busy 54.6 %, 0 mismatches |
| fill-and-stall, planned | 132.16 M, 0 mismatches, occupancy mean 183.9, largest 243: fails its check, as listed |
| rate harness self-check | every planted input caught |
| Murphi models (cb19b9b, alone) | result_messages 139 s, result_pipeline 245 s, reseed_messages 130 s, reseed_pipeline 24 s, all pass, limit 300 s |

The unit table of both images (`make unit-table`, sites are LUT4 plus
CCU2C and DPR16X4 cells) is excerpted below.

    --------------------------------------------------------------------------------------------------------
    unit                     sites    update  growth        FF    update  growth  DP16KD  update  grow
    --------------------------------------------------------------------------------------------------------
    Ethernet unit             3986      4127    +141      3740      3766     +26       8       8    +0
    control unit              2103      1754    -349      1434      1337     -97       1       1    +0
    reset generation            20        20      +0        23        23      +0       0       0    +0
    training crossing            4         4      +0        38        38      +0       0       0    +0
    core register file        1542      1951    +409       904      1047    +143       0       0    +0
    read intake               1588      1734    +146      1240      1254     +14      42      42    +0
    shared tables             1158      1229     +71       165       165      +0      51      51    +0
    bank controller A         1113      1099     -14      1588      1588      +0       0       0    +0
    bank controller B         1116      1101     -15      1587      1587      +0       0       0    +0
    whole-read lane A         2437      2428      -9      1885      1885      +0       6       6    +0
    whole-read lane B         2432      2455     +23      1885      1885      +0       6       6    +0
    seed lane A               3594      4354    +760      2206      2572    +366       0       2    +2
    seed lane B               3606      4323    +717      2206      2572    +366       0       2    +2
    result assembly           2272      2488    +216      1246      1727    +481       7      10    +3
    index loader              1772      1673     -99      1069      1069      +0       0       0    +0
    clocks                      12        13      +1        10        10      +0       0       0    +0
    top-level wiring            33        31      -2         1         1      +0       0       0    +0
    --------------------------------------------------------------------------------------------------------
    total                    28788     30784   +1996     21227     22526   +1299     121     128    +7

    sites    update   30784  budget   31619  within  growth over this golden image +6.9 %
    FF       update   22526  budget   23158  within  growth over this golden image +6.1 %
    DP16KD   update     128  budget     133  within  growth over this golden image +5.8 %

The achieved frequencies in MHz are given in the following table.

| Clock | Target | Golden 1 | Golden 2 | Golden 3 | Golden 4 | Update 1 | Update 2 | Update 3 | Update 4 |
|---|---|---|---|---|---|---|---|---|---|
| core | 66.67 | 73.12 | 80.93 | 79.71 | 81.61 | 82.96 | 81.79 | 82.54 | 79.61 |
| sram | 133.33 | 248.14 | 318.37 | 238.66 | 260.01 | 337.27 | 353.48 | 358.68 | 318.07 |
| ctrl | 50.00 | 95.08 | 95.39 | 87.90 | 93.06 | 101.38 | 99.80 | 103.38 | 100.08 |
| tx | 125.00 | 191.57 | 185.22 | 193.87 | 184.88 | 177.09 | 190.51 | 191.13 | 192.90 |
| rx | 125.00 | 176.15 | 180.73 | 173.43 | 186.88 | 185.22 | 153.61 | 177.37 | 176.93 |

The least hold slack with the 0.30 ns assumed skew was 0.437 ns over the
eight routes, the receive clock input route 2.231 ns on all eight, the worst
synchronizer stage route 1.591 ns against the ctrl bound of 5.000 ns and
1.396 ns against the tx bound of 2.000 ns. The register bridge payloads
reached at most 1.829 ns against 30 ns and 2.825 ns against 40 ns, and the
tx to ctrl read-pointer handshake, which now also carries the finished-frame
count, at most 1.954 ns against 20 ns. `placement-golden-seed1.png` shows
the golden image's placement on the committed seed.

    check                               bound  seed 1              seed 2              seed 3              seed 4
    fmax_clk_core                       66.67  73.12 MHz PASS      80.93 MHz PASS      79.71 MHz PASS      81.61 MHz PASS
    crossing_tx_fifo_read_ctrl         20.000  1.909 PASS          1.680 PASS          1.637 PASS          1.688 PASS
    crossing_request_payload           30.000  1.829 PASS          1.612 PASS          1.403 PASS          1.743 PASS
    crossing_reply_payload             40.000  2.739 PASS          2.825 PASS          2.752 PASS          2.760 PASS
    hold_core                           0.300  0.462 PASS          0.462 PASS          0.437 PASS          0.471 PASS
    pnr_summary: every target met on seeds 1 2 3 4

## 3 Release checks

`make -j10 -k release-checks mutants-full sims-full` from a clean clone of
e30636f passed every stage in 66 min 37 s.

| Stage | Result |
|---|---|
| line coverage | 107 cases, all passed (core level 18 golden and 24 update, pins 23 golden and 42 update); run-time lines of the top-level testbenches: golden 95.6 %, update 94.9 %, both 97.6 % of 3,603; reseeding lines 116 of 116; 98.6 % with the unit benches. The new H_RESET lines of fmi_ctrl.v are all hit; fmi_ctrl.v 97.6 % |
| netlist smoke, golden | 400 of 400 results on the netlist (1,324 s) and the RTL (342 s), host logs and flash traffic identical; planted record bit 156 stuck at 0 fails (read 1: lines 124 against 125) |
| netlist smoke, update, R = 4 | 400 of 400 long records on the netlist (1,348 s) and the RTL (330 s), host logs identical, flash traffic identical (1 program, 1 boot log change); planted reseed write register bit 0 stuck at 0 fails on 18 reads |
| flash count planted check | fails as required |
| four-state, golden | resets_each, 52,287,731 samples up to 8,406.240 us, 0 unknown, 3,900 s; planted unknown fails (15,436 unknown samples from 2.070 us) |
| four-state, update, R = 4 | reseed_resets_each, 53,010,678 samples up to 8,522.220 us, 0 unknown, 3,993 s, reads with retries at every reset; planted unknown fails |
| unit mutant sets | every planted fault caught: lane 22, intake 19, loader 17, result 16, bank 13, control 10, Ethernet 3 |
| field update cases | 12 of 12: 7 cases and 5 planted faults, 615 s |

The netlists held 19,514 LUT4, 21,227 TRELLIS_FF and 121 DP16KD (golden)
and 21,094 LUT4, 22,526 TRELLIS_FF and 128 DP16KD (update). The reset
windows of the four-state runs are given in the Release Checks document,
section 4.2.

## 4 CI

`.ci/run` from a clean clone with an empty HOME on the otherwise idle
machine passed in 20 min 16 s at cb19b9b (15,165 s of processor time, a
floor of 1,011 s on the 15 cores), and sim-top was the last stage at
1,046 s. At e30636f sim-top runs ten cases at a time and reset_replies is in
the golden image's CI set only; `.ci/run` then passed in 19 min 8 s (14,064 s
of processor time), sim-top 902 s. During both runs one rate simulation of
the layout run was still going on the machine. A third run at 8085baa, with
the same tests and nothing else on the machine, passed in 20 min 21 s
(15,144 s of processor time, sim-top 958 s), so the run time varies by about
a minute between runs.

## 5 Not checked

Nothing has run on hardware, and the external timing figures are assumed as
the specification marks them. The 256-cycle margin after the reply assumes
that the PHY puts a frame's last byte on the cable within 5.1 us. At the pins
the RESET replies are checked with the link up; the time-out with a stopped
transmit clock is checked only in the control unit's testbench, and a global
reset during the calibration on entry to load mode was not run. The memory
self-test case (80 M cycles) ran on neither image. The field update cases
write a 2,000-byte stand-in image. No bitstream, netlist or log is kept.
