11 Verification
===============

11.1 Design
-----------

Two self-checking testbenches drive the design with frames built by the
reference model and compare every result with the model's prediction. The
core testbench (tb_core) drives fmi_core through its frame streams and its
register port, with the two SRAM models on its pins. The top testbench
(tb_top) drives fmi_engine through the RGMII pins with a PHY model, the SRAM
models, an MDIO PHY model and a QSPI flash model, with every clock at its
real frequency. Both share one scripted host (fmi_host) and one driver,
tb/top/run.py, which builds the index, writes the host script and the
expected results, runs the simulator and checks its output.

The CI index is built from a synthetic genome of 50,000 bases with seed 1,
which gives n = 100,000 and 3,126 lines. A second index with seed 2 serves as
the new index of the load-mode case. The rate run uses the full-size index of
16,000,000 genome bases (n = 32,000,000) loaded by backdoor.

11.2 Host and Checker
---------------------

The host runs a script of register accesses, load frames, read batches,
waits and testbench events. Register and load frames are repeated until their
reply arrives. Read batches obey the admission limit of section 4.4. The host
keeps its running total at or below the limit of the latest RESULT_BATCH and
sends a probe when it has no limit or has heard nothing for a while. Results
return in send order, so an open read older than a returned one has been
lost, and the host sends it again in a new batch. Reads still open after a
quiet period are also sent again. The timing figures of the host are given in
the following table, in host clock cycles (core clock in tb_core, 125 MHz in
tb_top).

==================== ========== ===============================================
Figure               Default    Use
==================== ========== ===============================================
probe interval       4,000      probe while no limit is known or nothing returns
loss time            30,000     open reads are sent again after this quiet time
repeat interval      20,000     a frame without a reply is sent again
LOAD_CLOSE repeat    from n     four cycles per scanned line and table entry
==================== ========== ===============================================

The checker fails a case on any of the conditions in the following table.

=========================================== ===================================================
Condition                                   Detail
=========================================== ===================================================
result differs from the model               status, lines and all three slots, bit for bit
result missing                              every read of the script needs one result
extra result                                a repeat is allowed only for a read the host resent
result out of order                         release order must follow send order
result for a dropped batch                  batches sent with no valid index or in load mode
reply status or value                       every register and load frame, expected per case
counter                                     line, corrected and uncorrectable counts against
                                            the model's line trace
admission limit                             after the final probe, limit = T + 16,384
RESULT_BATCH                                more than 45 records, or a gap in frame numbers
                                            where no loss is expected
frame from the card                         bad FCS, bad IPv4 or UDP header, wrong addresses
model or testbench error                    any ERROR line, an unparsed line, a time-out
=========================================== ===================================================

A run with ``--mutate N`` flips a status bit in the expected result of one
read, and the case must then fail. This shows that a wrong result cannot
pass.

11.3 Models
-----------

The models are given in the following table. Each simulates in Verilator 5
with --timing and in Icarus.

=============== ===============================================================
Model           Behaviour
=============== ===============================================================
sram_model      2M x 72 pipelined burst SRAM, read data two cycles after the
                command and a two-word linear burst. Read data is valid only
                inside the window of the SRAM timing budget and is scrambled
                outside it. Address, control and write data are checked for
                setup and hold. Faults: single and double bit errors at a word,
                a stuck address bit, two bridged address bits (wired AND), and
                an address XOR applied to every access or to one address.
                $readmemh preload.
rgmii_phy       PHY side of RGMII at 1000 Mb/s in internal-delay mode. RXC runs
                from its own oscillator with a ppm offset, leads its data by
                2 ns, and can stop in mid-frame and restart. Frames are queued
                with any FCS. Transmitted frames are checked for preamble, gap,
                TXD setup and hold and FCS.
mdio_phy        clause 22 slave at address 1 with BMSR link status latched
                low, 1000BASE-T status in register 10, read data driven 300 ns
                after MDC rises, and link control.
qspi_flash      8 MiB NOR flash: 03h, 0Bh, 6Bh quad output read, 05h, 35h,
                06h, 04h, 01h, 02h, 20h, D8h, 9Fh, 66h and 99h, block
                protection bits, busy times and a backing array. Any program or
                erase below 0x400000 is an error.
=============== ===============================================================

The SRAM figures come from the SRAM timing budget. The clock path to the SRAM
is 3.705 ns, read data returns in 1.857 to 1.940 ns, write data leaves 2.3 to
7.8 ns after the core edge, and the capture cell needs 0.353 ns of setup and
0.215 ns of hold. The capture phase is taken from the PLL settings in
fmi_clocks. In tb_top the rx clock is RXC itself, so the capture registers
sample at the RXC edges, and RXC runs 100 ppm slow unless a case sets
another offset.

11.4 Cases
----------

Each case is a file in tests/cases/top that names its scenario, its
parameters, the levels it runs at and the sets it belongs to. The cases are
listed in the following table.

================= ====== ====================================================== ========
Case              Level  Covers                                                 Finding
================= ====== ====================================================== ========
load_mixed        both   index through load frames, settings, LOAD_CLOSE, then
                         400 reads of the mixed workload, line counters
short_frames      both   batches of one to three records, gaps in the input
stalls            core   random and long result back-pressure, bank contention  R1
ecc_single        both   single errors in data and check bits of eight busy
                         lines, results unchanged, corrections counted
