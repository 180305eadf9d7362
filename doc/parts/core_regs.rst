5.9 Core register file
----------------------

5.9.1 Design
~~~~~~~~~~~~

The core register file (fmi_core_regs) runs on the core clock. It holds the
index settings, the mode control of section 6, INDEX_VALID, the self-test
control and the event counters. The control unit reaches it through the
register bridge, and a core register at offset R has the register bus address
0x100 + R. Every register is 32 bits wide at an offset that is a multiple of
four. Unused bits read as zero and are ignored on write.

A request is a one-cycle creg_valid. creg_ack follows exactly two cycles
later with creg_status and, for a read, creg_rdata. A write takes effect at
the clock edge that samples creg_valid, which is the cycle in which the bridge
records the request as executed, so a core reset between a write and its
acknowledge cannot make the bridge repeat it. A request in a reset cycle is
ignored and never acknowledged.

The ports are given in the following table.

======================= ===== ====== ===============================================
Signal                  Width Dir    Meaning
======================= ===== ====== ===============================================
rst                     1     in     core reset
rst_global              1     in     global reset in the core domain
creg_valid, creg_write  2     in     one-cycle request
creg_addr, creg_wdata   40    in     offset and write data
creg_ack                1     out    two cycles after creg_valid
creg_rdata, creg_status 34    out    read data and status
intake_empty            1     in     intake holds no read
lanes_idle              4     in     whole-read A, seed A, whole-read B, seed B
result_empty            1     in     reorder buffer empty
loader_busy             1     in     loader busy output
load_mode               1     out    load mode in force
mode_load_req           1     out    load mode requested or in force
index_valid             1     out    INDEX_VALID
c_table                 104   out    C(T), C(G), C(C), C(A) from bit 103 down
sentinel, text_length   50    out    SENTINEL, TEXT_LENGTH
rep_limit               26    out    REP_LIMIT
selftest_start          1     out    one cycle per accepted start
close_done, close_match 2     in     from the loader
selftest_done           1     in     from the loader
selftest_fail           2     in     from the loader
selftest_fail_addr_a/b  42    in     from the loader
checksum_a, checksum_b  128   in     from the loader
ev_*                    20    in     event strobes, one cycle each
======================= ===== ====== ===============================================

The request status values are given in the following table. A request with a
status other than 0 has no effect.

====== =============================================================================
Status Meaning
====== =============================================================================
0      done
1      refused in this mode (index settings or a self-test start outside a settled
       load mode)
2      bad address (unaligned, unassigned, or a write to a read-only register)
====== =============================================================================

5.9.2 Register map
~~~~~~~~~~~~~~~~~~

The registers are listed in the following table. Offsets 0x80 to 0xCC hold the
counters of section 5.9.5.

====== ==================== ====== ============ ===================================
Offset Name                 Access Reset        Content
====== ==================== ====== ============ ===================================
0x00   CORE_STATUS          R      0            section 5.9.3
0x04   MODE_REQUEST         RW     0            bit 0, 1 load mode, 0 search mode
0x08   CONTROL              W      0            bit 0 self-test start, bit 1
                                                counter clear, reads as 0
0x10   C_A                  RW     0            C(A), 26 bits
0x14   C_C                  RW     0            C(C), 26 bits
0x18   C_G                  RW     0            C(G), 26 bits
0x1C   C_T                  RW     0            C(T), 26 bits
0x20   SENTINEL             RW     0            25 bits
0x24   TEXT_LENGTH          RW     0            n, 25 bits
0x28   REP_LIMIT            RW     64           26 bits, writable in any mode
0x30   CHECKSUM_A_LO        R      0            bank A checksum, bits 31..0
0x34   CHECKSUM_A_HI        R      0            bank A checksum, bits 63..32
0x38   CHECKSUM_B_LO        R      0            bank B checksum, bits 31..0
0x3C   CHECKSUM_B_HI        R      0            bank B checksum, bits 63..32
0x40   SELFTEST_FAIL_ADDR_A R      0            first failing word of bank A
0x44   SELFTEST_FAIL_ADDR_B R      0            first failing word of bank B
====== ==================== ====== ============ ===================================

C_A to TEXT_LENGTH are written only when load mode is in force and no change
is pending. REP_LIMIT resets to 64, the reference model's default, so a host
that never writes it gets the model's predictions. The checksum registers show
the result of the last LOAD_CLOSE scan and the fail addresses that of the last
self-test.

