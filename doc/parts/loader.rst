5.8 Index loader and self-test
------------------------------

5.8.1 Design
~~~~~~~~~~~~

The loader (fmi_loader) runs on the core clock and takes the load frames that
the intake passes on whole. It writes index lines into both SRAM banks through
their maintenance ports, writes the jump and superblock tables through its
table port, scans banks and tables for LOAD_CLOSE and runs the memory
self-test. Every frame is answered on the reply port of the result unit.

One command register drives both maintenance ports. Each bank accepts the
command in its own cycle, and the next command is issued once both have taken
it, so the banks receive the same words in the same order and a stalled bank
holds the other. Line data are encoded with the check bits of section 2.3
(word address bits a[4:0] = line bits 3..0 and the word bit) by
fmi_secded_encode. Without stalls each bank takes one word per core cycle,
which is twice the rate at which a 32-bit frame stream delivers them.

The ports are given in the following table. The maintenance signals exist once
per bank, with the suffix _a or _b.

======================= ===== ====== ===============================================
Signal                  Width Dir    Meaning
======================= ===== ====== ===============================================
rst                     1     in     core reset
ld_data, ld_last        33    in     load frames, types 0x10 to 0x13
ld_valid, ld_ready      2     in/out
load_mode               1     in     load mode in force
text_length             25    in     TEXT_LENGTH, sets the scan range
mnt_valid, mnt_ready    2     out/in maintenance command (section 5.3)
mnt_write, mnt_addr     22    out    same command to both banks
mnt_wdata               72    out    raw word, check bits in 71..64
mnt_rsp_valid           1     in     line response
mnt_rsp_raw             144   in     raw line, used by the self-test
mnt_rsp_data            128   in     corrected line, used by the scan
mnt_rsp_corrected       1     in     single error corrected in the line
mnt_rsp_error           1     in     uncorrectable line or tag mismatch
tbl_valid, tbl_write    2     out    table access, one per cycle, never stalled
tbl_sel, tbl_addr       15    out    0 jump, 1 superblock, entry
tbl_wdata               52    out    {top, bot} or {26'd0, count}
tbl_rvalid, tbl_rdata   53    in     read data in request order
reply_valid             1     out    reply held until reply_ready
reply_ready             1     in
reply_type              8     out    frame type with bit 7 set
reply_status            8     out    status of section 4.1
reply_seq, reply_arg    48    out    seq and arg of the frame
reply_body              128   out    checksum A in 127..64, checksum B in 63..0
reply_body_words        3     out    4 for a scanned LOAD_CLOSE, else 0
selftest_start          1     in     one-cycle request, taken in load mode only
busy                    1     out    frame, scan or self-test in progress
close_done              1     out    one cycle at the end of a scan
close_match             1     out    with close_done, both checksums match
selftest_done           1     out    one cycle at the end of the self-test
selftest_fail           2     out    bit 0 bank A, bit 1 bank B failed
selftest_fail_addr_a/b  42    out    first failing word address per bank
checksum_a, checksum_b  128   out    checksums of the last scan
ev_load_refused         1     out    one cycle per frame refused in search mode
ev_ecc_corrected_scan   1     out    one cycle per scanned line with a correction
======================= ===== ====== ===============================================

5.8.2 Load frames
~~~~~~~~~~~~~~~~~

A frame is checked when its header has arrived and is then written as its body
streams in. Table writes take effect one cycle after the entry's last word.
The reply is sent after the last line write has been accepted by both banks,
so a host that has its reply can rely on the data being in the SRAM. Every
reply echoes the frame's seq and arg. Load frames are idempotent, so a frame
whose reply is lost is simply sent again.

The header and body rules are given in the following table. A frame that
breaks one gets status 2.

============ ============================== =========================================
Type         Header                         Body
============ ============================== =========================================
LOAD_LINES   count 1 to 64,                 16 bytes per line, exactly count lines
             first + count <= 2^20
LOAD_JUMP    count 1 to 128,                8 bytes per entry, top and bot below 2^26
             first + count <= 16,384
LOAD_SUPER   count 1 to 128,                8 bytes per entry, first word zero,
             first + count <= 2,048         count below 2^26
LOAD_CLOSE   count and arg ignored          exactly 8 bytes
============ ============================== =========================================

A frame with a bad header writes nothing and is read to its end. A frame that
ends early keeps the lines or entries received before its end, and a frame
with surplus words has them discarded. An entry with an out-of-range value is
skipped while the rest of its frame is written. A header that ends after its
first word is answered with the type and seq it carries and an arg of zero.
Any other frame type is answered with status 2.

In search mode every load frame is refused with status 1 and nothing is
written. The refusal is counted through ev_load_refused. Mode is taken as the
header is checked, so a frame either completes in load mode or is refused as
a whole.

5.8.3 Load-close scan
~~~~~~~~~~~~~~~~~~~~~

A LOAD_CLOSE with a well-formed body starts a scan. Lines 0 to
(TEXT_LENGTH >> 5) are read from both banks, which is ceil((n + 1) / 32)
lines, and the corrected data of each bank is folded into its own rotate-XOR
accumulator of section 6, word 0 first. The 16,384 jump entries and then the
2,048 superblock entries are read once through the table port and folded into
both accumulators. Superblock entries are taken from tbl_rdata[25:0].

The outcome is given in the following table. close_done pulses once at the
end, and checksum_a and checksum_b hold the two results until the next scan.

=================================================== ====== =============
Condition                                           Status close_match
=================================================== ====== =============
any line of either bank had mnt_rsp_error           4      0
both checksums equal the host's value               0      1
otherwise                                           3      0
=================================================== ====== =============

A corrected single error does not change the checksum or the status. Each
scanned cycle in which either bank reports a correction gives one pulse on
ev_ecc_corrected_scan, so a correction in both banks in the same cycle counts
once there. When a self-test is waiting behind the scan, close_match stays low
even on a match.

Without stalls the scan takes one cycle per line plus one per table entry. For
the full index of 32 x 10^6 bases this is 1,000,001 + 18,432 cycles, or
15.3 ms.

5.8.4 Self-test
~~~~~~~~~~~~~~~

The self-test is March C- on both banks at once, raw, with no check bits
computed. Each line of two words is one 144-bit cell, and the background is
all zeros or all ones over every bit, check bits included. The elements are
given in the following table, for lines 0 to 2^20 - 1.

======= ========== ======================================
Element Order      Operations on each line
======= ========== ======================================
M0      ascending  write 0
M1      ascending  read and expect 0, write 1
M2      ascending  read and expect 1, write 0
M3      descending read and expect 0, write 1
M4      descending read and expect 1, write 0
M5      ascending  read and expect 0
======= ========== ======================================

Within a line the read is issued first and then word 0 and word 1 are written.
Read data reflect the SRAM before the write, because the bank executes
maintenance commands in order. An element starts after every read of the one
before it has returned, so each response belongs to a known line and
expectation.

For each bank the first failing line in test order is recorded. The reported
word address is that of word 0 when word 0 differs, else that of word 1. The
test detects stuck-at, transition and address-decoder faults and coupling
faults between different lines. Coupling between bits of one line is not
covered by the solid backgrounds.

The test issues 15 x 2^20 commands per bank and takes 0.24 s without stalls.
It leaves both banks at zero, so INDEX_VALID must be clear afterwards
(section 5.9). A start request that arrives during a frame is held and taken
at the end of that frame, and no new frame is accepted while a start is held.
Simulation may shorten the test through the parameter SELFTEST_WORD_BITS,
which the device leaves at 21.

5.8.5 Reset
~~~~~~~~~~~

The core reset returns the loader to idle from any state. The frame in
progress gets no reply, a command that a bank has not yet accepted is
dropped, and lines already written stay in the SRAM. The intake is reset at
the same time, so the next word after reset is the header of a new frame. A
scan or self-test in progress is abandoned without close_done or
selftest_done. While reset is asserted, ld_ready, mnt_valid, tbl_valid and
reply_valid are low.

5.8.6 Verification
~~~~~~~~~~~~~~~~~~

The unit testbench in tb/unit/loader drives the loader and the core register
file together against models of two maintenance ports and the tables. The
load frames, the expected SRAM and table images and the checksum come from the
reference model, built for a 32,000-base genome (n = 64,000, 2,001 lines).
The cases are listed in the following table.

========================================= ==========================================
Case                                      Checked
========================================= ==========================================
load frames in search mode                status 1, counted, nothing written
whole index with random stalls            both banks and both tables equal the
                                          model's images, check bits included
LOAD_CLOSE, wrong and right checksum      status 3 then 0, checksum registers,
                                          INDEX_VALID
15 malformed frames                       status 2 each, images unchanged
single error in bank A                    status 0, one corrected-line pulse
double error in bank B                    status 4, INDEX_VALID clear
core reset in mid-frame                   INDEX_VALID clear, ports idle in reset,
                                          new frame and register read in the first
                                          cycle after reset
self-test behind a close scan             INDEX_VALID never set
stuck bits in both banks                  first failing word of each bank
clean self-test                           pass, command counts, banks left at zero
========================================= ==========================================

The full-size self-test (2^21 words) runs with ``tb/unit/loader/run.sh full``.
The script ``tb/unit/loader/mutants.sh`` runs the testbench on broken copies
of the RTL and fails unless every copy is caught.
