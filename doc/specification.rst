==========================================
vetchling-fmi FM-index seeding engine
==========================================

.. Working specification. Sections 1 to 9 fix the formats and the unit
.. interfaces that every RTL unit, the reference model and the testbench share.

1 Design
========

The engine is a Gigabit Ethernet function on an LFE5U-85F, speed grade 7,
CABGA554. The host loads an FM-index of up to 32,000,000 bases into two
external 2M x 72 pipelined synchronous SRAM banks, each holding a full copy,
and into block RAM tables. It then streams reads of 75 to 150 bases in UDP
frames. For every read the card returns the suffix-array interval of the whole
read or, when that interval is empty, the intervals of three non-overlapping
seeds.

The device is split into two halves. Each half owns one SRAM bank, one bank
controller, one whole-read lane and one seed lane. Read intake, the shared
tables, result assembly and the index loader sit between the halves. The
Ethernet MAC sits near the PHY on the bottom edge.

2 Index Format
==============

2.1 Text and symbols
--------------------

The text is a genome followed directly by its reverse complement, terminated
by the sentinel. Its length n (bases, sentinel excluded) must satisfy
n <= 2^25 - 2 = 33,554,430. The customer's 32 million bases are read as
32 x 10^6, which is 4.9 % below that limit. The BWT has n + 1 positions.
Bases are coded A = 0, C = 1, G = 2, T = 3. The sentinel is stored as code 0
in the BWT and is never counted as an A.

The following registers describe the text.

=============== ====== =================================================
Setting         Width  Meaning
=============== ====== =================================================
C(A..T)         26     1 + number of text symbols smaller than x
SENTINEL        25     BWT position that holds the sentinel
TEXT_LENGTH     25     n
REP_LIMIT       26     repetitive limit, latched per read at admission
=============== ====== =================================================

2.2 Lines and words
-------------------

BWT position i lies in line i >> 5 at offset i & 31. Line j is stored in two
72-bit SRAM words at word addresses 2j (word 0) and 2j + 1 (word 1). There
are at most 2^20 lines and 2^21 words. Positions past n in the last line are
stored as code 0. The data bits of the two words are given in the following
table.

====== ======== ====================================================
Word   Bits     Field
====== ======== ====================================================
0      15..0    A count: A symbols in BWT[sb_start, 32j)
0      31..16   C count
0      47..32   G count
0      63..48   tag, line address bits 19..4
1      63..0    32 symbols, symbol at offset m in bits 2m+1..2m
====== ======== ====================================================

sb_start is (j >> 11) << 16, the first position of the line's superblock of
2,048 lines. Line counts never include the sentinel, so they never exceed
65,504. The T count is not stored. It is derived as::

    T(j) = 32 * (j & 2047) - A(j) - C(j) - G(j) - s(j)

where s(j) is 1 when sb_start <= SENTINEL < 32j, else 0.

2.3 Check bits
--------------

Each word carries eight check bits in SRAM bits 71..64 over its 64 data bits
and the five low bits of its word address a[4:0] (line bits 3..0 and the word
bit). Check bit r is the even parity of every data or address bit whose
column has bit r set. The columns are given in the following table.

=============== ===============================================================
Bit             Column
=============== ===============================================================
data 0 to 55    the 56 eight-bit values of weight 3, in ascending order
data 56 to 63   0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57
check r         1 << r
address 0 to 4  0x03, 0x0C, 0x30, 0xC0, 0x55
=============== ===============================================================

On a read the syndrome is the stored check byte XOR the check byte recomputed
from the read data and the expected address. A zero syndrome is clean. A
syndrome equal to a data or check column is a single error, which is
corrected and counted. Every other syndrome is uncorrectable. The address
columns are independent and of even weight, so every non-zero error in
a[4:0] gives an even, non-zero syndrome and is uncorrectable. A tag that does
not equal the expected line bits 19..4 after correction is also
uncorrectable.

2.4 Tables
----------

The superblock table holds 2,048 entries of 26 bits. Entry {b[8:0], x[1:0]}
is the number of symbol x in BWT[0, min(b << 16, n + 1)), sentinel excluded,
so entries past the end of the BWT hold the totals.

The jump table holds 16,384 entries of 52 bits, {top[25:0], bot[25:0]} in
bits 51..26 and 25..0. Entry w is the interval [top, bot) of the 7-base
string w, with the base nearest the read start in bits 13..12. An empty
interval is stored as top = bot = 0.

2.5 Rank and backward step
--------------------------

