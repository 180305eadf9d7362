Rate Runs
=========

.. Text for the specification, rate runs. Section numbers follow the place
.. where it is pasted.

1 Design
--------

The rate testbench (tb/rate/tb_rate.sv) runs fmi_core in Verilator on the
full index of 32,000,000 bases. The core takes READ_BATCH frames on its rx to
core stream and returns RESULT_BATCH frames on its core to tx stream, which is
held ready. Both SRAM pin sets are connected to the behavioural SRAM model of
tb/models/sram_model.v with the board delays of the SRAM timing budget. The
core clock has a period of 15 ns, the SRAM clock of 7.5 ns rises with it, and
both capture clocks follow the core clock by 1.641 ns.

The index is brought up in the following order:

1. The SRAM image of the reference model is read into both SRAM models with
   $readmemh, and the jump and superblock images are read into the arrays
   jump_table and super_table of fmi_tables by hierarchical $readmemh.
2. MODE_REQUEST is set to load, and C_A to C_T, SENTINEL, TEXT_LENGTH and
   REP_LIMIT are written through the register port.
3. A LOAD_CLOSE frame with the model's checksum is sent on the rx stream. The
   card scans both banks and both tables, and the testbench requires status 0,
   both checksums equal to the model's, and INDEX_VALID set in CORE_STATUS.
   INDEX_VALID is never forced.
4. MODE_REQUEST is set to search, and a probe returns the first admission
   limit.

The host side packs the reads into READ_BATCH frames of at most 1,472 payload
bytes and 255 records, each carrying the running total of record words. A
batch is sent only when its total is at or below the latest limit taken from a
RESULT_BATCH, and a host that has waited 4,096 cycles for credit sends a
probe. Words are offered on every cycle, so the rx stream is not paced to the
link.

The driver tb/rate/rate.py makes the workload and the predictions with the
reference model, writes the frames, runs the simulation and checks the result.
Every result record is compared with the model's prediction bit for bit: the
read id in read order, the status, the line count and all six bounds. The
lines of the run are counted twice, by the ev_line strobes of both banks and by
the LINES_A and LINES_B counters read at the end, and both totals must equal
the model's. The error, drop and invalid-record counters must read zero,
READS_RELEASED must equal the number of reads and the SRAM models must report
no protocol error. A run with no release for 200,000 cycles before its last
read is released ends with a HANG error and a dump of the intake, lane and
result state.

2 Measurement
-------------

The window runs from the cycle of the first admitted read (adm_valid) to the
cycle of the last release_pulse, so the scan and the register setup lie
outside it. The rate is::

    lines per second = lines / window cycles x 66.67 x 10^6

The figures sampled on every cycle of the window are given in the following
table. Shares are fractions of the window cycles.

=========================== =====================================================
Figure                      Source
=========================== =====================================================
bank grants per lane        req_valid and req_ready of each lane at fmi_bank
bank idle                   neither lane of the half requesting
both lanes requesting       req_valid of both lanes of the half
contexts in use             32 minus free_contexts of each lane, mean
dispatch waiting            disp_valid with no disp_ready
slots in use                admitted minus released reads, mean
rx and tx busy              rx_valid and tx_valid
host waiting for credit     a batch ready but above the limit
=========================== =====================================================

3 Running
---------

The targets of tb/rate/Makefile are given in the following table. Each run
writes its files into build/rate/KIND-COUNT-sSEED, with summary.json holding
every figure. The full index is built into build/rate/index on first use,
which takes 12 s and 2 GiB. Verilator builds with four jobs and simulates on
one thread.

=========================================== =================================================
Command                                     Run
=========================================== =================================================
make -C tb/rate smoke                       CI index (50,000-base genome), 500 mixed reads
make -C tb/rate run KIND=mixed COUNT=20000  one workload on the full index, SEED defaults to 7
make -C tb/rate all                         the three release runs of section 4
make -C tb/rate selfcheck                   the planted faults of section 6
=========================================== =================================================

A run exits with an error on any mismatch, hang or counter failure. On the
full index it also fails below 85 million lines per second.

4 Results
---------

The release runs were made on the full index at REP_LIMIT 64, and the smoke
run on the CI index. Their figures are given in the following table. Model
and RTL line totals were equal in every run, and so was the line count of
every read.