5.9.3 Core status
~~~~~~~~~~~~~~~~~

The bits of CORE_STATUS are given in the following table.

=== =============== ===============================================================
Bit Name            Meaning
=== =============== ===============================================================
0   LOAD_MODE       load mode in force
1   INDEX_VALID     the index passed its last LOAD_CLOSE scan
2   MODE_PENDING    MODE_REQUEST differs from the mode in force
3   DRAINED         intake, all four lanes and the reorder buffer are empty now
4   LOADER_BUSY     a frame, scan or self-test is in progress
5   SELFTEST_BUSY   a self-test was started and has not finished
6   SELFTEST_DONE   the last self-test finished
7   SELFTEST_FAIL_A the last self-test found a fault in bank A
8   SELFTEST_FAIL_B the last self-test found a fault in bank B
=== =============== ===============================================================

5.9.4 Mode and index valid
~~~~~~~~~~~~~~~~~~~~~~~~~~

MODE_REQUEST holds the requested mode and load_mode the mode in force.
mode_load_req is high while either is load, so the intake drops read batches
from the moment load mode is asked for until search mode is back in force. A
change to load mode completes when intake_empty, all four lanes_idle bits and
result_empty have been high together for four consecutive cycles. The extra
cycles cover a read that is held for a cycle in a register between two units
whose empty flags are already high. A change to search mode completes in the
first cycle in which loader_busy is low.

The rules for INDEX_VALID are given in the following table. A clear wins over
a set in the same cycle.

===================================================== ======
Event                                                 Effect
===================================================== ======
close_done with close_match, in load mode             set
global reset                                          clear
load mode comes into force                            clear
self-test start accepted                              clear
selftest_done                                         clear
loader_busy rises in load mode                        clear
===================================================== ======

The last rule makes any frame after a successful close, including a repeated
LOAD_CLOSE, clear INDEX_VALID until a scan of the new contents matches.
Without it, lines written after a close would be searched under a valid index.
The loader returns to idle for at least one cycle between frames, so every
frame gives a rising edge.

5.9.5 Counters
~~~~~~~~~~~~~~

Every counter is 32 bits wide and wraps, so the host takes differences modulo
2^32. The counters are cleared by the core reset and by a write of 1 to
CONTROL bit 1. Each strobe is registered once before it is counted, so a
counter lags its event by two cycles. The counters are listed in the following
table.

====== ======================= ===========================================
Offset Name                    Event
====== ======================= ===========================================
0x80   CORRECTED_A             ev_corrected_a, corrected word in bank A
0x84   CORRECTED_B             ev_corrected_b
0x88   UNCORRECTABLE_A         ev_uncorrectable_a, uncorrectable line
0x8C   UNCORRECTABLE_B         ev_uncorrectable_b
0x90   LINES_A                 ev_line_a, line read from bank A
0x94   LINES_B                 ev_line_b
0x98   BATCH_DROP_LOAD         ev_batch_drop_load
0x9C   BATCH_DROP_INVALID      ev_batch_drop_invalid
0xA0   BATCH_DROP_FULL         ev_batch_drop_full
0xA4   FRAME_UNKNOWN           ev_frame_unknown
0xA8   RECORD_INVALID          ev_record_invalid
0xAC   READS_ADMITTED          ev_read_admitted
0xB0   READS_RELEASED          ev_read_released
0xB4   RESULT_FRAMES           ev_result_frame
0xB8   REPLY_FRAMES            ev_reply_frame
0xBC   LOAD_REFUSED            ev_load_refused
0xC0   STEPS_WHOLE_A           ev_step[0], whole-read lane A
0xC4   STEPS_SEED_A            ev_step[1], seed lane A
0xC8   STEPS_WHOLE_B           ev_step[2], whole-read lane B
0xCC   STEPS_SEED_B            ev_step[3], seed lane B
====== ======================= ===========================================

5.9.6 Reset
~~~~~~~~~~~

The effect of the two resets is given in the following table.

=========================================== ============== ============
State                                       Core reset     Global reset
=========================================== ============== ============
MODE_REQUEST, mode in force, INDEX_VALID    kept           cleared
C_A to C_T, SENTINEL, TEXT_LENGTH           kept           cleared
REP_LIMIT                                   kept           64
counters, drain count, self-test status     cleared        cleared
request in flight                           dropped        dropped
=========================================== ============== ============

The global reset must assert the core reset as well. While the core reset is
asserted, creg_ack is low, no request is taken and no mode change completes.