For a line j and a symbol count m (0 to 32), with i = 32j + m::

    occ(x, i) = SB[{j >> 11, x}] + L_x(j) + cnt_x(j, m) - e(x, j, m)

L_x(j) is the line count of x (T derived as above), cnt_x(j, m) the number of
symbols x among offsets 0 to m - 1 of line j, and e(x, j, m) is 1 when x = A
and 32j <= SENTINEL < 32j + m, else 0.

A backward step with symbol x maps [top, bot) to::

    top' = C(x) + occ(x, top)     top line  jt = top >> 5,        m = top & 31
    bot' = C(x) + occ(x, bot)     bot line  jb = (bot - 1) >> 5,  m = ((bot - 1) & 31) + 1

The result is empty when top' >= bot'. A step reads one line when jt = jb and
two lines otherwise. A bot on a line boundary is therefore served by the line
below it with m = 32. Steps are taken only on non-empty intervals.

3 Search
========

3.1 One string
--------------

A string s[a, b) with b - a >= 8 is searched by taking [top, bot) from the
jump table for s[b - 7, b), then one backward step for each position
p = b - 8 down to a with x = s[p]. The search stops at the first empty
interval. Every step taken adds its one or two lines to the read's line
count. Jump lookups are not counted.

3.2 Reads and seeds
-------------------

For a read of length L, k = floor(L / 3). Seed 0 is [0, k), seed 1 is
[k, 2k) and seed 2 is [2k, L).

The whole-read search covers [0, L). Immediately after the step at p = 2k
the interval is recorded as the seed 2 interval. If the search becomes empty
before p = 2k, seed 2 is empty.

* When the whole read is non-empty, the result is the whole-read interval and
  no seed is searched.
* Otherwise seeds 0 and 1 are searched, and the result holds the three seed
  intervals.

A seed whose final interval size bot - top exceeds REP_LIMIT (the value
latched at admission) is flagged repetitive and keeps its interval.

3.3 Non-ACGT bases
------------------

A read with a non-ACGT base is never searched across it. Its whole-read
search runs only over seed 2, from L down to 2k, and only when seed 2 holds
no such base. A seed that holds one is flagged N and not searched.

3.4 Uncorrectable lines
-----------------------

An uncorrectable line in the whole-read search ends the read. Its result has
WHOLE_ECC set and no interval, and no seed is searched. An uncorrectable line
in a seed search ends that seed with its ECC flag set and no interval. The
lines of the failing step are counted.

4 Host Protocol
===============

4.1 Frames
----------

All traffic is IPv4 UDP to the card's port (default 7400). Every UDP payload
starts with an eight-byte header and is a multiple of four bytes long.
Multi-byte fields are big-endian. The header is given in the following table.

====== ===== =====================================================
Byte   Name  Meaning
====== ===== =====================================================
0      type  frame type
1      count records or entries that follow, or a status in replies
2..3   seq   sequence number, echoed in the reply
4..7   arg   type-specific
====== ===== =====================================================

The frame types are listed in the following table.

====== ============ ================================================================
Type   Name         Body
====== ============ ================================================================
0x01   REG_READ     arg = register address. Reply 0x81 with count = status, arg =
                    address, body = 4-byte value.
0x02   REG_WRITE    arg = register address, body = 4-byte value. Reply 0x82.
0x10   LOAD_LINES   arg = first line, count = 1 to 64 lines of 16 bytes (word 0
                    data, word 1 data). Reply 0x90, count = status.
0x11   LOAD_JUMP    arg = first entry, count = 1 to 128 entries of 8 bytes (top,
                    bot, 32 bits each). Reply 0x91.
0x12   LOAD_SUPER   arg = first entry, count = 1 to 128 entries of 8 bytes (0,
                    count). Reply 0x92.
0x13   LOAD_CLOSE   body = 8-byte checksum. Reply 0x93 after the scan, count =
                    status, body = the checksums of bank A and bank B.
0x20   FLASH        flash access, section 8. Reply 0xA0.
0x30   READ_BATCH   count = 0 to 255 read records, arg = host's running total of
                    record words sent, this batch included. count = 0 is a probe.
0xB0   RESULT_BATCH card to host, count = 0 to 45 result records, seq = card's
                    result frame number, arg = admission limit.
====== ============ ================================================================

The count byte is zero in REG_READ, REG_WRITE and LOAD_CLOSE frames from the
host. Reply status values are 0 accepted, 1 refused in this mode, 2 bad address or
length, 3 checksum mismatch, 4 uncorrectable line in scan.

4.2 Read record
---------------

A read record is given in the following table, then padded with zero bytes to
a multiple of four bytes.