============ ======= ========= ========= ========= ======== ========= ==========
Run          Reads   Lines     Window    Lines per M lines  Reads     Mismatches
                               cycles    cycle     per s    per s
============ ======= ========= ========= ========= ======== ========= ==========
mixed        20,000  2,100,353 1,051,639 1.997     133.15   1,267,926 0
exact150     5,000   740,230   371,189   1.994     132.95   898,060   0
exact75      5,000   364,923   183,744   1.986     132.41   1,814,209 0
smoke (CI)   500     49,035    26,068    1.881     125.41   1,278,771 0
============ ======= ========= ========= ========= ======== ========= ==========

The load-close scan of the full index takes 1,018,462 cycles, which is the
1,000,001 lines and 18,432 table entries of the scan and 29 cycles of frame
handling. The simulation runs at 16,000 to 25,000 core cycles per second on
one core of a shared machine, so the scan takes 40 s to 65 s of every run.
The mixed run takes 83 s to 152 s of wall time and each exact run 53 s to
103 s.

5 Rate Analysis
---------------

A bank grants at most one line per core cycle, so the two banks cap the core
at two lines per cycle, 133.3 million lines per second. All three runs reach
99.3 % to 99.9 % of that cap, so the banks are the limit and the target of 85
million lines per second is exceeded by 56 % or more. The cap is reached because search
mode issues only reads and the DQ bus never turns round. The per-cycle
figures of half A are given in the following table. Half B is within 0.01 of
each share and 0.1 of each mean.

============================== ========= ========= =========
Figure                         mixed     exact150  exact75
============================== ========= ========= =========
whole-read lane grants         0.830     0.998     0.993
seed lane grants               0.168     0         0
bank idle                      0.0014    0.0023    0.0071
both lanes requesting          0.234     0         0
whole-read contexts in use     31.9      30.7      30.1
seed contexts in use           2.7       0         0
dispatch waiting               0.004     0.071     0.091
slots in use (of 256)          110.8     65.1      67.3
rx busy                        0.182     0.162     0.189
tx busy                        0.156     0.109     0.221
host waiting for credit        0.729     0.561     0.337
============================== ========= ========= =========

The whole-read lane requests on nearly every cycle, and in the exact150 run,
where the seed lanes stay idle, it takes 99.8 % of the bank cycles under the
work-conserving round robin. With the arbiter changed to a fixed alternation,
the same workload on the CI index falls from 129.8 to 65.6 million lines per
second (section 6). The other units are not limiting. The reorder buffer never
held 256 reads, the intake waits for free lane contexts rather than the
reverse, and the host waits for credit for a third to three quarters of the
window, so the card sets the pace.

The exact75 run releases 1.81 million reads per second against the 1.2 million
for which intake and release are sized. Its rx words take 19 % of the core
cycles (50.5 MB/s) and its tx words 22 % (59 MB/s), both within the 125 MB/s
of the link, although the link was not simulated.

6 Checks of the Harness
-----------------------

Each check of the harness was shown to fail on a planted fault by
``make -C tb/rate selfcheck``, which builds altered copies of the RTL under
build/rate/mutants. The faults and the failures seen are given in the
following table.

================================================ ========== ============================================
Fault                                            Run        Failure seen
================================================ ========== ============================================
one bound bit of read 0 altered in the tx dump   smoke dump read 0 reported with both results
ev_line dropped for seed lane responses          smoke      ev_line total 42,386 against 49,035
lines field of every record XOR 1                smoke      500 result mismatches
seed lane A never granted by the result unit     smoke      HANG, no release for 200,000 cycles
fixed alternation at the bank arbiter            exact150   65.62 M lines/s, below 85 M (129.77 M
                                                 CI, 500    without the fault)
================================================ ========== ============================================

7 Limits
--------

The runs cover the core only. The Ethernet unit, the frame FIFOs and the
pacing of the link are not in the loop. The tables and the SRAM contents are
loaded by backdoor and not by LOAD_LINES, LOAD_JUMP or LOAD_SUPER frames,
although the scan checks them against the model's checksum. No ECC error,
reset, tx stall or mode change is applied, each workload is run with one seed
and REP_LIMIT is 64 throughout. The bank idle share was not split between the
fill and drain at the ends of the window and the steady state.