ecc_double        both   double errors in six lines, flagged reads and seeds,   R7
                         uncorrectable count, CONTROL reads as zero
address_faults    both   stuck bits 6, 11 and 0, bridges 2-9 and 1-3, six       R7
                         three-bit corruptions of one busy line
lengths           both   every length 75 to 150, changes at the seed edges      R9
n_and_invalid     both   N at and inside seed edges, INVALID records            R13
rep_limit         core   REP_LIMIT changed with reads admitted but unreleased
registers         both   reset values, refusals, read-only and unassigned
                         addresses, settings and checksum registers
load_mid_traffic  both   load request with reads in flight, early LOAD_LINES    R5
                         and LOAD_JUMP refused, C(A) write refused, new index
invalid_index     both   batches dropped at power-up, after an interrupted      R6
                         load and after a wrong checksum, then served
selftest          both   self-test clears INDEX_VALID, batches dropped until    R6
                         a reload (full-length test, not in CI)
core_reset        both   core reset in mid-traffic, register read and frame in
                         the first cycle after it, index kept
global_reset      both   global reset in mid-traffic, index reloaded
occupancy         core   host at the admission limit with results held, 256     R11
                         reads admitted and unreleased
rx_reset          top    rx reset alone in mid-traffic
tx_reset          top    tx reset alone, TX_DISCARD_RESET equals the missing    R15
                         frames
rxc_stop          top    RXC stopped in mid-frame and restarted                 R4
power_up          top    RXC absent from power-up, 100 ppm fast, ARP reply      R4
crc_errors        top    five batches with a bad FCS, dropped, counted, resent
link_down         top    cable pulled in mid-traffic, index kept
rate              core   full-size index by backdoor, 20,000 mixed reads and    R1
                         5,000 exact 150-base reads, line rate
================= ====== ====================================================== ========

R16 is not reachable from the pins, because the control unit runs one
register access at a time and a core reset request cannot meet a core
register write in flight. It is covered by the control unit testbench.

11.5 Running
------------

The make targets are given in the following table.

=============== ==============================================================
Target          Action
=============== ==============================================================
sim             sim-core and sim-top
sim-core        every case of the CI set at core level
sim-top         every case of the CI set at the pins
sim-rate        the rate case, outside CI
=============== ==============================================================

``python3 tb/top/run.py --level core|top [--sim icarus] [--set NAME]
[CASE ...]`` runs named cases. ``--define NAME=VALUE`` overrides a testbench
figure, ``--rtl DIR`` runs another copy of the RTL and ``--mutate N`` corrupts
one expected result. Every case writes its script, host log and simulator
output under build/verif/cases.

The line rate of a phase is the count of LINES_A and LINES_B over the core
cycles from the phase's first batch to its last result, times 66.67 MHz. The
counts must equal the model's line counts, and the rate must reach
85 million lines per second.

Each case belongs to named sets. The CI set at core level holds every core
case except selftest and rate. At the pins it holds load_mixed, power_up,
rxc_stop, rx_reset, tx_reset, crc_errors, link_down, core_reset and
global_reset, because the other cases exercise the same core logic as their
core-level runs. The remaining pin-level cases form the set full
(``--set full``).

11.6 Results
------------

The results of the last runs in Verilator 5.046 are given in the following
table. Simulated time at the pins includes the power-up of the control unit
with its full timers (PHY reset 10.5 ms, RXC stable 2.62 ms), which takes
about 13 ms of every case.

================= ===== ====== ============ =========== =======
Case              Level Reads  Core cycles  Wall time   Result
================= ===== ====== ============ =========== =======
CI set, 15 cases  core  7,589  1,916,932    88 s        15 pass
rate              core  25,000 2,446,472    107 s       pass
load_mixed        pins  400    1,129,760    142 s       pass
crc_errors        pins  120    1,113,963    118 s       pass
tx_reset          pins  300    1,125,376    113 s       pass
rxc_stop          pins  200    1,300,341    100 s       pass
power_up          pins  100    1,317,963    138 s       pass
rx_reset          pins  200    1,121,909    112 s       pass
link_down         pins  200    1,308,053    146 s       pass
core_reset        pins  300    1,127,808    101 s       pass
global_reset      pins  400    2,243,361    204 s       pass
full set, 9 cases pins  2,689  1.1 to 1.4 M 81 to 140 s 9 pass
================= ===== ====== ============ =========== =======

The rate case on the full-size index gives the figures in the following
table. The line counts of the RTL equal the model's exactly.

=================== ======== ============ ========== ===================
Workload            Reads    Lines        Cycles     Lines per second
=================== ======== ============ ========== ===================
mixed               20,000   2,093,663    1,052,479  132.6 million
exact, 150 bases    5,000    740,681      373,135    132.3 million
=================== ======== ============ ========== ===================

The CI set at the pins takes about 20 minutes because of the power-up
timers, against the budget of about 10 minutes for both levels. The top
testbench shortens the PHY reset, MDIO poll and RXC stable times to 2,048
ctrl cycles, and the self-test to 2^13 words, as soon as fmi_engine passes
these parameters on (PHY_RESET_CYCLES, MDIO_POLL_CYCLES, RXC_STABLE_CYCLES,
SELFTEST_WORD_BITS). The selftest case runs the full-length March test of
2^21 words and passes in 24,281,091 core cycles (950 s). Under Icarus the
registers case passes in 128 s, and the top testbench compiles.