=========== ============== ====================================================
Bytes       Field          Meaning
=========== ============== ====================================================
0..3        id             host-assigned, returned in the result
4           length         L, 75 to 150
5           n_count        number of non-ACGT positions listed
6..7        reserved       zero
8..         bases          ceil(L / 4) bytes, base i in byte i >> 2, bits
                           2(i & 3) + 1 .. 2(i & 3)
then        positions      n_count bytes, ascending, each below L
=========== ============== ====================================================

The base code at a listed position is ignored, and the host writes 0 there
and in the unused bits of the last base byte. A record with L outside 75 to
150, or a position not below L, is not searched and its result has INVALID
set, with lines = 0 and zero slots. Its size still follows from its header,
ceil(L / 4) base bytes for the header's L.

4.3 Result record
-----------------

A result record is 32 bytes, given in the following table.

======= ========= ==============================================================
Bytes   Field     Meaning
======= ========= ==============================================================
0..3    id        the read's id
4..5    status    below
6..7    lines     index lines read for this read
8..15   slot 0    top, bot (32 bits each, zero-extended)
16..23  slot 1    top, bot
24..31  slot 2    top, bot
======= ========= ==============================================================

The status bits are given in the following table.

=========== ========== =========================================================
Bit         Name       Meaning
=========== ========== =========================================================
0           WHOLE      the whole read matched, slot 0 holds its interval
1           WHOLE_N    the read holds a non-ACGT base
2           WHOLE_ECC  uncorrectable line in the whole-read search, no interval
3           INVALID    record rejected, not searched
4 + 4s      EMPTY      seed s was searched and is empty
5 + 4s      N          seed s holds a non-ACGT base, not searched
6 + 4s      ECC        uncorrectable line in seed s
7 + 4s      REP        seed s interval size exceeds REP_LIMIT
=========== ========== =========================================================

When WHOLE_ECC and INVALID are clear and WHOLE is clear, slot s holds seed s.
A slot without a found interval (EMPTY, N, ECC, not searched) holds zeros.
When WHOLE is set, slots 1 and 2 and every seed bit are zero. WHOLE_N and the
seed N bits describe the read and are set wherever they apply, also with
WHOLE_ECC, because no seed is searched then. A result with INVALID has no
other bit set.

4.4 Admission limit
-------------------

Reads are buffered ahead of admission in an input buffer of 16,384 words
(64 KiB). Credit is counted in 32-bit words of read records. Every READ_BATCH
carries the host's running total T of record words sent, the batch included.
The card keeps the latest T received (serial-number maximum, 32 bits) and
reports::

    limit = T_latest - buffered_words + 16384

in every RESULT_BATCH, where buffered_words is the record words in the input
buffer not yet admitted. The host keeps its running total at or below the
latest limit. Reads lost on the link, batches dropped whole and reads cleared
by a core reset are in T but never buffered, so they cost no credit. A probe
(count = 0) updates T_latest and makes the card send a RESULT_BATCH, empty
if no result is due. T_latest is cleared only by the global reset. A batch
that does not fit the free buffer space is dropped whole and counted.

5 Units and Interfaces
======================

All core units run on the core clock with a synchronous active-high reset
(core reset). Streams transfer when valid and ready are both high. Fixed
latencies are constants in rtl/fmi_defs.vh.

5.1 Frame streams
-----------------

Frames cross between units as 32-bit word streams with the first byte in bits
31..24: data[31:0], last, valid, ready. A stream carries the UDP payload only.
Four of them exist: rx to core (read batches and load frames), rx to ctrl
(register and flash frames), core to tx (result batches and load replies) and
ctrl to tx (register and flash replies). The transmitter addresses every
frame to the source of the last valid frame received.

5.2 Bank controller to lanes
----------------------------

Each bank controller serves two request ports, the whole-read lane and the
seed lane of its half, with work-conserving round robin: a port with no
request leaves its turn to the other. One request is granted per core cycle.
The request port is given in the following table.

=============== ===== =========== ==================================================
Signal          Width Direction   Meaning
=============== ===== =========== ==================================================
req_valid       1     lane out    request present
req_ready       1     lane in     granted this cycle
req_line        20    lane out    line address
req_symbol      2     lane out    symbol x, selects the superblock entry
req_tag         8     lane out    returned with the response
rsp_valid       1     lane in     response, exactly BANK_LATENCY cycles after grant
rsp_tag         8     lane in
rsp_word0       64    lane in     corrected word 0 data
rsp_word1       64    lane in     corrected word 1 data
rsp_super       26    lane in     SB[{req_line[19:11], req_symbol}]
rsp_error       1     lane in     uncorrectable or tag mismatch
=============== ===== =========== ==================================================

Responses return in grant order and cannot be stalled.

5.3 Bank controller maintenance port
------------------------------------

In load mode (load_mode high) lane requests are never granted and the loader
owns the bank through the maintenance port. A write stores one raw 72-bit
word per core cycle. A read returns one line, raw and decoded.

=================== ===== =========== =============================================
Signal              Width Direction   Meaning
=================== ===== =========== =============================================
mnt_valid           1     in          command present
mnt_ready           1     out         accepted
mnt_write           1     in          1 write word, 0 read line
mnt_addr            21    in          word address (reads use bit 0 = 0)
mnt_wdata           72    in          raw word, check bits in 71..64
mnt_rsp_valid       1     out         read data, MNT_LATENCY cycles after accept
mnt_rsp_raw         144   out         word 1 in 143..72, word 0 in 71..0
mnt_rsp_data        128   out         corrected data, word 1 in 127..64
mnt_rsp_corrected   1     out         a single error was corrected
mnt_rsp_error       1     out         uncorrectable or tag mismatch
=================== ===== =========== =============================================

5.4 Shared tables
-----------------

The superblock table gives each bank controller one read port (sb_addr[10:0],
sb_data[25:0], TABLE_LATENCY cycles). The jump table has one read port for the
intake (jump_addr[13:0], jump_data[51:0], TABLE_LATENCY cycles). In load mode
the loader writes and scans both tables through a port of its own
(tbl_sel: 0 jump, 1 superblock).

5.5 Intake to lanes
-------------------

The intake admits a read into result slot s = admitted count mod 256, looks
up the three jump intervals and dispatches the read to the whole-read lane of
the half with more free contexts. The bases stay in the intake's base store,
one copy per half, read by the lanes of that half.

The descriptor is given in the following table. It travels with the read into
the seed lane.

=================== ===== ====================================================
Field               Width Meaning
=================== ===== ====================================================
slot                8     result slot
length              8     L
flags               4     N in whole read, N in seeds 0, 1, 2
rep_limit           26    latched REP_LIMIT
jump_whole          52    jump entry of read[L-7, L)
jump_seed0          52    jump entry of read[k-7, k)
jump_seed1          52    jump entry of read[2k-7, 2k)
first_whole         2     read[L-8]
first_seed0         2     read[k-8]
first_seed1         2     read[2k-8]
=================== ===== ====================================================

The base store read port of a half is shared by its two lanes. A lane drives
it only in a cycle in which the bank controller grants it the first line of a
step, so the two lanes never drive it together. base_rd_en, base_rd_slot[7:0]
and base_rd_pos[7:0] give base_rd_data[1:0] BASE_LATENCY cycles later.

5.6 Whole-read lane to seed lane
--------------------------------

A whole-read lane that finishes a read with an empty or N-limited whole-read
search hands it to the seed lane of its half with the descriptor, the line
count so far and the seed 2 result (interval and empty flag).

5.7 Lanes to result assembly
----------------------------

Every lane and the intake (for INVALID records) write finished results into
the reorder buffer by slot: res_valid, res_ready, res_slot[7:0],
res_status[15:0], res_lines[15:0], res_top0..2[25:0], res_bot0..2[25:0].
The intake writes the read id at admission (adm_valid, adm_slot, adm_id). The
result unit releases slots in order, pulses release once per slot and builds
RESULT_BATCH frames on the core to tx stream.

6 Modes
=======

The core is in search mode or load mode. A MODE_REQUEST write asks for a
change. A change to load mode completes only when the intake, all 128 lane
contexts and the reorder buffer are empty. A change to search mode completes
when the loader is idle. In search mode load frames are refused, and writes to
C(x), SENTINEL and TEXT_LENGTH are refused. In load mode read batches are
dropped and counted.

INDEX_VALID is set only by a LOAD_CLOSE whose checksum equals the card's scan
of both banks and both tables. It is cleared by the global reset, by entering
load mode and by the self-test. While it is clear, read batches are dropped
and counted.

The load-close checksum is a 64-bit rotate-XOR, acc = rotl(acc, 1) ^ v,
starting at zero, over word 0 then word 1 data of lines 0 to
ceil((n + 1) / 32) - 1, then the jump entries 0 to 16,383 as
(top << 32) | bot, then the superblock entries 0 to 2,047. The card computes
it once through each bank (with the same tables) and sets INDEX_VALID only
when both equal the host's value and no line was uncorrectable.
