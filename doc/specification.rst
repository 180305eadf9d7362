===========================
vetchling-fmi Specification
===========================

1 Design
========

1.1 Function
------------

The engine is a Gigabit Ethernet function on an LFE5U-85F, speed grade 7,
CABGA554. The host loads an FM-index of up to 32,000,000 bases into two
external 2M x 72 pipelined synchronous SRAM banks, each holding a full copy,
and into block RAM tables. It then streams reads of 75 to 150 bases in UDP
frames. For every read the card returns the suffix-array interval of the whole
read or, when that interval is empty, the intervals of three non-overlapping
seeds. Locating and verifying hits stay on the host.

The device is split into two halves. Each half owns one SRAM bank, one bank
controller, one whole-read lane and one seed lane, placed beside its bank.
Read intake, the shared tables, result assembly and the index loader sit
between the halves. The Ethernet unit sits near the PHY on the bottom edge,
and the control unit near the configuration bank.

A read is admitted into one of 256 result slots and dispatched to the
whole-read lane of the half with more free contexts. The lane searches it
backwards from its last base. When the whole-read interval becomes empty, the
read passes to the seed lane of the same half, which searches the two seeds
that the whole-read search has not already covered. Results are released to
the host in read order.

Two images are built from the same source, a golden image and an update image
for the update slot of the flash. They differ in the boot logic (section 11)
and in reseeding. In the update image a seed lane can search a repetitive seed
again over a longer string (section 3.5), and a read admitted with reseeding
on gets a long result record in frames of their own type (section 4.4).

1.2 Units
---------

The units, their modules and their clocks are given in the following table.

=============================== ============== ===== ========== ===============
Unit                            Module         Count Place      Clock
=============================== ============== ===== ========== ===============
Ethernet MAC, UDP framing       fmi_eth        1     bottom     rx, tx, core,
                                                                ctrl
Control unit, register bus      fmi_ctrl       1     bottom     ctrl, core
Read intake and dispatch        fmi_intake     1     middle     core
Shared tables                   fmi_tables     1     middle     core
SRAM bank controller            fmi_bank       2     own half   core, sram,
                                                                capture
Whole-read lane                 fmi_lane       2     own half   core
Seed lane                       fmi_lane       2     own half   core
Result assembly                 fmi_result     1     middle     core
Index loader and self-test      fmi_loader     1     middle     core
Core register file              fmi_core_regs  1     middle     core
Reset generation                fmi_reset      1     free       every domain
=============================== ============== ===== ========== ===============

Every core unit runs on the core clock with a synchronous active-high reset
(core reset). Streams transfer when valid and ready are both high. The shared
constants are held in rtl/fmi_defs.vh and are given in the following table.

=================== ======= ====================================================
Constant            Value   Meaning
=================== ======= ====================================================
FMI_BANK_LATENCY    8       core cycles from lane grant to rsp_valid
FMI_MNT_LATENCY     8       core cycles from accepted maintenance read to data
FMI_TABLE_LATENCY   2       core cycles from table address to table data
FMI_BASE_LATENCY    3       core cycles from base_rd_en to base_rd_data
FMI_INPUT_WORDS     16,384  input buffer, 32-bit words
FMI_RESULT_SLOTS    256     reorder buffer slots
FMI_UDP_PORT        7400    default UDP port of the card
=================== ======= ====================================================

2 Index Format
==============

2.1 Text and symbols
--------------------

The text is a genome followed directly by its reverse complement, terminated
by the sentinel. Its length n (bases, sentinel excluded) must satisfy
n <= 2^25 - 65 = 33,554,367, so that occ(x, n) always has a line to read
below lines 0xFFFFE and 0xFFFFF, which the capture calibration uses
(section 9.1.5). The customer's 32 million bases are read as 32 x 10^6,
which leaves 1,554,367 bases spare. The BWT has n + 1 positions. Bases are coded A = 0, C = 1, G = 2,
T = 3. The sentinel is stored as code 0 in the BWT and is never counted as an
A.

The text is described by the registers in the following table.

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
0      15..0    A count, A symbols in BWT[sb_start, 32j)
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
uncorrectable. The address bits are not stored, and eight check bits cannot
cover all 21 of them, which is why the tag checks the upper line bits.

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
[k, 2k) and seed 2 is [2k, L), so the remainder goes to the last seed.

The whole-read search covers [0, L). Immediately after the step at p = 2k
the interval is recorded as the seed 2 interval. If the search becomes empty
before p = 2k, seed 2 is empty. The outcome is one of the following:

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
in a seed search ends that seed with its ECC flag set and no interval, and the
read goes on with the next seed. The lines of the failing step are counted.

3.5 Reseeding
-------------

The update image can narrow a repetitive seed. Seed s (1 or 2, starting at
a = sk) is extended backwards into the seed before it, five bases per retry,
by continuing its own backward search from its interval, so no jump lookup is
needed. Seed 0 starts at position 0 and is never reseeded. The number of
retries R, 0 to 4, is written in the RESEED register and latched with each
read as REP_LIMIT is. R = 0 turns reseeding off. The register reads the step
of five bases in bits 12..8 (Interface Specification, section 3.3).

A seed is a candidate for retries when all of the following hold:

* it is seed 1 or seed 2,
* the read was handed to the seed lane (WHOLE, WHOLE_ECC and INVALID clear),
* its original search gave an interval (EMPTY, N and ECC clear) and its REP
  bit is set,
* the read's R is at least 1.

A candidate whose neighbour, seed s - 1, holds a non-ACGT base is BLOCKED and
not retried. The lane knows only whether a seed holds such a base (descriptor
flags[1] and flags[2]), so the rule applies to the whole neighbour. Every
other candidate is retried.

Retry r (1 to R) starts from the interval of retry r - 1, or from the
original interval for r = 1. It takes one backward step at each position
from a - 5(r - 1) - 1 down to a - 5r, with the line sharing of section 2.5.
Every step taken is counted in the read's lines, in LINES_A or LINES_B and in
STEPS_SEED_A or STEPS_SEED_B, the failing step of an empty or uncorrectable
retry included. A retry completes when all five steps give a non-empty
interval. It fails when a step gives an empty interval, or reads an
uncorrectable line once both lines of that step have returned. After a
completed retry the seed ends as NARROWED when the new size is at most
REP_LIMIT, ends as REPETITIVE when r = R, and otherwise goes on with retry
r + 1. The retries of seed 1 run before those of seed 2, and neither seed
changes the other's outcome, lines or interval. Since k is at least 25, the
lowest position that a retry reads, a - 20, is at least position 5, and a
retry never passes through the whole neighbouring seed.

The status word, the REP bits and slots 0 to 2 describe the original searches
exactly as in the golden image. A retry that read an uncorrectable line is
reported in its outcome alone, and the seed's ECC bit stays clear. The
reseeded slot of a seed holds the interval of its last completed retry, which
is the interval of read[a - e, b) with e = 5 times the completed retries. It
holds zeros when no retry completed. The outcomes are given in the following
table. Codes 6 and 7 are never sent.

==== =========== ============================================ ==========================
Code Outcome     Condition                                    Reseeded slot
==== =========== ============================================ ==========================
0    NONE        the seed is not a candidate                  zeros, e = 0
1    NARROWED    a completed retry reached size <= REP_LIMIT  that retry's interval
2    REPETITIVE  R retries completed, size above REP_LIMIT    retry R's interval, e = 5R
3    RETRY_EMPTY a retry became empty                         last completed, or zeros
4    RETRY_ECC   a retry read an uncorrectable line           last completed, or zeros
5    BLOCKED     the neighbour seed holds a non-ACGT base     zeros, e = 0
==== =========== ============================================ ==========================

An extension that crosses a substitution can complete inside a diverged
repeat family and give a small interval that excludes the read's origin. The
reseeded interval is therefore reported beside the original one and never
replaces it, and the host verifies its hits and falls back on the original
seed interval when they fail.

4 Host Protocol
===============

4.1 Frames
----------

All traffic is IPv4 UDP to the card's port (7400 after the global reset).
Every UDP payload starts with an eight-byte header and is a multiple of four
bytes long. Multi-byte fields are big-endian. The header is given in the
following table.

====== ===== =====================================================
Byte   Name  Meaning
====== ===== =====================================================
0      type  frame type
1      count records or entries that follow, or a status in replies
2..3   seq   sequence number, echoed in the reply
4..7   arg   type-specific
====== ===== =====================================================

The frame types are listed in the following table. A reply has the type of
its frame with bit 7 set and echoes its seq and arg.

====== ============= ================================================================
Type   Name          Body
====== ============= ================================================================
0x01   REG_READ      arg = register address, no body. Reply 0x81, count = status,
                     body = 4-byte value.
0x02   REG_WRITE     arg = register address, body = 4-byte value. Reply 0x82,
                     count = status, no body.
0x10   LOAD_LINES    arg = first line, count = 1 to 64 lines of 16 bytes (word 0
                     data, word 1 data), last line at most 0xFFFFD. Reply 0x90,
                     count = status.
0x11   LOAD_JUMP     arg = first entry, count = 1 to 128 entries of 8 bytes (top,
                     bot, 32 bits each). Reply 0x91.
0x12   LOAD_SUPER    arg = first entry, count = 1 to 128 entries of 8 bytes (0,
                     count). Reply 0x92.
0x13   LOAD_CLOSE    body = 8-byte checksum. Reply 0x93 after the scan, count =
                     status, body = the checksums of bank A and bank B.
0x20   FLASH         flash access, section 4.9. Reply 0xA0.
0x30   READ_BATCH    count = 0 to 255 read records, arg = host's running total of
                     record words sent, this batch included. count = 0 is a probe.
                     No reply.
0xB0   RESULT_BATCH  card to host, count = 0 to 45 result records, seq = card's
                     result frame number, arg = admission limit.
0xB1   RESULT_RESEED card to host, update image only, count = 1 to 30 long
                     result records, otherwise as RESULT_BATCH (section 4.4).
====== ============= ================================================================

The count byte is zero in REG_READ, REG_WRITE and LOAD_CLOSE frames from the
host. The reply status values are given in the following table.

====== =====================================================================
Status Meaning
====== =====================================================================
0      accepted and executed
1      refused in the present mode or state, nothing executed
2      bad address, length, operation or body
3      LOAD_CLOSE checksum mismatch
4      uncorrectable line in the LOAD_CLOSE scan
5      the flash stayed busy for 5 s
====== =====================================================================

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
ceil(L / 4) base bytes for the header's L. A 75-base record without N takes
7 words and a 150-base record 12.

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

When WHOLE_ECC, INVALID and WHOLE are clear, slot s holds seed s. A slot
without a found interval (EMPTY, N, ECC, not searched) holds zeros. When
WHOLE is set, slots 1 and 2 and every seed bit are zero. WHOLE_N and the seed
N bits describe the read and are set wherever they apply, also with
WHOLE_ECC, because no seed is searched then. A result with INVALID has status
0x0008 and no other bit set.

In the update image a read admitted with R of 1 or more gets a long record of
48 bytes, and a read admitted with R = 0 gets the 32-byte record above. The
first 32 bytes of a long record are the record above, with the lines of the
retry steps included in lines. The four words that follow carry the reseeded
slots of section 3.5 and are given in the following table. WHOLE, WHOLE_ECC
and INVALID reads admitted with R of 1 or more also get a long record, with
bytes 32 to 47 zero.

======= ============= ==========================================================
Bytes   Field         Contents
======= ============= ==========================================================
32..35  reseed 1 top  bits 25..0 top, bits 28..26 outcome of seed 1, 31..29 zero
36..39  reseed 1 bot  bits 25..0 bot, bits 30..26 e of seed 1, bit 31 zero
40..43  reseed 2 top  as bytes 32..35, for seed 2
44..47  reseed 2 bot  as bytes 36..39, for seed 2
======= ============= ==========================================================

The host finds the hits of a reseeded slot from read[a - e, b). With R = 0 the
update image returns the records and line counts of the golden image bit for
bit.

4.4 Result frames
-----------------

A RESULT_BATCH frame is a two-word header followed by the records, eight
words each, as given in the following table.

================ ===========================================================
Word             Contents
================ ===========================================================
0                0xB0, record count, result frame number (16 bits)
1                admission limit when this word is sent (section 4.5)
2 + 8r           record r, id
3 + 8r           record r, status (bits 31..16) and lines (bits 15..0)
4 + 8r to 9 + 8r record r, slot 0 top, slot 0 bot, slot 1 top, slot 1 bot,
                 slot 2 top, slot 2 bot, each zero-extended from 26 bits
================ ===========================================================

A RESULT_RESEED frame has the same two-word header with type 0xB1 and carries
long records of twelve words each. Record r then takes words 2 + 12r to
13 + 12r, the first eight laid out as above and the last four as bytes 32 to
47 of section 4.3. Thirty long records make the same 1,448-byte payload as 45
short ones.

Records leave in admission order, which is the order of the records in the
input stream. The frame number starts at zero after the core reset and counts
result frames of both types in one sequence. A frame opens when the builder
is idle and one of the conditions in the following table holds. The record
count is fixed when the frame opens, as the smaller of the ready run and the
frame limit, 45 for short records and 30 for long ones. The ready run is the
number of finished reads that follow the last released one without a gap.

=============================================== ======================================
Condition                                       Frame
=============================================== ======================================
ready run at or above the frame limit           frame limit of records
ready run of at least 1, flush timer expired    the ready run
probe pending                                   the ready run, possibly no record
=============================================== ======================================

Every frame holds records of one kind. The intake keeps the kind of the last
admitted read as a level, and changes it only when the reorder buffer, the
frame builder and its output register are empty (section 5.2.4), so the
level never changes while a frame is open. A frame with at least one record
is a RESULT_RESEED when the level is high and a RESULT_BATCH otherwise. A
frame without records is always a RESULT_BATCH, also when a probe opens it
with the level high. The golden image sends RESULT_BATCH frames only.

The flush timer counts the cycles in which at least one record is ready. It
restarts when a result frame opens and expires after 256 core cycles
(3.84 us). A probe is answered by the first result frame that opens after the
probe arrives, and probes that arrive before that frame opens share it. When
a load reply and a result frame are both due, they alternate.

Forty-five records make a 1,448-byte UDP payload, the most that fits a
1,500-byte packet. At the peak rate of one read every 55 core cycles, a frame
carries about five records after the flush time, which holds no more than
five slots back from release. Waiting for a full frame at that rate would
take 2,475 cycles and hold 45 slots.

4.5 Admission limit
-------------------

Reads are buffered ahead of admission in an input buffer of 16,384 words
(64 KiB). Credit is counted in 32-bit words of read records. Every READ_BATCH
carries the host's running total T of record words sent, the batch included.
The card keeps the latest T received and reports::

    limit = T_latest - buffered_words + 16384   (mod 2^32)

in every result frame, where buffered_words is the number of record words in
the input buffer not yet admitted. A new T replaces T_latest only when
T - T_latest, as a signed 32-bit value, is above zero. The host keeps its
running total at or below the latest limit, and a host that does so never
has a batch dropped as full. Reads lost on the link, batches dropped whole
and reads cleared by a core reset are in T but never buffered, so they cost
no credit. A probe (count = 0) updates T_latest and makes the card send a
result frame, an empty RESULT_BATCH if no result is due. A host that is
short of credit must probe, because the card sends no frame while nothing is
released. T_latest is cleared only by the global reset. The limit never decreases except at the
global reset.

A batch is checked while it arrives and is kept only when it is well formed,
the core is in search mode with no load request pending, INDEX_VALID is set
and every word fits. Otherwise it is dropped whole and counted. A batch is
well formed when its count records, each sized from its own header, end
exactly on the last word of the frame. The verdict is taken after the last
word in the order of the following table, and only the first matching row
applies.

============================== =========================== ====================
Condition                      Action                      Counter
============================== =========================== ====================
not well formed                dropped, T_latest unchanged FRAME_UNKNOWN
count = 0                      T_latest updated, probe     none
load requested or in force     dropped, T_latest updated   BATCH_DROP_LOAD
INDEX_VALID clear              dropped, T_latest updated   BATCH_DROP_INVALID
a word did not fit             dropped, T_latest updated   BATCH_DROP_FULL
otherwise                      kept, T_latest updated      none
============================== =========================== ====================

A probe is honoured in either mode. A malformed batch leaves T_latest alone
because its arg field cannot be trusted, and the next good batch carries the
host's total anyway.

4.6 Load frames
---------------

Load frames are accepted only while load mode is in force (section 6). In
search mode, and while a change to load mode is pending, every load frame is
refused with status 1, nothing is written and LOAD_REFUSED counts it. The mode
is taken when the header is checked, so a frame either completes in load mode
or is refused as a whole. The header and body rules are given in the
following table. A frame that breaks one gets status 2.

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

A frame with a bad header writes nothing. A frame that ends early keeps the
lines or entries received before its end, and a frame with surplus words has
them discarded. An entry with an out-of-range value is skipped while the rest
of its frame is written. A frame that ends after its first word gets status 2
with the type and seq it carries and an arg of zero. The card writes the check bits of
every line itself (section 2.3) into both banks.

The reply to a LOAD_LINES frame is sent after the last line has been written
to both banks, so a host that has its reply can rely on the data being in the
SRAM. Load frames are idempotent, and a frame whose reply is lost is simply
sent again. Frames are executed one at a time in arrival order.

4.7 Load close
--------------

A LOAD_CLOSE with a well-formed body starts a scan. Lines 0 to
TEXT_LENGTH >> 5, which is ceil((n + 1) / 32) lines, are read from both banks.
The checksum is a 64-bit rotate-XOR, acc = rotl(acc, 1) ^ v, starting at
zero, over word 0 then word 1 corrected data of each line in order, then the
jump entries 0 to 16,383 as (top << 32) | bot, then the superblock entries 0
to 2,047, then the three settings words (C(A) << 32) | C(C),
(C(G) << 32) | C(T) and (SENTINEL << 32) | TEXT_LENGTH. The card computes it
once through each bank, with the same tables and settings. A matching close
therefore vouches for every value the search reads from the index. REP_LIMIT
is left out, because it is latched with each read and may be written in
search mode. The outcome is given in the following table.

=================================================== ====== =================
Condition                                           Status INDEX_VALID
=================================================== ====== =================
any line of either bank was uncorrectable           4      unchanged (clear)
both checksums equal the host's value               0      set
otherwise                                           3      unchanged (clear)
=================================================== ====== =================

A corrected single error does not change the checksum or the status. Without
stalls the scan takes one core cycle per line, one per table entry and three
for the settings, which for 32 x 10^6 bases is 1,000,001 + 18,432 + 3 cycles,
or 15.3 ms. The reply body holds the checksum of bank A and then that of
bank B, and the same values are kept in the CHECKSUM registers until the next
scan.

4.8 Register frames
-------------------

REG_READ and REG_WRITE reach the registers of the control unit at addresses
0x000 to 0x0FF and those of the core at 0x100 to 0x1FF. The register maps are
given in the Interface Specification, section 3. A register address must be
a multiple of four. A REG_READ reply always carries a body word, which is
zero when the status is not 0. A REG_WRITE reply is the eight-byte header
alone. A frame of a known type that ends after its first word is answered
with status 2, and a frame of another type is dropped without a reply. Reads
and writes of an undefined address, writes to a read-only register, unaligned
addresses and addresses above 0x1FF give status 2. A REG_READ with a body or
a REG_WRITE without exactly one body word gives status 2. The control unit
executes one register or flash frame at a time, in arrival order, and a
register write has executed when its reply is sent.

4.9 Flash frames
----------------

The FLASH frame carries the operation in arg bits 26..24 and the flash byte
address in bits 23..0, with bits 31..27 zero. The count field is the number
of data words. The reply echoes seq and arg and carries the status in its
count field. The operations are given in the following table.

==== ============= ======= ===================================================
Op   Name          count   Action and reply body
==== ============= ======= ===================================================
0    READ          1..64   read count words from address, reply body count
                           words, first flash byte in bits 31..24
1    PROGRAM       1..64   body of count words programmed from address, which
                           must not cross a 256-byte page
2    ERASE_SECTOR  0       erase the 4 KiB sector holding address
3    ERASE_BLOCK   0       erase the 64 KiB block holding address
4    READ_ID       any     reply body one word, the first four bytes that
                           command 9Fh returns
==== ============= ======= ===================================================

PROGRAM and erase replies are sent when the flash has cleared its busy bit.
A FLASH frame gets status 1 while the boot logic owns the flash (power-on
check, boot log write or hand-over), status 2 for a bad operation, count or
body length, a page crossing, a program or sector erase outside 0x400000 to
0x7FEFFF, or a block erase outside 0x400000 to 0x7EFFFF, and status 5 when
the flash stays busy for 250,000,000 ctrl cycles (5 s). The address check is
made in the flash engine itself, for host and boot requests alike, so neither
the golden region nor the jump table sector can be erased or programmed
through any path.

5 Units and Interfaces
======================

5.1 Frame streams
-----------------

Frames cross between units as 32-bit word streams with the first byte in bits
31..24: data[31:0], last, valid, ready. A stream carries the UDP payload only.
Four of them exist, as given in the following table. The Ethernet unit
addresses every frame it sends to the source of the last frame committed to
a stream (the learned peer).

=============== ================================================ ==========
Stream          Frames                                           FIFO
=============== ================================================ ==========
rx to core      READ_BATCH, LOAD_LINES to LOAD_CLOSE             8 KiB
rx to ctrl      REG_READ, REG_WRITE, FLASH                       2 KiB
core to tx      result frames and load replies                   4 KiB
ctrl to tx      register and flash replies                       2 KiB
=============== ================================================ ==========

5.2 Read intake and dispatch
----------------------------

5.2.1 Design
~~~~~~~~~~~~

The intake (fmi_intake) takes the rx to core stream. Load frames pass through
it whole to the loader. Read batches are checked while they arrive (section
4.5) and written into the input buffer, a block RAM of 16,384 words.

An admission parser reads the buffer one record at a time. It takes the
record's first word only when a result slot is free, so a record that has left
the buffer has been admitted. While the record streams past, its bases are
written into the base store, its position list gives the N flags and the
INVALID test, and the eight bases ending each of the three search strings are
captured. A second stage then sends the id to the result unit, makes the three
jump lookups and dispatches the descriptor, or writes an INVALID result. The
two stages overlap, so one read is parsed while the previous one is looked up
and dispatched.

5.2.2 Ports
~~~~~~~~~~~

The ports are given in the following table.

====================== ===== ====== ============================================
Signal                 Width Dir    Meaning
====================== ===== ====== ============================================
rst                    1     in     core reset
rst_global             1     in     global reset, clears T_latest
rx_data, rx_last       33    in     rx to core frame stream
rx_valid, rx_ready     2     in/out
ld_data, ld_last       33    out    frames of types 0x10 to 0x13, whole
ld_valid, ld_ready     2     out/in
mode_load              1     in     load mode requested or in force
index_valid            1     in     INDEX_VALID
rep_limit              26    in     REP_LIMIT, latched per read
reseed_retries         3     in     R from RESEED, latched per read
adm_valid              1     out    one cycle per admitted record
adm_slot, adm_id       40    out    result slot and read id
release_pulse          1     in     one slot released by the result unit
result_empty           1     in     empty of the result unit, section 5.6
reseed_level           1     out    kind of the last admitted read, 1 long
jump_addr, jump_data   66    out/in jump table port, FMI_TABLE_LATENCY
disp_valid             2     out    descriptor for half A (bit 0) or B (bit 1)
disp_ready             2     in
disp_desc              215   out    descriptor, section 5.2.4
free_a, free_b         12    in     free whole-read contexts of each half
base_rd_en/slot/pos_a  17    in     base store read, half A
base_rd_data_a         2     out    FMI_BASE_LATENCY cycles after base_rd_en_a
base_rd_en/slot/pos_b  17    in     base store read, half B
base_rd_data_b         2     out    FMI_BASE_LATENCY cycles after base_rd_en_b
res_valid, res_ready   2     out/in INVALID results, section 5.6
res_slot ... res_bot   196   out
credit_limit           32    out    admission limit, section 4.5
probe_req              1     out    one cycle per probe
empty                  1     out    nothing buffered, parsed or dispatched
ev_*                   6     out    event strobes, one cycle each
====================== ===== ====== ============================================

5.2.3 Frame routing and input buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first word of a frame selects its route. Types 0x10 to 0x13 go to the
loader stream with their header. Type 0x30 goes to the batch check and the
input buffer. Any other type is dropped and strobes ev_frame_unknown. Events
are strobed one or two cycles after the last word of the frame.

Record words are written at a speculative pointer. A kept batch moves the
commit pointer to it, and a dropped batch moves it back, so the admission side
sees whole batches only. A word fits while fewer than 16,384 words lie between
the speculative pointer and the words read so far. After one word fails to fit,
the rest of that batch is not written either. buffered_words is the number of
committed words that the parser has not yet read. These are the words of
records not yet admitted, except in the update image during an admission
hold (section 5.2.4), when the held record and the one behind it have been
read. The limit then still equals the free space of the buffer. T_latest and the commit pointer change in the
same cycle, and credit_limit is registered, so it is always a consistent
value. mode_load and index_valid are sampled at the verdict.

5.2.4 Admission and descriptor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Records are admitted in buffer order. A record takes slot s = n mod 256,
where n counts the records whose parsing has begun, and its parsing begins
only while fewer than 256 such records are unreleased. A record that is
parsed and held at a change of kind therefore holds its slot and its bases.
Each release_pulse frees one slot. adm_valid is strobed for every record, INVALID ones included,
together with ev_read_admitted.

An INVALID record gets a result with status 0x0008 and zero lines and
intervals on the res port, held until res_ready, and ev_record_invalid is
strobed. Its bases are written only when L is in range, and it makes no
lookup.

The descriptor travels with the read into the seed lane. Its layout is given
in the following table, from bit 0 upwards, with k = floor(L / 3).

============ ===== ========== ================================== ===============
Field        Width Bits       Value                              Zero when
============ ===== ========== ================================== ===============
slot         8     7..0       result slot
length       8     15..8      L
flags[0]     1     16         any position listed
flags[1]     1     17         a position below k
flags[2]     1     18         a position in [k, 2k)
flags[3]     1     19         a position in [2k, L)
rep_limit    26    45..20     REP_LIMIT at admission
jump_whole   52    97..46     jump entry of read[L-7, L)         flags[3] set
jump_seed0   52    149..98    jump entry of read[k-7, k)         flags[1] set
jump_seed1   52    201..150   jump entry of read[2k-7, 2k)       flags[2] set
first_whole  2     203..202   read[L-8]                          flags[3] set
first_seed0  2     205..204   read[k-8]                          flags[1] set
first_seed1  2     207..206   read[2k-8]                         flags[2] set
base_seed1   2     209..208   read[k-1], first symbol of retry 1 golden image
                              of seed 1
base_seed2   2     211..210   read[2k-1], first symbol of retry  golden image
                              1 of seed 2
retries      3     214..212   R at admission                     golden image
============ ===== ========== ================================== ===============

The whole-read string is tested against seed 2 because a read with a non-ACGT
base is searched only over seed 2 (section 3.3). The three jump addresses go
out on consecutive cycles and their entries are taken FMI_TABLE_LATENCY
cycles later. Both bases of bits 211..208 are taken from the eight-base
windows that the parser already captures, and they are not cleared by the N
flags, because a seed with an N in it or in its neighbour is never retried.

In the update image the parser latches reseed_retries with the record, as it
latches rep_limit, when it has read the record's last word. A record is long
when its R is not zero. The intake keeps the kind of the last admitted record
as a level (reseed_level), which the result unit takes to build its frames
(section 4.4). A record of the other kind is held before admission until both
of the following hold:

* the result unit's empty signal, registered once in the intake, is high,
* neither of the two cycles before made an admission decision.

The level is loaded on the edge that raises adm_valid for the held record, so
the reorder buffer and every frame hold one kind. INVALID records are held
and admitted like any other, and a change between two non-zero values of R
needs no hold. The result unit's empty signal lags an admission decision by
one cycle and its registered copy by one more, which is why two quiet cycles
are needed (Field Upgrade, section 8.6.2). A hold lasts until every earlier
read has been released and its frame sent.

5.2.5 Dispatch and base store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The descriptor goes to the half with more free whole-read contexts. On equal
counts the choice alternates, starting with half A after reset. The choice is
made from free_a and free_b in the cycle before disp_valid rises, and
disp_valid and disp_desc then hold until the chosen half takes the
descriptor. While both counts are zero, nothing is offered.

Each half has its own copy of the base store, written together at admission
with sixteen bases per word. A copy holds positions 0 to 127 of every slot in
a 2,048 x 32 array and positions 128 to 159 in a 512 x 32 array, five block
RAMs in all. A read returns base_rd_data exactly FMI_BASE_LATENCY cycles after
base_rd_en and holds it until the next read returns. Positions of 160 and
above are never written and read back an alias. A slot is rewritten only after
its release, so a lane never sees a later read's bases. The read port of a
half is shared by its two lanes. A lane drives it only in a cycle in which the
bank controller grants it the first line of a step, so the two lanes never
drive it together and the half combines them with an OR.

5.2.6 Reset
~~~~~~~~~~~

The core reset empties the input buffer, the parser and the dispatch stage and
sets the admitted and released counts to zero, so the next record takes slot 0.
Records that were buffered are lost and cost no credit. rx_ready is low while
rst is high and can be high in the first cycle after it, when the next word is
taken as the first word of a frame. ld_valid is low during reset. T_latest is
cleared only by rst_global. The input buffer and base store contents are not
cleared.

In the update image the core reset also sets the level to 0, the registered
empty signal high and the quiet count full, so a first record with R of 1 or
more is admitted at once.

empty is high when no committed word is unread, the parser waits for a record
and no descriptor or INVALID result is pending. A batch still arriving is not
counted, so empty is a drain condition only while mode_load is held high, in
which case that batch will be dropped.

5.2.7 Rate
~~~~~~~~~~

The parser takes one record in its record words plus two cycles. The lookup
and dispatch stage takes eight cycles when the lane is ready. The cycles per
read are given in the following table, against the budget of 55 core cycles
for 1.2 million reads per second.

=============================== ============ ==================
Read                            Record words Cycles per read
=============================== ============ ==================
75 bases, no N                  7            9
150 bases, no N                 12           14
150 bases, 40 positions listed  22           24
=============================== ============ ==================

5.3 Search lanes
----------------

5.3.1 Design
~~~~~~~~~~~~

Both lanes of a half are the module fmi_lane. With SEED_LANE = 0 it is the
whole-read lane, fed by the intake. With SEED_LANE = 1 it is the seed lane,
fed by the handoff of the whole-read lane of the same half. Each lane holds 32
contexts, one read per context. With RESEED = 1 the seed lane also holds the
retry path of section 5.3.6, and the whole-read lane stores and hands over
the descriptor at its full 215 bits.

The search state of a step travels as a token through a ring made of the
request queue, the bank, a five-stage rank pipeline and two decide stages, and
comes back to the request queue as the next step. The state that the response
needs (line addresses, offsets, symbol, position, line count) is written into
a 32-entry step store when the step is queued and read back by the response
tag. Data that stays fixed for a read is kept per context, the descriptor in
the whole-read lane and the admission record and seed 0 start in the seed
lane.

A step issues one request when its bounds share a line and two requests
otherwise, on consecutive grants of the lane. The first request of a step also
reads the next base of the read from the base store, so the symbol of the
next step is in the context before the step completes. A two-line step
completes when its second bound has been ranked. The bound that arrives first
is held per context with its error flag. The lane offers a request in every
cycle in which its queue holds one, and holds it unchanged until it is
granted. The queue never fills, because a context has at most one step queued
or in flight. Interleaving many reads to cover the memory latency, and keeping
the seed 2 interval from the whole-read search, follow FPGA Implementation of
a Short Read Mapping Accelerator, sections 3.1 and 3.3.

5.3.2 Ports
~~~~~~~~~~~

The ports are given in the following table.

==================== ===== ====== =================================================
Signal               Width Dir    Meaning
==================== ===== ====== =================================================
clk, rst             2     in     core clock and core reset
in_valid, in_ready   2     in/out read in, refused while rst is high
in_desc              215   in     descriptor (section 5.2.4)
in_lines             16    in     lines read so far, seed lane only
in_seed2             52    in     seed 2 interval, seed lane only
in_seed2_empty       1     in     seed 2 has no interval, seed lane only
free_contexts        6     out    contexts not in use, 0 to 32
ho_valid, ho_ready   2     out/in handoff, whole-read lane only
ho_desc              215   out    descriptor as admitted, bits 214..208 zero
                                  with RESEED = 0
ho_lines             16    out    lines read by the whole-read search
ho_seed2             52    out    seed 2 interval, top in 51..26, bot in 25..0
ho_seed2_empty       1     out    seed 2 has no interval (empty or not searched)
req_valid, req_ready 2     out/in bank request (section 5.4)
req_line             20    out    line address
req_symbol           2     out    symbol x, selects the superblock entry
req_tag              8     out    context and bound, below
rsp_valid            1     in     this lane's response
rsp_tag              8     in     tag of the request served
rsp_word0, rsp_word1 128   in     corrected line data
rsp_super            26    in     superblock count of the line and symbol
rsp_error            1     in     uncorrectable line or tag mismatch
base_rd_en           1     out    base read, only with the grant of a first line
base_rd_slot         8     out    result slot of the read
base_rd_pos          8     out    position of the next step's base
base_rd_data         2     in     FMI_BASE_LATENCY cycles after base_rd_en
c_table              104   in     C(A) in 25..0 up to C(T) in 103..78
sentinel             25    in     SENTINEL
res_valid, res_ready 2     out/in finished result (section 5.6)
res_slot             8     out    result slot
res_status           16    out    status bits of section 4.3
res_lines            16    out    lines of the whole read and its seeds
res_top, res_bot     156   out    three bounds each, slot 0 in 25..0
res_reseed           120   out    reseeded slots, below, zero except in a
                                  seed lane with RESEED = 1
idle                 1     out    no context in use
ev_step              1     out    one cycle per completed step
ev_retry             1     out    one cycle per retry that enters the loop
==================== ===== ====== =================================================

base_rd_en is a function of req_ready in the same cycle. res_reseed holds
the top of seed 1 in bits 25..0, its bot in 51..26, its outcome in 54..52 and
its e in 59..55, and the same fields of seed 2 from bit 60 upwards. The tag of
a request is given in the following table. A response carries the tag back and selects
the context and the bound that its line serves.

====== ===============================================================
Bits   Field
====== ===============================================================
4..0   context
6..5   0 both bounds in this line, 1 top bound, 2 bottom bound
7      zero
====== ===============================================================

5.3.3 Search of a read
~~~~~~~~~~~~~~~~~~~~~~

The whole-read lane starts a read at the jump interval of its last seven bases
and the first symbol from the descriptor, and steps from position L - 8 down
to 0. The interval after the step at position 2k is kept as seed 2. A read
whose search reaches position 0 with a non-empty interval is finished in the
whole-read lane with WHOLE. A read whose search becomes empty is handed over
with its line count and seed 2. ho_seed2_empty is set when seed 2 has no
interval, because the search became empty at a position of 2k or above or
because seed 2 was not searched.

The seed lane takes a read from the handoff, searches seed 1 from position
2k - 8 down to k and then seed 0 from k - 8 down to 0, each from its jump
interval and first symbol. It then reads back the three intervals, forms the
REP flags with the repetitive limit of the descriptor and releases the result.
With RESEED = 1 its result stage first decides whether a seed is retried
(section 5.3.6).
The status bits that each lane can set are given in the following table.

=============== ============================ =================================
Outcome         Lane                         Status bits
=============== ============================ =================================
whole match     whole-read                   WHOLE, slot 0 holds the interval
whole ECC       whole-read                   WHOLE_ECC, WHOLE_N and the seed N
                                             bits from the descriptor flags
seeds           seed                         WHOLE_N, and per seed one of
                                             EMPTY, N or ECC, or REP when the
                                             interval size exceeds the limit
=============== ============================ =================================

5.3.4 Step pipeline
~~~~~~~~~~~~~~~~~~~

The stages of one step are given in the following table, in cycles from the
grant of the request that completes the step.

====== ============ =====================================================
Cycle  Stage        Work
====== ============ =====================================================
0      issue        request granted, next base read on a first line
3      base         next symbol written into the context
8      response     bank response at the port (FMI_BANK_LATENCY)
9      input        response registered, step store read by tag
10     rank 1       symbol matches below both offsets, C(x), sentinel tests
11     rank 2       byte counts, SB + C(x), 32 (j & 2047) - G - s(j)
12     rank 3       offset counts, line count of x with T derived
13     rank 4       line count + offset count - e(x, j, m)
14     rank 5       both bounds formed, the first bound of two held
15     decide 0     empty test, bot' - 1, position tests
16     decide 1     next lines and offsets, queue and store writes
17     queue        next request stored
18     queue        next request fetched
19     issue        next request at the port
====== ============ =====================================================

With a free bank the next request of the same context is granted 19 cycles
after the previous one, so one lane needs at least 19 ready contexts to
request a line in every cycle. 32 contexts leave the margin for two-line steps
and for grants lost to the other lane of the half. A completed step and a new
read share the decide stages. A new read enters only in a cycle without a
completed step, so responses are never stalled, and a lane that is granted
every cycle can delay admission only while the bank is busy with its own
requests.

5.3.5 Special cases
~~~~~~~~~~~~~~~~~~~

A read with a non-ACGT base is searched in the whole-read lane over seed 2
only, from L - 8 down to 2k, and is handed over whatever the outcome. When
seed 2 holds the base, the read is handed over at once with no line read. In
the seed lane, a seed flagged N is not searched.

A jump interval with top >= bot ends its search at once with no line read.
In the whole-read lane this hands the read over with seed 2 empty. In the seed
lane the seed is EMPTY.

An uncorrectable line ends the step that read it once both lines of the step
have returned. In the whole-read lane the read is finished with WHOLE_ECC and
no seed is searched. In the seed lane the seed gets ECC and the read goes on
with the next seed.

The core reset empties every context, the queues and the output stage, and
with RESEED = 1 also the retry register, the reseed write register and the
result stage. A read offered during the reset is not accepted, and the lane
accepts a read in the first cycle after the reset ends, when no retry is
pending.

5.3.6 Retry path
~~~~~~~~~~~~~~~~

A seed lane built with RESEED = 1 runs the retries of section 3.5 in the
read's own context. When seeds 1 and 0 have finished, the result stage reads
the three original intervals, sizes them and forms the status as in the golden
image, and then decides. It sends a retry for seed 1 when one is due, else for
seed 2, and otherwise offers the record. A seed is due when it is a candidate,
is not BLOCKED, has not ended and has fewer than R completed retries. The
context stays busy until its record is taken, so free_contexts, idle and the
handoff keep their meaning.

A retry is loaded into the retry register and enters the step loop through
adm2 as a start event. A pending retry takes adm2 ahead of the next
handed-over read, so that a busy context is freed sooner. The input select
of adm2 depends only on the retry register's valid bit. The start event carries the
interval, the position a - e, the stop a - e - 5, the first symbol and the
lines counted so far. Retry 1 starts from the original interval, of seed 1
from the interval store and of seed 2 from the record store, and takes its
first symbol, read[k - 1] or read[2k - 1], from the record store. Seed 0's
search has overwritten the context's next-symbol entry by then, and
read[2k - 1] is never fetched. A later retry starts from the reseed store and
finds its first symbol in the next-symbol entry, because the last step of a
retry also fetches the base below its stop.

A retry ends at its stop, on an empty interval or on an uncorrectable line,
and always goes to the done queue. It never starts seed 0 and never writes
the interval store or the record store, so the original intervals are kept.
A completed retry writes its interval into the reseed store through the
reseed write register, and a failed one writes nothing, so the last completed
interval stays. For a retry's done entry the result stage reads the seed codes
of the first finish and the retry counts and outcomes from the reseed state
store, reads the original intervals and both reseed entries again, updates
the retried seed and decides again. An evaluation takes six core cycles from
the done entry to the decision. A record is then offered on the result port
from the next cycle, and a decision to retry waits while the retry register
still holds the lane's previous retry. ev_retry pulses when a retry leaves
adm2 for the decide stages, and RESEEDS_A and RESEEDS_B count these pulses.

The parts that RESEED = 1 adds to each seed lane are given in the following
table.

====================== ======================== ================================================
Part                   Size                     Use
====================== ======================== ================================================
reseed store           64 x 52, block RAM       top and bot of the last completed retry of
                                                seeds 1 and 2, addressed by seed and context
reseed write register  59 bits                  valid, seed, context and completed interval
record store           93 bits x 32, was 86     adds descriptor bits 214..208 (R, read[2k - 1],
                                                read[k - 1])
k store                7 bits x 32              k of the context, written with the seed 0 start
reseed state store     19 bits x 32             seed codes of the first finish, and completed
                                                retries and outcome of seeds 1 and 2
retry register         101 bits and valid       the start event of the next retry
step store             102 bits x 32, was 100   retry bit and seed number
done queue             31 bits x 32, was 30     retry end marker. The seed and the end code
                                                (completed, empty, uncorrectable) use the
                                                golden entry's fields
====================== ======================== ================================================

The result stage must never hold a half below the line rate that the target
needs. The Field Upgrade, section 6.2, bounds the lines that a read with a
candidate seed brings to its bank per cycle of the result stage. Counted as
built, with six cycles for each decision to retry and seven for the
evaluation that forms the record, including its first cycle on the result
port, the least value is 34 lines in 31 cycles (1.10 per cycle) with one
candidate seed and 68 lines in 55 cycles (1.24) with two. The bank reads one
line per cycle, so it still sets the rate. The bound assumes that the retry
register is free at each decision.

5.4 Bank controller
-------------------

5.4.1 Design
~~~~~~~~~~~~

Each half has one bank controller (fmi_bank). It grants one line read per
core cycle to the whole-read lane or the seed lane of its half, drives the
SRAM through the I/O cells of fmi_sram_io, checks and corrects both words of
the line with fmi_secded_decode, and returns the corrected line with the
superblock count of the request. In load mode the lanes are closed and the
loader reads and writes the bank through the maintenance port. Before the
lanes are served the bank calibrates the phase of its capture clock
(section 9.1.5).

A line read moves through a fixed pipeline, so every response leaves exactly
FMI_BANK_LATENCY core cycles after its grant and responses keep grant order.
Responses cannot be stalled. The stages are given in the following table,
counted in core clock edges after the grant cycle. A maintenance read takes
the same path, FMI_MNT_LATENCY cycles.

===== ============================================================================
Edge  Stage
===== ============================================================================
1     issue registers, superblock address registered onto sb_addr
2     ODDRX1F cells drive the two halves of address and control, taken on
      clk_sram half a core cycle earlier
4     superblock count registered from sb_data
5     IDDRX1F outputs hold word 0 and word 1 (capture clock, calibrated phase)
6     core registers take both raw words, through registers on the falling
      edge before it
7     syndrome registers, one per word
8     corrected words, flags and events registered onto the response ports
===== ============================================================================

5.4.2 Ports
~~~~~~~~~~~

All ports are synchronous to clk_core except the SRAM pins and the two SRAM
clocks. The lane ports are packed, with the whole-read lane at index 0 and the
seed lane at index 1. The parameter RECALIBRATION_CYCLES (2^26) sets the
period of the calibration in search mode. The ports are given in the
following table.

==================== ===== ====== ===================================================
Signal               Width Dir    Meaning
==================== ===== ====== ===================================================
clk_core             1     in     66.67 MHz core clock
clk_sram             1     in     133.33 MHz, phase-aligned with clk_core
clk_capture          1     in     66.67 MHz, clk_core delayed by the capture phase
rst                  1     in     core reset
rst_global           1     in     core global reset, the core PLL may have
                                  lost lock
load_mode            1     in     closes the lanes, opens the maintenance port
req_valid            2     in     request per lane
req_ready            2     out    grant per lane, combinational
req_line             40    in     line address, lane 1 in 39..20
req_symbol           4     in     symbol x, lane 1 in 3..2
req_tag              16    in     request tag, lane 1 in 15..8
rsp_valid            2     out    response per lane
rsp_tag              8     out    tag of the granted request
rsp_word0            64    out    corrected word 0 data
rsp_word1            64    out    corrected word 1 data
rsp_super            26    out    SB[{req_line[19:11], req_symbol}]
rsp_error            1     out    uncorrectable word or tag mismatch
sb_addr              11    out    superblock table address, registered
sb_data              26    in     superblock count, FMI_TABLE_LATENCY later
mnt_valid            1     in     maintenance command present
mnt_ready            1     out    command accepted, combinational
mnt_write            1     in     1 write one word, 0 read one line
mnt_addr             21    in     word address. On a read, bit 0 set marks a
                                  self-test read
mnt_wdata            72    in     raw word, check bits in 71..64
mnt_rsp_valid        1     out    maintenance read data
mnt_rsp_raw          144   out    raw word 1 in 143..72, word 0 in 71..0
mnt_rsp_data         128   out    corrected data, word 1 in 127..64
mnt_rsp_corrected    1     out    a single error was corrected in either word
mnt_rsp_error        1     out    uncorrectable word or tag mismatch
ev_corrected         1     out    one pulse per corrected word
ev_uncorrectable     1     out    one pulse per uncorrectable line
ev_line              1     out    one pulse per lane response
sram_addr            21    out    SRAM address
sram_ce_n            1     out    chip enable
sram_we_n            1     out    write enable
sram_adv_ld_n        1     out    0 load, 1 advance the burst
sram_oe_n            1     out    output enable, high while the FPGA drives DQ
sram_clk             1     out    forwarded SRAM clock
sram_dq              72    inout  data, check bits in 71..64
capture_step         1     out    one-cycle request for a capture phase step
capture_later        1     out    with capture_step, 1 later, 0 earlier
calibration_done     1     out    the last calibration has finished
calibration_fail     1     out    its longest passing run was below 7 positions
calibration_run      7     out    length of that run in positions
calibration_step     6     out    capture phase in steps, modulo 64
==================== ===== ====== ===================================================

Both banks use the same module, and fmi_clocks queues their step requests.

5.4.3 Arbitration
~~~~~~~~~~~~~~~~~

The arbiter is a work-conserving round robin. In a cycle in which the lanes
are open, a lane that requests alone is granted, and when both request the
lane not granted last is granted. A lane with no request therefore leaves
every cycle to the other, and two busy lanes alternate. A fixed alternation
would cap a whole-read lane at half a bank, below the target rate. The lanes
are closed while rst or load_mode is high, while a calibration runs, until a
calibration has passed (section 9.1.5) and in the cycle after an accepted
maintenance write. After a core reset the whole-read lane wins the first tie,
and a request present in the first cycle after the reset is granted in that
cycle, unless the reset was a core global reset or stopped a calibration.

5.4.4 Maintenance port
~~~~~~~~~~~~~~~~~~~~~~

The maintenance port is open only in load mode, outside reset and while no
calibration runs. Each entry into load mode starts a calibration, so the
port opens at most 3,091 core cycles after the mode changes. A write
stores one raw 72-bit word per core cycle. A read fetches the line at
mnt_addr[20:1] and returns it raw and decoded, with the same checks as a lane
read. Changing the direction of the DQ bus costs one idle core cycle (section
9.1.7), so mnt_ready is low for a write in the cycle after an accepted read
and for a read in the cycle after an accepted write. Commands in one
direction are accepted on every cycle.

5.4.5 Error correction
~~~~~~~~~~~~~~~~~~~~~~

Each word is decoded against the expected low address bits, {line[3:0], 0}
for word 0 and {line[3:0], 1} for word 1, with the columns of section 2.3. The
decoder registers the syndrome and corrects in the next stage. The line is
flagged on rsp_error (or mnt_rsp_error) when either word is uncorrectable or
when the corrected tag in word 0 bits 63..48 differs from line[19:4]. A
flagged line still carries its data, which the lanes ignore.

The events count lane and maintenance reads alike, except self-test reads,
which raise neither ev_corrected nor ev_uncorrectable. ev_corrected pulses once
per corrected word. When both words of a line are corrected, the second pulse
is held in an eight-bit backlog and leaves on a later cycle, so the count
stays exact unless more than 255 pulses are waiting. ev_uncorrectable pulses
once per flagged line and ev_line once per lane response.

5.4.6 Reset
~~~~~~~~~~~

A core reset clears the pipeline valid bits, the arbiter, the backlog and the
DQ drive, so reads in flight give no response and the SRAM is deselected from
the next cycle. The SRAM contents are untouched. A core reset during a
calibration stops it, and the calibration starts again when the reset ends,
in either mode. The capture phase and the step count are kept. A core global
reset also makes the last calibration invalid, so the lanes stay closed
until the calibration that follows it has passed.

5.5 Shared tables
-----------------

fmi_tables holds the jump table and the superblock table in block RAM. Every
read port returns its data FMI_TABLE_LATENCY cycles after the address. The
ports are given in the following table.

=========== ===== ==== ========================================================
Signal      Width Dir  Meaning
=========== ===== ==== ========================================================
clk         1     in   core clock
rst         1     in   core reset, clears only the loader read valid
load_mode   1     in   opens the loader port
jump_addr   14    in   intake read address
jump_data   52    out  {top, bot}
sb_addr_a   11    in   bank A read address
sb_data_a   26    out  superblock count for bank A
sb_addr_b   11    in   bank B read address
sb_data_b   26    out  superblock count for bank B
tbl_valid   1     in   loader command, ignored outside load mode
tbl_write   1     in   1 write, 0 read
tbl_sel     1     in   0 jump table, 1 superblock table
tbl_addr    14    in   entry, bits 10..0 for the superblock table
tbl_wdata   52    in   entry, bits 25..0 for the superblock table
tbl_rvalid  1     out  loader read data valid
tbl_rdata   52    out  entry read, superblock counts zero-extended
=========== ===== ==== ========================================================

The jump table is 16,384 x 52 in 48 DP16KD blocks in 2K x 9 true dual-port
mode, 8 blocks deep and 6 wide. This is the same block count as 1K x 18 mode
and halves the read multiplexer. Port A serves the intake and port B the
loader. The superblock table is 2,048 x 26 in 3 blocks in 2K x 9 true
dual-port mode, with port A for bank A and port B for bank B. In load mode
port B is switched to the loader, which is safe because the banks issue no
reads then. The two ports of a table never meet on one entry in one cycle, so
read-during-write behaviour is left undefined. A core reset keeps both
tables.

5.6 Result assembly
-------------------

5.6.1 Design
~~~~~~~~~~~~

The result unit (fmi_result) holds the reorder buffer of 256 slots and
releases finished reads in admission order. Each slot has an entry in the id
store, written by the intake at admission, an entry in the result store,
written by the lanes and the intake when the read finishes, and a done bit.
Both stores are block RAM. A head pointer counts released reads, and a scan
pointer runs ahead of it over finished slots, so the distance between them is
the ready run. The frame builder turns that run into result frames (section
4.4) and interleaves the loader's replies on the core to tx stream. Every
word leaves through one output register.

With RESEED = 1 a result store entry holds the long record, 308 bits instead
of 188, which takes nine DP16KD in 512 x 36 mode instead of six. The record
register and the word select grow to twelve words in the same way. The kind
of every record and the type of every frame are taken from reseed_level, the
intake's level, which never changes inside a frame.

5.6.2 Ports
~~~~~~~~~~~

Writer w of the result port uses bit w of res_valid and res_ready and the
w-th field of each packed bus (res_slot[8w+7:8w] and so on). Writers 0 and 2
are the whole-read lanes of halves A and B, writers 1 and 3 their seed lanes,
and writer 4 is the intake with INVALID records. The whole-read lanes and the
intake drive zeros on res_reseed, and with RESEED = 0 it is not used. The
ports are given in the following table.

=================== ======= ====== ==================================================
Signal              Width   Dir    Meaning
=================== ======= ====== ==================================================
adm_valid           1       in     a read is admitted this cycle, always accepted
adm_slot            8       in     its slot, the admitted count mod 256
adm_id              32      in     its host id
res_valid           5       in     writer offers a finished result
res_ready           5       out    writer's result is taken this cycle
res_slot            5 x 8   in     slot of the result
res_status          5 x 16  in     status bits of the result record
res_lines           5 x 16  in     index lines read
res_top, res_bot    5 x 78  in     three 26-bit bounds per writer, slot 0 in 25..0
res_reseed          5 x 120 in     reseeded slots per writer, as in section 5.3.2
release_pulse       1       out    one cycle per released read, in slot order
empty               1       out    no admitted read held and no frame in progress
reseed_level        1       in     kind of the records, 1 long, from the intake
credit_limit        32      in     admission limit from the intake
probe_req           1       in     one-cycle pulse, a RESULT_BATCH is due
reply_valid         1       in     a loader reply is offered
reply_ready         1       out    the reply is taken
reply_type          8       in     reply frame type
reply_status        8       in     status, sent in the count byte
reply_seq           16      in     sequence number of the frame answered
reply_arg           32      in     arg word of the reply
reply_body          128     in     body words, the first in bits 127..96
reply_body_words    3       in     body words to send, values above 4 send 4
tx_data, tx_last    32, 1   out    core to tx frame stream
tx_valid, tx_ready  1, 1    out/in
ev_result_frame     1       out    one cycle per result frame of either type
                                   completed
ev_reply_frame      1       out    one cycle per reply frame completed
=================== ======= ====== ==================================================

5.6.3 Writing and release
~~~~~~~~~~~~~~~~~~~~~~~~~

The five writers are served round robin, starting with the writer after the
one granted last. One result is taken per cycle, with res_ready asserted
combinationally for the granted writer. The result passes through a write
stage, so it reaches the result store and sets the slot's done bit one cycle
after the handshake. A writer must hold its offer until it is taken, may offer
a slot only from the cycle after that slot's admission, and offers each
admitted read exactly once. The intake admits a read only into a free slot,
so a writer never waits on the buffer itself, only a few cycles behind the
other writers.

The scan pointer advances by one slot per cycle while the slot under it is
done. It stops when the run reaches 256 slots, because its slot then aliases
the head slot. The record of the head slot passes through two registers on
its way to the word select. Both stores are read at the head slot into their
outputs one word ahead of the fetch, in the cycle that loads header word 0 or
word 6 of the previous record, or word 10 of a long record. A read is released
when its record is fetched, that is, copied from the store outputs into the
record register, which then holds it while its eight or twelve words are
sent. The record register is built from fabric flip-flops, because the store
outputs have no register of their own and the seven blocks of the stores (ten
with RESEED = 1) spread too far across the device to feed the word select
directly. The fetch clears the done bit and advances the head pointer, and
release_pulse follows one cycle later. The next record is fetched in the
cycle that loads header word 1 or the last word of the previous record (word
7, or word 11 of a long record), so a frame streams one word per cycle
whenever tx_ready is high. A full frame of either kind takes 363 cycles (one
to decide, two for the header, 360 for the records), so the builder is busy
15 % of the time at the peak rate with short records and 22 % with long
ones.

The store read and the fetch each need an advancing word, so tx_ready
stalls them alike and neither is ever skipped. A store read never reloads
the store outputs before the fetch has copied them, because the fetch of one
record always falls between the store reads of two records. The pipeline
model of section 14.4 checks that no record is copied before its store read
and that no store read overwrites a record that has not been fetched.

The head slot stays held from its store read until its fetch, and the intake
admits only into a free slot, so the id store is never written and read at
one address in one cycle. The intake may admit into the released slot in the
same cycle in which it sees release_pulse. A result write and a store read
never meet on one slot either, because a slot is read only when done and
written again only after a new admission.

A reply frame is the header {reply_type, reply_status, reply_seq}, then
reply_arg, then the body words. The loader must hold the reply stable while
reply_valid is high. reply_ready is asserted in the cycle the last word of
the reply enters the output register. Back-pressure on tx_ready stalls the
output register and with it the fetches. No record is dropped. The slots then
fill, release_pulse stops and the intake stops admitting at 256 reads held.

5.6.4 Reset
~~~~~~~~~~~

The core reset clears the done bits, the pointers, the builder, the flush
timer, the pending probe and the frame number. The stores are not cleared.
While rst is high res_ready, reply_ready, tx_valid and release_pulse are low,
and every port works in the first cycle after reset. A frame cut by the reset
ends without tx_last, and the core to tx FIFO drops the uncommitted words of
that frame when the core reset is asserted.

5.7 Index loader and self-test
------------------------------

5.7.1 Design
~~~~~~~~~~~~

The loader (fmi_loader) takes the load frames that the intake passes on
whole (sections 4.6 and 4.7). It writes index lines into both SRAM banks
through their maintenance ports, writes the jump and superblock tables
through its table port, scans banks and tables for LOAD_CLOSE and runs the
memory self-test. Every frame is answered on the reply port of the result
unit.

One command register drives both maintenance ports. Each bank accepts the
command in its own cycle, and the next command is issued once both have taken
it, so the banks receive the same words in the same order and a stalled bank
holds the other. A skid register holds the next command while either bank
stalls. The issue logic waits only on that register, so mnt_ready ends at the
command and skid registers, and a new command still reaches the ports in
every cycle after both banks have taken the last one. Line data are encoded by fmi_secded_encode. Without stalls
each bank takes one word per core cycle, twice the rate at which a 32-bit
frame stream delivers them. A frame is checked when its header has arrived
and is then written as its body streams in. Table writes take effect one
cycle after the entry's last word.

The load stream enters through a register stage of two words, and ld_ready
is the registered state of its spare word. Neither data nor ready then passes
between the intake and the loader without a register, because the two units
are placed apart. The stage adds one cycle of latency and keeps one word per
cycle while the loader takes words.

5.7.2 Ports
~~~~~~~~~~~

The maintenance signals exist once per bank, with the suffix _a or _b. The
ports are given in the following table.

======================= ===== ====== ===============================================
Signal                  Width Dir    Meaning
======================= ===== ====== ===============================================
rst                     1     in     core reset
ld_data, ld_last        33    in     load frames, types 0x10 to 0x13
ld_valid, ld_ready      2     in/out ld_ready from a register
load_mode               1     in     load mode in force
c_table                 104   in     C(A) to C(T), folded into the checksum
sentinel                25    in     SENTINEL, folded into the checksum
text_length             25    in     TEXT_LENGTH, sets the scan range, folded
mnt_valid, mnt_ready    2     out/in maintenance command (section 5.4)
mnt_write, mnt_addr     22    out    same command to both banks, address bit 0
                                     set on every self-test read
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
selftest_errors_a/b     46    out    failing line reads per bank in the last test
checksum_a, checksum_b  128   out    checksums of the last scan
ev_load_refused         1     out    one cycle per frame refused in search mode
ev_ecc_corrected_scan   1     out    one cycle per scanned line with a correction
======================= ===== ====== ===============================================

5.7.3 Scan
~~~~~~~~~~

The corrected data of each bank is folded into its own accumulator, word 0
first. The 16,384 jump entries and then the 2,048 superblock entries are read
once through the table port and folded into both accumulators, the
superblock entries from tbl_rdata[25:0]. The three settings words of section
4.7 follow, one per cycle, from the register outputs. Settings writes are
refused while the loader is busy (section 6), so the words folded are those
in force when close_done pulses. close_done pulses once at the end,
and checksum_a and checksum_b hold the two results until the next scan. When
a self-test is waiting behind the scan, close_match stays low even on a
match.

5.7.4 Self-test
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

Within a line the read is issued first and then word 0 and word 1 are
written. Read data reflect the SRAM before the write, because the bank
executes maintenance commands in order. An element starts after every read of
the one before it has returned, so each response belongs to a known line and
expectation. For each bank the first failing line in test order is recorded.
The reported word address is that of word 0 when word 0 differs, else that of
word 1. The test detects stuck-at, transition and address-decoder faults and
coupling faults between different lines. Coupling between bits of one line is
not covered by the solid backgrounds.

Every self-test read is issued with address bit 0 set. The bank decodes it as
any other line but raises no error event for it, because the solid
backgrounds carry no valid check bits and nearly every self-test read would
otherwise count as an uncorrectable line in UNCORRECTABLE_A and _B. The
self-test keeps its own figures instead, the first failing word and the
number of line reads that differed from the expected background in each bank
(SELFTEST_ERRORS_A and _B, up to 5 x 2^20).

The test issues 15 x 2^20 commands per bank. Every change of bus direction
costs an idle cycle (section 5.4.4), so a line takes five cycles in elements
M1 to M4, two in M0 and one in M5, and the test takes 23 x 2^20 core cycles
(0.36 s) without stalls. This agrees with the selftest case of section
14.2, in which the reply to the start and the first CORE_STATUS read with
SELFTEST_DONE set were 24,117,311 core cycles apart. It leaves both banks
at zero, so INDEX_VALID is cleared by it (section 6). A start request that
arrives during a frame is held and taken at the end of that frame, and no
new frame is accepted while a start is held. Simulation
may shorten the test through the parameter SELFTEST_WORD_BITS, which the
device leaves at 21.

5.7.5 Reset
~~~~~~~~~~~

The core reset returns the loader to idle from any state. The frame in
progress gets no reply, the commands held in the command and skid registers
that the banks have not yet accepted are dropped, and lines already written stay in the SRAM. The intake is reset at
the same time, so the next word after reset is the header of a new frame. A
scan or self-test in progress is abandoned without close_done or
selftest_done. While reset is asserted, ld_ready, mnt_valid, tbl_valid and
reply_valid are low.

5.8 Core register file
----------------------

5.8.1 Design
~~~~~~~~~~~~

The core register file (fmi_core_regs) holds the index settings, the mode
control of section 6, INDEX_VALID, the self-test control and the event
counters. The control unit reaches it through the register bridge (section
5.10.3), and a core register at offset R has the register address 0x100 + R.
The register map is given in the Interface Specification, section 3.3.

A request is a one-cycle creg_valid. creg_ack follows two cycles later with
creg_status and, for a read, creg_rdata. A write takes effect at the clock
edge that samples creg_valid, which is the cycle in which the bridge records
the request as executed, so a core reset between a write and its
acknowledge cannot make the bridge repeat it. A request in a reset cycle is
ignored and never acknowledged. The acknowledge path is cleared only by the
global reset, and creg_ack is low while rst is high. A request taken before a
core reset that meets it is therefore acknowledged in the first cycle after
the reset ends, a write with the status it was given when it was taken and a
read with status 1 and zero data. A request with a status other than 0 has no
effect. The status values are 0 done, 1 refused in this mode and 2 bad
address. Each event strobe is registered once before it is counted, so a
counter lags its event by two cycles.

5.8.2 Ports
~~~~~~~~~~~

The ports are given in the following table.

======================= ===== ====== ===============================================
Signal                  Width Dir    Meaning
======================= ===== ====== ===============================================
rst                     1     in     core reset
rst_global              1     in     global reset in the core domain
creg_valid, creg_write  2     in     one-cycle request
creg_addr, creg_wdata   40    in     offset and write data
creg_ack                1     out    two cycles after creg_valid, or in the
                                     first cycle after a core reset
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
reseed_retries          3     out    R from RESEED, 0 with RESEED = 0
selftest_start          1     out    one cycle per accepted start
close_done, close_match 2     in     from the loader
selftest_done           1     in     from the loader
selftest_fail           2     in     from the loader
selftest_fail_addr_a/b  42    in     from the loader
selftest_errors_a/b     46    in     from the loader
checksum_a, checksum_b  128   in     from the loader
ev_*                    22    in     event strobes, one cycle each, ev_retry of
                                     both seed lanes counted with RESEED = 1
======================= ===== ====== ===============================================

5.9 Ethernet unit
-----------------

5.9.1 Design
~~~~~~~~~~~~

The Ethernet unit (fmi_eth) terminates the RGMII link at 1000 Mb/s and
carries UDP payloads between the wire and the four word streams. The receiver
checks every frame, writes the payload of a frame for the card into the rx to
core or rx to ctrl frame FIFO and makes it visible only when its FCS has
checked good. The transmitter takes whole frames from the core to tx and ctrl
to tx queues and answers ARP requests. The four FIFOs are the clock crossings
of the data path. Pointers and configuration cross as held registers under a
four-phase handshake, and events cross as Gray counts.

5.9.2 Ports and parameters
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ports are given in the following table. Every input is synchronous to the
clock named for its group.

===================== ===== ===== ============================================
Port                  Width Dir   Meaning
===================== ===== ===== ============================================
clk_rx                1     in    125 MHz, RXC through the rx clock buffer
clk_tx                1     in    125 MHz from the tx PLL
clk_core              1     in    66.67 MHz
clk_ctrl              1     in    50 MHz
rst_rx, rst_tx        1     in    domain resets, synchronous, active high
rst_core, rst_ctrl    1     in    domain resets, synchronous, active high
rst_global            1     in    global reset, ctrl domain
rgmii_rxc             1     in    RXC pin, not used in this unit
rgmii_rxd, rx_ctl     4, 1  in    RGMII receive data and control
rgmii_txc             1     out   forwarded transmit clock
rgmii_txd, tx_ctl     4, 1  out   RGMII transmit data and control
core_rx_*             32+3        stream to core (data, last, valid, ready)
core_tx_*             32+3        stream from core
ctrl_rx_*             32+3        stream to ctrl
ctrl_tx_*             32+3        stream from ctrl
ctrl_tx_drained       1     out   no ctrl frame open or waiting, each one sent,
                                  dropped or skipped by a tx reset, ctrl domain
cfg_mac               48    in    card MAC address, ctrl domain
cfg_ip                32    in    card IPv4 address, ctrl domain
cfg_port              16    in    card UDP port, ctrl domain
link_up               1     in    PHY reports a 1000 Mb/s link, ctrl domain
ev_*                  1     out   event strobes, ctrl domain
rx_training           21    out   RX_TRAINING fields, rx domain
rx_ready              1     out   trained on a full-width run, rx domain
===================== ===== ===== ============================================

The FIFO depths are parameters, in words of 33 bits (data and last). They are
given in the following table.

=============== ======= ====== =========================================
Parameter       Default Words  FIFO
=============== ======= ====== =========================================
RX_CORE_ADDR_W  11      2,048  rx to core, 8 KiB
RX_CTRL_ADDR_W  9       512    rx to ctrl, 2 KiB
TX_CORE_ADDR_W  10      1,024  core to tx, 4 KiB
TX_CTRL_ADDR_W  9       512    ctrl to tx, 2 KiB
=============== ======= ====== =========================================

5.9.3 Receive
~~~~~~~~~~~~~

The receiver takes one byte per clk_rx cycle from the IDDRX1F cells. A frame
starts at the SFD (0xD5) after any number of preamble bytes and ends when
RX_DV falls. The frame checks are given in the Interface Specification,
section 2.1. Payload words are written while the frame arrives. At the end of
the frame the write side either commits them, which makes the frame visible
to the reader, or rolls the write pointer back to the last committed frame.
The source MAC, IPv4 address and UDP port of every committed frame become the
learned peer. A frame that meets a full FIFO is dropped whole. A writer sees
space while fewer than DEPTH - 3 words are used, against a read pointer that
is up to two cycles old. One ARP request can wait for its reply at a time.

Every frame that reaches the SFD and ends outside a receive reset raises
exactly one receive event. Each event is one clk_ctrl strobe. Events are
released at most one per four source cycles and cross as 4-bit Gray counts,
so a burst arrives spread out but complete. A frame cut by a receive reset
raises no event.

5.9.4 Transmit
~~~~~~~~~~~~~~

Each queue stores a frame behind one prefix word that holds its payload word
count, written when the last word is taken. The frame becomes visible to the
transmitter only then, so the transmitter knows the IPv4 and UDP lengths
before it starts. A frame longer than 368 words (the 1,472-byte UDP payload of
a 1,500-byte MTU) is discarded at the queue.

A pending ARP reply goes first. The core and ctrl queues are then served in
turn. The next queue is picked one cycle ahead from the prefix words that are
waiting, and every queue read is registered one cycle ahead, so a frame
starts one cycle after its prefix word becomes visible. The IPv4 header
checksum is computed before the preamble. Frames shorter than 60 bytes are
padded with zeros, and at least 12 idle bytes separate frames. While link_up
is low, and before a peer has been learned, queued frames are read and dropped
whole, one word every other cycle.

The ctrl queue reports a frame as finished when the transmitter has sent its
last byte, dropped it or skipped it in a tx reset. The count of finished frames
returns to the writer with the read pointer, and ctrl_tx_drained is high while
it equals the count of committed frames and no frame is open. The control unit
uses it to hold back a reset that would discard its own reply (section 7.4).

The two transmit queues are read at 125 MHz and use the block RAM output
register as their second read stage, which cuts the clock-to-out from 5.0 ns
to 0.8 ns. They are DP16KD cells, two in 1,024 x 18 mode for core to tx and
one in 36-bit mode for ctrl to tx. The receive FIFOs are read at 66.67 and
50 MHz and are left to synthesis, which maps no output register.

5.10 Control unit
-----------------

5.10.1 Design
~~~~~~~~~~~~~

The control unit (fmi_ctrl) runs on the 50 MHz ctrl clock. It takes REG_READ,
REG_WRITE and FLASH frames from the rx to ctrl stream, executes them one at a
time and sends each reply on the ctrl to tx stream. Registers at 0x000 to
0x0FF are its own. Registers at 0x100 to 0x1FF belong to the core and are
reached through the register bridge (fmi_reg_bridge). The unit also holds the
MDIO master (fmi_mdio), the quad SPI flash engine (fmi_qspi), the boot and
update logic (fmi_boot) and the clock and link monitor (fmi_monitor). Reset
generation (fmi_reset) is a separate module at the top level, because it
drives the reset of the control unit itself. Both FPGA images are built from
the same source. The parameter IMAGE is 0 in the golden image and 1 in the
update image. The images differ in the boot logic of this unit (section 11.2)
and in reseeding. fmi_engine passes RESEED = 1 to fmi_core in the update image
only, and fmi_core passes it on to the intake, both halves and their lanes, the
result unit and the core register file. With RESEED = 1 these build the
admission hold (section 5.2.4), the retry path (section 5.3.6), the long record
(section 5.6) and the RESEED register with its two counters (section 3.5). In
the golden image RESEED is 0 and none of that logic is built. The IMAGE
register reads 0 in the golden image and 3 in the update image, whose bit 1
says that reseeding is built in.

5.10.2 Ports
~~~~~~~~~~~~

Every port is in the ctrl domain except where the table says otherwise. The
ports are given in the following table.

======================== ===== ====== ==================================================
Signal                   Width Dir    Meaning
======================== ===== ====== ==================================================
clk_ctrl, rst_ctrl       2     in     ctrl clock and global reset
cmd_data, cmd_last       33    in     command frames
cmd_valid, cmd_ready     2     in/out
rep_data, rep_last       33    out    replies
rep_valid, rep_ready     2     out/in
rep_drained              1     in     every reply sent, dropped or skipped by a tx reset
clk_core, rst_core       2     in     core clock and core reset
rst_core_global          1     in     global reset in the core domain
creg_valid               1     out    core domain, one cycle per request
creg_write               1     out    core domain
creg_addr                8     out    core domain, register address minus 0x100
creg_wdata               32    out    core domain
creg_ack                 1     in     core domain, one cycle
creg_rdata, creg_status  34    in     core domain, valid with creg_ack
mdc                      1     out    MDIO clock
mdio_i, mdio_o, mdio_oe  3     in/out MDIO, open drain with a board pull-up
phy_rst_oe               1     out    pulls the PHY reset low while high
flash_cs_n, flash_clk    2     out    flash select (CSSPIN) and clock (to USRMCLK)
flash_dq_i               4     in     D0 to D3
flash_dq_o, flash_dq_oe  8     out    D0 to D3
programn_n               1     out    low to reconfigure, held until it happens
rxc_raw                  1     in     RXC through the rx clock buffer
pll_lock_core .. _tx     3     in     asynchronous PLL lock outputs
pll_lock_rx              1     in     receiver trained (section 9.2.1), rx domain
rx_training              21    in     RX_TRAINING fields, ctrl domain
link_up                  1     out    PHY reports a 1000 Mb/s link
rx_enable                1     out    RXC stable and link up, to fmi_reset
reset_request            4     out    one-cycle requests: core, rx, tx, global
ev_rx_frame .. drop_link 7     in     one-cycle event strobes from the MAC
cfg_mac, cfg_ip          80    out    card MAC and IPv4 address
cfg_port                 16    out    card UDP port
index_valid, load_mode   2     in     core domain levels, synchronized inside
led_link, led_index      2     out    status lights, active high
led_mode, led_error      2     out    load mode, fault
======================== ===== ====== ==================================================

MAC, IP and UDP port are held in the ctrl domain and change only when written,
and the Ethernet unit takes them as static values.

5.10.3 Register bridge
~~~~~~~~~~~~~~~~~~~~~~

A core register access is one request and one acknowledge. The ctrl side
stores the write flag, address and data, then toggles a request sequence bit.
The core side sees the toggle through a two-register synchronizer, copies the
request into its creg registers and raises creg_valid for one cycle. When
creg_ack arrives it captures creg_rdata and creg_status and sets its
acknowledge bit equal to the request bit, which the ctrl side sees through its
own synchronizer. The payload registers on each side hold still from the
toggle until the other side has used them.

The core side records a request as done in the cycle it issues it, and that
record is cleared only by the global reset, never by the core reset, so a
request is never issued twice. A core reset between issue and acknowledge does
not close the request. The core register file keeps its answer over the reset
and acknowledges it in the first cycle after the reset ends (section 5.8.1),
so a refused write is reported as refused and never as executed. After a
global reset the core side takes the current request bit as done before it
accepts anything, so a request that was open across the global reset is closed
as refused and never executed. The global reset clears the acknowledge bit but
not the request bit, so the two can differ with no request open. The core side
therefore has a ready bit, cleared by the global reset and set when the
current request bit has been taken, which the ctrl side sees through a
two-register synchronizer. While it is low the ctrl side answers a new access
at once with status 1 and leaves the request bit alone, so an access made
during a global reset or core PLL unlock is never executed after it. A
request with no acknowledge within 65,535 ctrl cycles is answered with status
1. The time-out leaves the request open, and the next access waits until it is
closed before it toggles the bit, so the payload of an open request is never
changed. The outcomes of an access that
meets a reset are given in the Interface Specification, section 4.2.

5.10.4 MDIO
~~~~~~~~~~~

The MDIO master uses clause 22 frames with a 32-bit preamble. MDC is the ctrl
clock divided by 24 (2.08 MHz). After the PHY reset ends, the master polls the
PHY, each poll starting 65,536 ctrl cycles after the previous one ends, about
every 1.37 ms. A poll reads BMSR (register 1) and then the
speed register given in MDIO_CONFIG. link_up is set after a poll in which all
of the following hold:

* the PHY drove the turnaround bit low in both reads,
* BMSR bit 2 (link status) and bit 5 (auto-negotiation complete) are set,
* the speed register ANDed with the speed mask equals the speed match.

The default speed check reads the 1000BASE-T status register (register 10)
and requires bit 11 (link partner 1000BASE-T full duplex) set and bit 15
(master-slave configuration fault) clear. This assumes that the PHY
advertises 1000BASE-T full duplex in register 9, as PHYs do after reset. A
PHY that reports the resolved speed in a vendor register is handled by
writing that register number, mask and match value. BMSR link status latches
low, so a link drop between two polls clears link_up for at least one poll
interval. A missing PHY reads as all ones with no turnaround and never sets
link_up. A host access through MDIO_COMMAND runs between polls. The PHY reset
is held for 524,288 ctrl cycles (10.5 ms) after the global reset and after a
request through the RESET register, and polling is off and link_up low during
that time. While MDIO_CONFIG bit 16 is clear no poll is made and link_up keeps
its last value.

A link watchdog keeps register writes from cutting the card off the network.
It starts on a write to MDIO_CONFIG or MDIO_SPEED and on a PHY register write
through MDIO_COMMAND, and it stops at the first poll that begins after that
write and sets link_up. The polling setup of that poll is kept as the last
good setup, which after the global reset is the reset value of both
registers. When the watchdog runs for 268,435,456 ctrl cycles (5.4 s, longer
than an auto-negotiation), MDIO_CONFIG and MDIO_SPEED return to the last good
setup with polling on, and the PHY is reset as through the RESET register,
which also undoes a PHY register write. A wrong PHY address, a speed check
that never matches, polling turned off or a PHY powered down thus leave the
card unreachable for at most 5.4 s plus the PHY reset and auto-negotiation.
A link lost with no such write behind it starts nothing. Simulation may
shorten the watchdog through the parameter LINK_WATCH_CYCLES.

5.10.5 Clock and link monitor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A four-bit counter clocked by rxc_raw runs from configuration with no reset,
so it counts whenever RXC runs, whatever the state of the rx reset. Its bit 3 passes through a three-register synchronizer into the ctrl
domain, where every change is an RXC edge. RXC is absent after 64 ctrl cycles
(1.28 us) without an edge, twenty times the normal edge spacing of 64 ns.
RXC is stable after 131,072 ctrl cycles (2.62 ms) of continuous presence. The
rx reset waits for this and for link_up. The three PLL lock signals and the
receiver trained flag pass through two-register synchronizers into STATUS.

The status lights are given in the following table.

============== ============= ===============================================
Pin            Signal        Lit when
============== ============= ===============================================
status_led[0]  led_link      link_up
status_led[1]  led_index     INDEX_VALID
status_led[2]  led_error     a PLL is unlocked, the receiver is not trained
                             on a full-width run, a boot log write failed
                             or a hand-over was withheld
============== ============= ===============================================

led_mode is not brought to a ball, and the mode is read from CORE_STATUS.

6 Modes
=======

The core is in search mode or load mode. In search mode the lanes own the
banks, load frames are refused and writes to C(x), SENTINEL and TEXT_LENGTH
are refused. In load mode read batches are dropped and counted, and only the
loader and the self-test use the banks, so the DQ bus turns around only
between modes. REP_LIMIT can be written in either mode, because it is
latched with each read at admission.

MODE_REQUEST holds the requested mode and load_mode the mode in force.
mode_load_req is high while either is load, so the intake drops read batches
from the moment load mode is asked for until search mode is back in force. A
change to load mode completes when intake_empty, all four lanes_idle bits and
result_empty have been high together for four consecutive cycles. The extra
cycles cover a read that is held for a cycle in a register between two units
whose empty flags are already high. A change to search mode completes in the
first cycle in which loader_busy is low, and the loader returns to idle for
at least one cycle between frames. The settings are written only when load
mode is in force, no change is pending and the loader is idle, so a setting
never changes during a scan. No mode change completes while the core reset is
asserted.

INDEX_VALID is set only by a LOAD_CLOSE whose checksum matches (section 4.7).
While it is clear, read batches are dropped and counted. The rules for
INDEX_VALID are given in the following table. A clear wins over a set in the
same cycle.

===================================================== ======
Event                                                 Effect
===================================================== ======
close_done with close_match, in load mode             set
global reset                                          clear
load mode comes into force                            clear
self-test start accepted                              clear
selftest_done                                         clear
loader_busy rises in load mode                        clear
C_A to TEXT_LENGTH written                            clear
===================================================== ======

The rule on loader_busy makes any frame after a successful close, including a
repeated LOAD_CLOSE, clear INDEX_VALID until a scan of the new contents
matches. Without it, lines written after a close would be searched under a
valid index. Every frame gives a rising edge of loader_busy. The last rule
does the same for the settings, which the close checksum covers.

7 Clocks and Resets
===================

7.1 Clocks
----------

The clocks follow from the rates. They are given in the following table.

========== ============ ========================= ======================================
Clock      Frequency    Source                    Use
========== ============ ========================= ======================================
ref        25 MHz       oscillator on W2          PLL references
core       66.67 MHz    core PLL, CLKOS           search logic, bank controller fabric
sram       133.33 MHz   core PLL, CLKOP           SRAM address and control cells,
                                                  their command registers, forwarded
                                                  SRAM clocks
capture A  66.67 MHz    core PLL, CLKOS2          read-data input cells of bank A,
                                                  calibrated phase
capture B  66.67 MHz    core PLL, CLKOS3          read-data input cells of bank B,
                                                  calibrated phase
ctrl       50 MHz       ctrl PLL, CLKOS           control unit, register bus, MDIO,
                                                  flash, monitors
tx         125 MHz      ctrl PLL, CLKOP           MAC transmit, TXC
rx         125 MHz      RXC through the rx clock  receive capture cells, MAC receive
                        buffer (DCCA)
========== ============ ========================= ======================================

The only fabric logic at 133.33 MHz is the pair of command registers per
address and control pin and three toggle registers in each bank, as given
in section 9.1.3. The PHY adds the transmit clock delay, so no 90 degree
transmit clock is needed, and sends receive data edge-aligned with RXC
(section 9.2). The PLL settings of fmi_clocks are given in the
following table. Every PLL feeds back from CLKOP.

========== ========= ======= ======= ========= =========================================
PLL        Input     CLKI    CLKFB   VCO       Outputs (divider)
                     divider divider
========== ========= ======= ======= ========= =========================================
core       25 MHz    3       16      533.33    CLKOP 4, 133.33 MHz sram. CLKOS, CLKOS2
           (W2)                      MHz       and CLKOS3 8, 66.67 MHz core and capture
ctrl, tx   25 MHz    1       5       500 MHz   CLKOP 4, 125 MHz tx. CLKOS 10, 50 MHz ctrl
========== ========= ======= ======= ========= =========================================

The sram and core outputs of the core PLL have zero phase, so every core edge
is also an sram edge. The capture phase of each bank starts at
CAPTURE_STEPS_A and CAPTURE_STEPS_B, one eighth of a VCO cycle (0.234 ns)
each, and is calibrated through the dynamic phase ports of the PLL, as given
in section 9.1.5. The core PLL sits in the lower-left corner (EHXPLL_LL) and
the ctrl PLL in the upper left (EHXPLL_UL).

The rx clock has no PLL. RXC drives a DCCA held at the bottom-centre DCC site
(X67/Y95), the one nearest the RXC ball, and the primary clock network
carries it to the receive capture cells and the rx fabric. Both edges of the
rx clock therefore follow the RXC edges and its duty cycle. No bottom ball is
clock-capable, so RXC reaches the DCCA through fabric routing. The DCCA is
never disabled, and the RXC activity counter of the monitor is clocked from
its output, so the RXC ball drives nothing else. The receive data delay is
trained at run time against this clock (section 9.2).

7.2 Clock crossings
-------------------

Every crossing between domains is listed in the following table with its
method and the bound on its routed delay. Routed delays are read from the
full design after every place and route.

.. list-table::
   :header-rows: 1
   :widths: 24 18 36 22

   * - Signal
     - Path
     - Method
     - Bound
   * - FIFO committed pointer and frame count
     - rx to core, rx to ctrl
     - held register, four-phase handshake
     - 1 destination period
   * - FIFO read pointer
     - core, ctrl to rx
     - held register, four-phase handshake
     - 8 ns
   * - FIFO committed pointer and frame count
     - core, ctrl to tx
     - held register, four-phase handshake
     - 8 ns
   * - FIFO read pointer and finished-frame count
     - tx to core, ctrl
     - held register, four-phase handshake
     - 1 destination period
   * - FIFO words
     - any
     - block RAM, ordered by the pointers
     - none
   * - cfg_mac, cfg_ip, cfg_port
     - ctrl to rx, tx
     - held register, four-phase handshake
     - 8 ns
   * - learned peer
     - rx to tx
     - held register, four-phase handshake
     - 8 ns
   * - ARP request
     - rx to tx
     - handshake, one slot
     - 8 ns
   * - link_up
     - ctrl to tx
     - two-register synchronizer
     - none
   * - tx in reset
     - tx to core, ctrl
     - two-register synchronizer
     - none
   * - global reset request and taken
     - ctrl to rx, tx, core and back
     - two-register synchronizer each way
     - none
   * - Ethernet events
     - rx, tx to ctrl
     - 4-bit Gray count
     - 8 ns bit skew
   * - request_seq
     - ctrl to core
     - two-register synchronizer
     - none
   * - request payload
     - ctrl to core
     - held from toggle to acknowledge
     - 2 core cycles
   * - ack_seq
     - core to ctrl
     - two-register synchronizer
     - none
   * - core_ready of the register bridge
     - core to ctrl
     - two-register synchronizer
     - none
   * - reply payload
     - core to ctrl
     - held from acknowledge to next toggle
     - 2 ctrl cycles
   * - index_valid, load_mode
     - core to ctrl
     - two-register synchronizer
     - none
   * - core reset request
     - ctrl to core
     - two-register synchronizer, then one register
     - none
   * - RXC counter bit 3
     - rx to ctrl
     - three-register synchronizer, edge detect
     - none
   * - receive training result (RX_TRAINING)
     - rx to ctrl
     - held register, four-phase handshake
     - 1 destination period
   * - receiver trained (STATUS bit 6)
     - rx to ctrl
     - two-register synchronizer
     - none
   * - PLL lock
     - PLL to ctrl
     - two-register synchronizers
     - none
   * - reset causes
     - any to each domain
     - asynchronous assertion, release through three registers
     - none
   * - read data
     - capture to core
     - IDDRX1F output to a falling-edge core register, calibrated phase
     - 2.213 ns route, section 9.1.6
   * - SRAM command halves
     - core to sram
     - taken on clk_sram 7.5 ns after the core edge through a select held
       by a clk_sram register, the core toggle on the falling clk_sram edge
     - 6.75 ns path, toggle 2.625 ns, section 9.1.3
   * - mdio_i
     - pin to ctrl
     - two-register synchronizer
     - none
   * - flash_dq_i
     - pin to ctrl
     - sampled on the ctrl edge that lowers SCK
     - flash budget, section 9.3

A Gray synchronizer would sample a pointer jump torn (0 to 5 is Gray 000 to
111, and 100 can be caught), and a commit moves a write pointer by a whole
frame, so every pointer crosses as a held register. The destination captures
it two synchronizer stages after the request, while it is stable. A handshake
updates its destination about four destination and four source cycles after
a change, so a writer sees freed space and a reader sees a committed frame a
little over 100 ns late at most. Gray synchronizers carry only event counts,
which move by one step per source cycle, and a simulation check reports any
larger step. The bridge payload bounds were 1.3 ns and 1.6 ns routed out of
context.

The two registers of every synchronizer are placed together. The route from
the first register to the second must stay within a quarter of the
destination period (2.0 ns for rx and tx, 3.75 ns for core, 5.0 ns for
ctrl), so that at least half the period is left for resolution after clock
to output, route and setup. The flow moves each second register next to its
first before routing and checks the route on every seed. A synchronizer
input comes straight from a register of the source domain, never through
logic, because a decode can glitch while its inputs change.

The capture-to-core transfer is a crossing between two phases of one PLL,
and the capture phase is calibrated on the board. nextpnr does not model the
PLL phase, so the routed delay of every read_first and read_second path into
its falling-edge core register is checked against 2.213 ns, the bound at the
latest calibrated phase (section 9.1.6). No logic is placed on this path.
The SRAM command crossing joins two outputs of one PLL with zero phase. nextpnr
does not time it, so its routed paths are checked against the bounds of
section 9.1.3.

7.3 Reset plan
--------------

Each reset is asserted asynchronously and released through a three-register
synchronizer on its own clock, so it ends on a clock edge of its domain. The
resets are given in the following table.

================= ================================================ ===========================
Reset             Asserted by                                      Released
================= ================================================ ===========================
rst_ctrl          global reset, from configuration, ctrl PLL       3 ctrl edges after the
                  unlocked, RESET bit 3                            cause ends
rst_core_global   rst_ctrl, core PLL unlocked                      3 core edges
rst_core          rst_core_global, RESET bit 0                     1 core edge after
                                                                   rst_core_global, or 3 core
                                                                   edges after a request ends
rst_rx            rst_ctrl, RXC absent or not yet stable,          3 rx edges
                  link_up low, RESET bit 1
rst_tx            rst_ctrl, tx PLL unlocked, RESET bit 2           3 tx edges
================= ================================================ ===========================

A request from RESET lasts 64 ctrl cycles (1.28 us). The global request is
stretched by a counter with no reset of its own, because the reset it starts
clears the register that asked for it. A core reset request is synchronized
into the core domain and asserted on a core clock edge, so the core and the
bridge see it in the same cycle. The core reset is asserted asynchronously
only through the global reset. The RXC counter is outside every reset, so the
rx reset always ends once RXC has returned for the stable time and the PHY
reports a link. RXC reaches the rx domain without a PLL to filter it. RGMII
lets the PHY stretch RXC around a change of link speed but never shorten a
pulse, so the rx logic sees no period below 8 ns, and a frame cut by the
change fails its FCS check.

Zeroing both sides of a FIFO is safe only if neither side runs while the
other is still zero. The ctrl domain therefore holds a global request until
every other domain reports that it has taken it, and only then releases it.
A domain whose clock has stopped (rx without RXC) delays the release until
its clock returns.

7.4 Reset of one domain
-----------------------

A reset on one side of a FIFO moves only its own pointer, forward, so neither
side sees a pointer move backwards. A RESET write that requests rst_tx, rst_ctrl
or the PHY reset starts it only after the transmitter has finished the write's
reply (Interface Specification, section 3.2), so the reply is not discarded by
its own reset. The effect of each reset alone is given in the following table.

=============== ================================================================================
Reset           Effect
=============== ================================================================================
rst_core        Clears the intake, lanes, bank pipelines, result unit, loader, core counters, the
                checksum and self-test registers, the drain count and the result frame number. Buffered and admitted reads are lost
                and cost no credit, and the next read takes slot 0. A load frame in progress
                gets no reply. Keeps MODE_REQUEST, the mode in force, INDEX_VALID, the
                settings, REP_LIMIT, T_latest, the tables, the SRAM contents, the capture phases
                and their step counts. A line whose write the reset cuts is undefined until
                it is written again, because a pipelined SRAM takes the data two cycles after
                the command and the reset deselects the SRAMs and stops driving DQ. The rx to core
                reader skips to the last committed frame it has seen, and the skipped frames
                are lost uncounted. The core to tx writer drops its open frame, and a frame
                whose last word was taken is still committed. An open register access ends as
                given in the Interface Specification, section 4.2.
rst_core_global As rst_core, and also clears the settings, MODE_REQUEST, the mode in force,
                INDEX_VALID and T_latest, sets REP_LIMIT to 64 and closes an open register
                access as refused. Both banks calibrate again and restart their step counts
                (section 9.1.5). The SRAM contents outside lines 0xFFFFE and 0xFFFFF and
                the table contents are kept.
rst_rx          The receiver goes idle and trains its delay again after the reset (section
                9.2.1). The rx to core and rx to ctrl write pointers return to
                the last committed frame, so a partial frame is lost uncounted. A commit issued
                in the first reset cycle still completes. The learned peer is kept.
rst_tx          The core to tx and ctrl to tx readers skip to the last committed frame they
                have seen, and every frame skipped or cut on the wire is counted in
                TX_DISCARD_RESET. A pending ARP reply is dropped. core_tx_ready and
                ctrl_tx_ready are low while tx is in reset, two writer cycles late. The
                IPv4 identification restarts at 0.
rst_ctrl        Global. Resets every domain and zeroes both sides of every FIFO and crossing.
                The ctrl registers return to their reset values, the boot check runs again,
                the PHY is reset and the learned peer is forgotten.
=============== ================================================================================

No port accepts a transfer while the logic behind it is in reset. The read
side of every FIFO drops its valid output in the first reset cycle and moves
its pointers one cycle later, and a word taken in that cycle is dropped with
the rest. Every port accepts a transfer in the first cycle after its reset
ends, except the bank ports that wait for a calibration. After
rst_core_global, and after a rst_core that stopped a calibration, req_ready
and mnt_ready of each bank stay low until the calibration has finished, at
most 3,091 core cycles (46.4 us) after the reset ends, and req_ready stays
low after that until a calibration has passed. The ports that are held are
given in the following table.

================================== ===================================================
Reset                              Ports held
================================== ===================================================
rst_core                           rx_ready of the intake, in_ready of the lanes,
                                   res_ready, reply_ready, tx_valid, ld_ready,
                                   mnt_valid, tbl_valid, reply_valid, creg_ack,
                                   req_ready of the banks
rst_ctrl                           cmd_ready and rep_valid of the control unit, and
                                   every port of every other domain
rst_rx                             the RGMII receive pins are ignored and nothing is
                                   committed to the rx to core and rx to ctrl FIFOs
rst_tx                             core_tx_ready, ctrl_tx_ready, and the RGMII
                                   transmit pins stay idle
================================== ===================================================

The capture and SRAM clock domains have no reset of their own. They hold
the IDDRX1F cells that capture read data, the ODDRX1F cells of address,
control and the forwarded clock, and the command registers that feed them,
and none of them decides a transfer. The command registers start at
deselect from configuration and follow the issue registers, which the core
reset sets to deselect, within one core cycle. Every captured word is
qualified by the bank pipeline in the core domain, which the core reset
clears, and the core reset tests of section 14.2 cover both domains.

7.5 Loss of RXC or link
-----------------------

When RXC stops or the PHY reports no 1000 Mb/s link, the rx domain is held in
reset and a partial frame is lost. Reads already admitted finish, and their
results are sent, or dropped and counted in TX_DROP_LINK while the link is
down. The index, tables and settings are kept. When RXC has been present for
2.62 ms and the PHY again reports a 1000 Mb/s link, the rx reset ends and the
receive delay is trained again on the frames that arrive (section 9.2).
Training loses at most 36 frames, and intake resumes once it has finished.
The host repeats the frames that got no reply and the batches whose results
it did not receive.

8 Pins and Banks
================

8.1 Bank plan
-------------

Each SRAM bank stays in one half of the device on 2.5 V banks, because the
memories are length-matched, and the PHY has the bottom edge to itself. The
balls are allocated by scripts/pinplan.py from the Trellis I/O database for
the LFE5U-85F in CABGA554, which writes constraints/fmi_pins.lpf. The LPF is
the authority for every ball. The bank plan is given in the following table.

====== ============ ===== ====== ========= ==================================================
Bank   Region       Balls Used   VCCIO     Contents (LVCMOS25 or LVCMOS33)
====== ============ ===== ====== ========= ==================================================
7      left         32    32     2.5 V     SRAM A DQ (32)
6      left         48    41     2.5 V     SRAM A DQ (40), 25 MHz oscillator on W2
0      left, top    32    26     2.5 V     SRAM A address (21), CE, WE, ADV/LD, OE, clock
2      right        32    32     2.5 V     SRAM B DQ (32)
3      right        48    40     2.5 V     SRAM B DQ (40)
1      right, top   40    26     2.5 V     SRAM B address (21), CE, WE, ADV/LD, OE, clock
4      bottom right 14    14     2.5 V     RGMII (12) with RXC and TXC, MDC, MDIO
8      bottom left  13    10     3.3 V     flash select and D0 to D3, PHY reset, PROGRAMN
                                           drive, three status lights
====== ============ ===== ====== ========= ==================================================

Each SRAM uses 72 DQ, 21 address, CE, WE, ADV/LD, OE and its clock, 98 balls.
CEN and the byte writes are tied active and MODE and ZZ are strapped on the
board. The flash clock leaves on the dedicated CCLK ball through USRMCLK and
takes no user ball. The total is 98 x 2 + 14 + 1 + 5 + 5 = 221 of 259 user
balls, with the PHY's 15 split as 14 in bank 4 and its reset in bank 8, the
flash taking 5 and the clock and status group 5. The requirements estimate
about 226 balls. The difference is the flash clock, which they count as a
user ball, and the rounding of their SRAM figure.

8.2 Fixed balls
---------------

The balls fixed by the board and the configuration logic are given in the
following table.

================ ====== ===================== ============================================
Port             Ball   Ball function         Note
================ ====== ===================== ============================================
clk_25m          W2     LLC_GPLL0T_IN         lower-left PLL input, LVCMOS25
flash_cs_n       AA2    CSSPIN                master SPI boot select
flash_dq[0]      AE2    D0/MOSI               configuration D0
flash_dq[1]      AD2    D1/MISO               configuration D1
flash_dq[2]      AF2    D2                    configuration D2
flash_dq[3]      AE1    D3                    configuration D3
phy_reset_n      AA1    D7                    open drain (OPENDRAIN=ON)
programn_out     AB1    D6                    pulled low to reconfigure, else released
status_led[0]    AC1    D5                    link
status_led[1]    AD1    D4                    INDEX_VALID
status_led[2]    AD3    WRITEN                fault
================ ====== ===================== ============================================

The balls W3 (the complement input of the oscillator PLL), AB2 (SN/CSN), AC2
(CS1N) and AB3 (DOUT/CSON) are left free, because they keep a sysCONFIG
meaning after wake-up or pair with the reference clock ball. phy_mdio has a
pull-up (PULLMODE=UP). The LPF constrains clk_25m to 25 MHz and rgmii_rxc to
125 MHz, and the PLL outputs are derived from them.

The board straps the PHY for RGMII with the receive clock delay off and the
transmit clock delay on, because the card writes no PHY-specific register.
With the receive delay strapped on, training finds no full-width run and the
fault light stays on (section 9.2).

8.3 Pin checks
--------------

scripts/check_pins.py reads the LPF and the port list of the synthesized
device top and fails on any of the conditions in the following table.

========================================= ===========================================
Check                                     Failure
========================================= ===========================================
every LPF line parses                     an unparsed line or a bad statement
clock constraints                         clk_25m not 25 MHz or rgmii_rxc not 125 MHz
every port bit has a ball and a standard  a port bit without LOCATE or IO_TYPE
every located name is a top port          a LOCATE for an unknown port
every ball is a user I/O of the package   a ball missing from the Trellis database
one port per ball                         a ball used twice
one VCCIO per bank                        a bank that mixes I/O voltages
SRAM A on banks 0, 6, 7 at 2.5 V          an SRAM A ball elsewhere
SRAM B on banks 1, 2, 3 at 2.5 V          an SRAM B ball elsewhere
RGMII, MDC and MDIO on bank 4             a PHY signal elsewhere
PHY reset on bank 4 or 8                  the PHY reset elsewhere
flash select on the CSSPIN ball           any other ball (the SN/CSN ball included)
flash_dq[i] on configuration ball Di      any other ball
clk_25m on a PLL input ball               any other ball
========================================= ===========================================

The planted cases of scripts/check_pins_cases.py must each fail the check,
among them RXC moved to W25 on the right edge.

8.4 Floorplan
-------------

The floorplan follows the bank plan. Each half is kept on the side of its
SRAM bank, and the units that serve both halves are left to the placer.
scripts/floorplan.py sets the two regions before placement,
scripts/sync_placement.py joins the synchronizer stages before routing, and
rtl/fmi_clocks.v fixes the PLLs and the rx clock buffer to their sites.
Coordinates are nextpnr tiles of the LFE5U-85F, 127 columns (X) from the
left edge and 96 rows (Y) from the top edge. The regions and fixed sites are
given in the following table.

================ ======================= ============================================
Region or site   Extent                  Contents
================ ======================= ============================================
half_a           X 2 to 60, Y 2 to 93    every cell of half A: bank controller A,
                                         whole-read lane A and seed lane A
half_b           X 66 to 124, Y 2 to 93  every cell of half B
no region        whole device            intake, shared tables, result assembly,
                                         loader, core register file, Ethernet
                                         unit, control unit, reset generation
core PLL         X2/Y94, EHXPLL_LL       core, sram and both capture clocks
ctrl PLL         X1/Y4, EHXPLL_UL        ctrl and tx clocks
rx clock buffer  X67/Y95, BDCC0          DCCA of RXC
================ ======================= ============================================

A cell belongs to a half when its hierarchical name contains the instance
half_a or half_b, so a region holds the bank controller, both lanes and the
wiring between them. Columns 61 to 65 and the outer rows and columns belong
to neither region. The reasons for the regions and sites are the following:

* SRAM A is on banks 0, 6 and 7 at the left edge and SRAM B on banks 1, 2
  and 3 at the right edge (section 8.1). The step loop runs from the bank
  response through the rank and decide stages back to the next request
  (section 5.3.4), so the lanes must sit beside their bank for the loop to
  close at the core clock. A path across the device spends most of a core
  period in routing.
* The intake, tables, result unit and loader exchange data with both halves,
  and the Ethernet and control units with the PHY, flash and configuration
  balls at the bottom edge. They are left unconstrained, and the placer puts
  the first group between the halves and the second below them.
* The core PLL is the lower-left PLL, whose input is the oscillator ball W2
  (LLC_GPLL0T_IN). The ctrl PLL is the upper-left PLL and takes the same
  reference through the fabric.
* The rx clock buffer is the bottom-centre DCC, the one nearest the RXC
  ball. The receive window of section 9.2 assumes the route from the ball to
  that site, and its route check fails on any other site.

Before routing, the second register of every synchronizer is moved into a
free flip-flop in the tile of its first register or a neighbouring one, or
both registers into one free slice within four tiles. A first register is a
flip-flop named as a synchronizer stage whose data input comes from a
register, I/O cell or PLL of another clock. Only legal free sites are used,
and a pair that cannot be joined is printed and left to the routed crossing
check of section 7.2.

Every place and route draws the placement into placement.png of its seed
folder, one square per tile, and the picture of the committed seed is kept
as runs/pnr-seeds/placement-seed1.png. The colours are given in the
following table.

======================================= ========================
Cells                                   Colour
======================================= ========================
bank controller A, bank controller B    dark red, dark blue
rest of half A, rest of half B          pink, light blue
shared tables                           green
read intake                             orange
result assembly                         purple
index loader                            brown
core register file                      magenta
Ethernet unit                           cyan
control unit                            olive
reset generation, clocks, I/O cells     grey
======================================= ========================

9 External Interface Timing Budgets
===================================

9.1 SRAM
--------

9.1.1 Slots
~~~~~~~~~~~

Each core cycle carries two SRAM cycles with their own control values.
Address and control leave through ODDRX1F cells on clk_sram with both data
inputs equal, so the cells act as output registers and every change leaves
on a rising clk_sram edge. Two registers per pin on clk_sram feed them. At
the clk_sram edge in the middle of a core cycle they take both halves of the
command that the issue registers present, and at the next edge, a core
edge, the second half moves up to the cell. A core toggle, sampled on the
falling clk_sram edges, marks the middle edge in a clk_sram register, so
the core values reach the command registers only through a select that is
held low across every core edge. The forwarded clock is an ODDRX1F on
clk_sram driving 0 then 1, so its rising edges come from the falling edges
of clk_sram, in the middle of each SRAM cycle and of the address eye.

Read data enter through IDDRX1F cells on the capture clock of the bank,
word 0 on the rising and word 1 on the falling capture edge. Write data and
the DQ enable come from fabric registers on clk_core, because the DQ cell
already holds the IDDRX1F and an ECP5 I/O cell has one clock. Every DQ pad
has a data register and an enable register of its own, placed beside the
pad, and the enable register holds the tristate value itself, so that no
gate lies between register and pad. The control values per half cycle are
given in the following table.

============== ================== ==================
Operation      First half         Second half
============== ================== ==================
line read      load, read, A      advance
word write     deselect           load, write, A
idle           deselect           deselect
============== ================== ==================

A line is a two-word burst from an even address, so word 1 is read at the
address that the SRAM counter gives, which is A + 1 in both burst orders.
Write data is driven during the whole core cycle after the write command, and
the SRAM takes it two SRAM cycles after the command.

9.1.2 Figures
~~~~~~~~~~~~~

The figures used are given in the following table. Figures marked (a) are
assumed and must be replaced by the SRAM data sheet, the board values and
measurements. SRAM figures are those of a typical 133 MHz pipelined burst
SRAM. ECP5 cell figures are the speed grade 7 delays of the Trellis
database, which nextpnr also uses. That database holds one corner per speed
grade, so the fast corner is taken as a fixed fraction of it. The fast
corner of this table applies to every minimum delay of the design, the
receive budget of section 9.2 included.

======================================== ================== ===========================================
Figure                                   Value              Source
======================================== ================== ===========================================
SRAM clock to output, tCO                4.2 ns max         (a)
SRAM output hold, tDOH                   1.5 ns min         (a)
SRAM input setup, tS                     1.5 ns             (a)
SRAM input hold, tH                      0.5 ns             (a)
SRAM clock to low-Z, tCLZ                1.0 ns min         (a)
SRAM clock to high-Z, tCHZ               3.0 ns max         (a)
board flight, each trace                 0.8 to 1.2 ns      (a), length-matched board
flight mismatch within one bank          0.05 ns            (a)
ODDRX1F clock to output                  0.863 ns           Trellis database
LVCMOS25 output buffer                   1.842 ns           Trellis database
LVCMOS25 tristate buffer                 2.050 ns           Trellis database
LVCMOS25 input buffer                    0.857 to 0.940 ns  Trellis database
IDDRX1F setup, hold                      0.353, 0.215 ns    Trellis database
IDDRX1F clock to output                  0.318 ns           Trellis database
fabric register clock to output          0.46 ns            Trellis database, as nextpnr reports it
fabric register setup                    0.10 ns            (a)
fabric register hold                     0.268 ns           Trellis database, largest of DI and M
ODDRX1F setup, hold                      0.353, 0.215 ns    (a), taken equal to the IDDRX1F
fast corner                              0.6 of the speed   (a)
                                         grade 7 delay
PLL output duty cycle                    45 to 55 %         (a), ECP5 family data sheet, sysCLOCK PLL
phase error between two PLL outputs      0.15 ns            (a)
PLL jitter, launch to capture edge       0.20 ns            (a), half the 0.375 ns peak-to-peak output
                                                            period jitter at 66.67 MHz
clock skew between two global leaves     0.30 ns            (a), nextpnr gives global nets no delay
simultaneous switching, 97 lines         0.20 ns            (a)
ODDRX1F pin-to-pin skew in one bank      0.25 ns            (a)
delay drift with temperature             0.1 % per degC     (a)
junction temperature range, slew         60 degC, 2 degC/s  (a)
delay change with supply                 2 %                (a), not tracked between calibrations
PLL phase step                           0.234 ns           one eighth of the 533.33 MHz VCO cycle
======================================== ================== ===========================================

Duty cycle, phase error, jitter, skew and switching apply in both directions.
The duty cycle moves a falling edge by 0.375 ns on clk_sram and by 0.75 ns on
the core and capture clocks. Over the temperature range and the supply
tolerance the delays of the read loop drift by 8 %. The core PLL compares at
25 MHz / 3 = 8.33 MHz, where its loop bandwidth is low, so the jitter figure
must be confirmed on the board.

9.1.3 Address and control
~~~~~~~~~~~~~~~~~~~~~~~~~

Clock and address pass through the same ODDRX1F and output buffer and the
same flight. Both are launched by clk_sram: the address on a rising edge and
the SRAM clock on the falling edge after it, so the high time of clk_sram
gives the setup and its low time the hold. No change is launched on a
clk_core edge, so the clk_core duty cycle and the phase error between PLL
outputs do not enter. The address budget is given in the following table.

=============================================== ======= =======
Item                                            Setup   Hold
=============================================== ======= =======
half of the SRAM cycle                          3.750   3.750
SRAM setup or hold                              -1.500  -0.500
clk_sram duty cycle                             -0.375  -0.375
clock skew between clk_sram leaves              -0.300  -0.300
PLL jitter, rising to falling edge              -0.200  -0.200
simultaneous switching and flight mismatch      -0.250  -0.250
ODDRX1F pin-to-pin skew                         -0.250  -0.250
margin                                          0.875   1.875
=============================================== ======= =======

The command registers and the three toggle registers are the only fabric
logic on clk_sram. Their timing per bank is given in the following table.
The core values change again 7.5 ns after the middle edge, so hold into
the command registers is met by the clock period, and the select that
keeps them out at a core edge is a clk_sram register.

================================================== ==================================== =========
Path                                               Bound                                ns
================================================== ==================================== =========
core registers to the command registers, taken     path <= 7.5 - 0.10 - 0.30 - 0.20     6.75
7.5 ns after the core edge                         - 0.15
core toggle to its falling-edge register           path <= 3.75 - 0.375 - 0.10 - 0.30   2.625
                                                   - 0.20 - 0.15
command register to its ODDRX1F                    clock to output and route            6.647
                                                   <= 7.5 - 0.353 - 0.30 - 0.20
the same, hold                                     fast corner >= 0.215 + 0.30          0.515
clk_sram register to clk_sram register             timed by nextpnr at 133.33 MHz       7.5
================================================== ==================================== =========

9.1.4 Read capture
~~~~~~~~~~~~~~~~~~

Times are taken from the core edge that starts the command cycle of a read.
The SRAM sees its load edge at 3.75 + 2.705 + 1.0 = 7.455 ns. Word 0 is
driven two SRAM cycles later and is valid at the IDDRX1F input from
7.455 + 15 + 4.2 + 1.0 + 0.940 = 28.595 ns to
7.455 + 22.5 + 1.5 + 1.0 + 0.857 = 33.312 ns. With the cell setup and hold,
the rising capture edge must fall between -1.052 ns and +3.097 ns around the
core edge at 30 ns, a window of 4.149 ns centred at +1.02 ns. Word 1 follows
7.5 ns later and is taken on the falling capture edge.

The terms that move the whole window for one board at one temperature are
given in the following table.

=============================================================== ======= =======
Term                                                            Later   Earlier
=============================================================== ======= =======
fast corner of ODDRX1F, output and input buffer, 0.4 of 3.56 ns 0       1.425
board flight out and back                                       0.400   0.400
clk_sram duty cycle                                             0.375   0.375
phase error between clk_sram and the capture clock              0.150   0.150
clock skew, forwarding cell to capture cells                    0.300   0.300
total                                                           1.225   2.650
=============================================================== ======= =======

The window therefore lies between -3.702 ns and +4.322 ns. It also narrows
by 0.75 ns for the capture clock duty cycle, which moves the falling edge
against the rising one, by 0.4 ns for jitter and by 0.4 ns for simultaneous
switching. A fixed capture phase would have
4.149 - 1.225 - 2.650 - 0.75 - 0.4 - 0.4 = -1.28 ns of margin, and the phase
is calibrated on the board instead.

9.1.5 Capture phase
~~~~~~~~~~~~~~~~~~~

Each bank sets the phase of its own capture clock through the dynamic phase
ports of the core PLL (PHASESEL, PHASEDIR, PHASESTEP, with DPHASE_SOURCE
enabled). One PHASESTEP pulse moves the selected output by 0.234 ns, and 64
steps make one capture period. The phase starts at CAPTURE_STEPS_A and
CAPTURE_STEPS_B, one step each.

The lanes of a bank are served only after a calibration has passed. A
calibration runs in the following cases, without host action:

* after configuration and after every core global reset, which also marks
  the last result invalid, because the core PLL may have lost lock;
* on every entry into load mode, before any maintenance command;
* every RECALIBRATION_CYCLES core cycles (2^26, 1.007 s) in search mode, at
  the first cycle in which neither lane requests a line, at most 65,536
  cycles (0.98 ms) late, and at once when load mode ends if one fell due
  during it;
* again, when a core reset has stopped one.

Load mode has no periodic calibration, because the self-test writes every
line. A calibration uses lines 0xFFFFE and 0xFFFFF, which lie above the
largest index (1,000,001 lines), and overwrites them, so the index stays in
the SRAM. Word 0 and word 1 of line 0xFFFFE hold 0xA and 0x5 in every
nibble, those of line 0xFFFFF hold 0x3 and 0xC, check bits included. Reads
of the two lines alternate back to back, so every DQ line toggles at least
every second SRAM cycle, all 72 toggle together on half of the changes, and
a capture one SRAM cycle or one core cycle off fails. A phase at which the
capture-to-core transfer fails (section 9.1.6) shifts the data by a core
cycle and fails as well. The calibration steps are given in the following
table.

====== ============================================================================
Step   Action
====== ============================================================================
1      write the four calibration words
2      at each of 64 positions, one whole capture period: one step later (except
       at the first position), 8 back-to-back reads from 24 cycles after the
       step request, and the position passes when all 144 raw bits of every
       read match
3      join a run that reaches the last position to one that starts at the first
4      move by at most 32 steps to the centre of the longest run of passing
       positions, the lower middle for an even run
5      when that run is shorter than 7 positions, return to the phase the sweep
       started from instead and set calibration_fail
====== ============================================================================

The sweep covers every phase, so the result depends neither on the start
phase nor on the sense of PHASEDIR nor on which PHASESTEP edge moves the
phase. A run of 7 positions verifies 1.41 ns of phase, three steps on either
side of the centre. When every position passes, the PLL has not moved the
phase. The start phase is then kept, calibration_run reads 64 and the
calibration passes, because every read at that phase was correct. Each
position takes 40 core cycles and a calibration at most
1 + 15 + 2,560 + 2 + 513 = 3,091 core cycles (46.4 us), where the writes
take up to 15 cycles when a step asked for before a reset is still under
way. While it runs,
mnt_ready and req_ready stay low and calibration reads give no response and
no event. After a failed calibration the maintenance port opens again and
the lanes stay closed.

Both banks calibrate at once. The core PLL has one set of phase ports, so
fmi_clocks queues the step requests of the two banks and serves one at a
time. PHASESEL and PHASEDIR settle one core cycle before PHASESTEP goes low,
PHASESTEP stays low for three cycles, and the settings hold for four cycles
after it rises. A bank asks for a step at most every 16 core cycles, its
request is served within 9 cycles, and PHASESTEP falls within 10 cycles of
the request. The bank counts a step in the cycle that registers the
request. Neither the request nor the count can be undone by a reset: the
request is suppressed when the reset falls in its own cycle, and the queue,
the count and the step spacing have no reset. The count therefore equals
the steps the PLL has taken once the pulse has fallen. After a core global
reset the count restarts from 0 at the phase in force, once every step asked
for before the reset has been taken. Whether the PLL keeps its dynamic phase
through a loss of lock is not known (a). The calibration gives the same
result either way. The calibration results of each bank are given in the
following table.

================= ===== ====================================================
Signal            Width Meaning
================= ===== ====================================================
calibration_done  1     the last calibration has finished
calibration_fail  1     its longest passing run was shorter than 7 positions
calibration_run   7     length of that run in positions, 64 if all passed
calibration_step  6     phase in steps from the start phase, or from the
                        phase at the last core global reset, modulo 64
================= ===== ====================================================

After calibration the margin either side of the capture edge is given in
the following table. The fixed terms of section 9.1.4 are removed by the
calibration, and the remaining ones narrow the window that it measures. The
drift applies to the read loop of 3.64 ns, two flights of 1.2 ns and the
SRAM clock to output of 4.2 ns, 10.24 ns in all, over one calibration
period of 1.007 s.

=============================================================== ==========
Item                                                            ns
=============================================================== ==========
window at the capture cell                                      4.149
capture clock duty cycle, word 0 against word 1                 -0.750
clock skew and flight mismatch between the 72 DQ lines          -0.400
jitter and switching                                            -0.800
window seen by the calibration, at least                        2.199
half of it                                                      1.100
half a phase step                                               -0.117
temperature drift, 0.1 % per degC for 2.01 degC                 -0.021
supply change, 2 %                                              -0.205
jitter and switching beyond those seen in 8 reads               -0.100
margin either side                                              0.657
=============================================================== ==========

In load mode the whole 8 % drift, 0.819 ns, can build up, which leaves
0.064 ns for maintenance reads. A calibration runs before the lanes open.

9.1.6 Capture to core transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The calibrated phase P lies at least three steps inside the read window of
section 9.1.4, that is between -2.999 and +3.619 ns. The IDDRX1F outputs
change P + 0.318 ns after a core edge and are taken by core registers on the
falling core edge, 7.5 ns after that edge at the nominal duty cycle and
6.75 ns after it at the worst. These feed raw_word0 and raw_word1 on the
next rising edge, the same edge as with a rising-edge capture, so the bank
latency does not change. Setup into the falling-edge registers leaves
6.75 - 3.619 - 0.318 - 0.10 - 0.30 - 0.20 = 2.213 ns for the route, and hold
needs nothing for any phase above -6.5 ns. The transfer from the falling to
the rising edge has 6.75 ns and is timed by nextpnr. No logic is placed on
either transfer.

9.1.7 Write slot and bus turnaround
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write command is placed in the second half of its core cycle. Its SRAM
edge comes from the clk_sram falling edge at 11.25 ns, and the data is
sampled two SRAM cycles later. Data and enable are launched by the core edge
at 15 ns. With the clock path at the fast corner and every clock term early,
the sample edge is at 11.25 - 1.025 + 0.6 x 2.705 + 15 = 26.85 ns plus the
clock flight at the earliest, and with the clock path slow and the terms
late at 29.98 ns plus the flight. The write budget, for the time from the
clk_core edge through the register, its route and the output or tristate
buffer to the pad, is given in the following table.

=============================================== ========
Item                                            ns
=============================================== ========
earliest sample edge after the launch edge      11.848
SRAM setup                                      -1.500
simultaneous switching                          -0.200
flight mismatch                                 -0.050
longest register-to-pad time                    10.098
=============================================== ========

Hold needs 29.98 + 0.5 + 0.2 + 0.05 - 30 = 0.73 ns at the fast corner from
the next launch edge, that is a register-to-pad time of at least 1.217 ns in
speed grade 7 figures. A write in the first half would be sampled at
22.455 ns, 7.5 ns earlier, which is why the second half is used.

After a read in core cycle n the SRAM releases DQ tCHZ after the edge that
follows word 1, at 3.75 + 1.025 + 2.705 + 30 + 3.0 = 40.48 ns plus the
clock flight at the latest. Write data from a write in cycle n + 1 would
reach the SRAM from about 32 ns, so one idle core cycle is needed. From
cycle n + 2 the drivers are enabled at 45 ns plus the enable path, at least
4.47 ns after the release. Turning the drivers on during the idle cycle
instead would overlap the release by about 9 ns. After a write in cycle m the
FPGA releases DQ at 30 ns plus the enable path. A read in cycle m + 2 sees
the SRAM drive from 30 + 3.75 - 1.025 + 0.6 x 2.705 + 15 + 1.0 = 50.35 ns
at the earliest, so the enable path must stay below 20.30 ns. The controller
inserts exactly one idle core cycle at each change of direction. sram_oe_n
is high while the FPGA drives the bus.

9.1.8 Route checks
~~~~~~~~~~~~~~~~~~

The bounds of this section are checked on every routed seed, per bank, from
the routed delay of each arc. A bound fails when its figure is missed, when
an arc is missing or when its input cannot be read. The checks are given in
the following table, where a figure is the clock to output of the source
plus the routed delay plus the buffer named.

================ ================================================================ ===========
Check            Figure                                                           Bound (ns)
================ ================================================================ ===========
write data       register to each of the 72 DQ pads, output buffer, max and min   <= 10.098,
                                                                                  >= 1.217
write enable     register to each DQ tristate input, tristate buffer, max and min <= 10.098,
                                                                                  >= 1.217
release          the same, max                                                    <= 20.298
pad drivers      each DQ pad fed by its own clk_core data and enable register     no gate
capture          route of each of the 144 IDDRX1F outputs into a clk_core         <= 2.213,
                 register, with the capture divider giving 64 steps a period      hold met
address eye      margins of section 9.1.3 from the clock of each of the 24        >= 0
                 cells, with the clk_core duty and phase error for a cell on
                 clk_core, and one data net per cell
control          clock to output and route from a register on the cell clock      <= 6.647,
                 into each address and control ODDRX1F, max and fast corner min   >= 0.515
command          core into the clk_sram command registers, path                   <= 6.75
toggle           core toggle into its falling-edge clk_sram register, path        <= 2.625
clock cell       the forwarded clock ODDRX1F on clk_sram, driving its pad         present
================ ================================================================ ===========

The figures of the four seeds of the run record SRAM address eye,
calibration and route checks after the plan review are given in the
following table, in ns unless marked.

======================= ======== ======== ======== ======== ==========
Figure, worse bank      Seed 1   Seed 2   Seed 3   Seed 4   Bound
======================= ======== ======== ======== ======== ==========
write data, max         5.796    5.765    5.858    5.829    <= 10.098
write data, min         3.426    3.477    3.462    3.775    >= 1.217
write enable, max       4.275    3.917    4.217    4.275    <= 10.098
write enable, min       2.696    2.696    2.696    2.696    >= 1.217
capture route           1.198    1.197    1.205    1.235    <= 2.213
control, max            2.480    2.745    2.492    2.615    <= 6.647
control, fast corner    0.997    0.880    1.010    0.863    >= 0.515
command path            3.788    3.770    3.973    4.025    <= 6.75
toggle path             1.103    1.103    1.103    1.103    <= 2.625
clk_sram in MHz         290.02   268.67   341.53   279.80   >= 133.33
======================= ======== ======== ======== ======== ==========

Every bound of this section is met on the four seeds, and the address eye
gives 0.875 ns setup and 1.875 ns hold on each, with all 24 cells of each
bank on clk_sram.

The edge of the capture registers is not in the routed data and is covered
by the bank testbench. It calibrates with the read loop 2.65 ns early and the
capture duty cycle at 55 %, 1.225 ns late at 45 %, with the window split by
the start of the sweep and with a capture clock that ignores the steps. It
refuses a window narrowed by 2.9 ns and a loop 8 ns late, which the capture
edge can reach only beyond the capture-to-core transfer.

9.1.9 Clock uncertainty
~~~~~~~~~~~~~~~~~~~~~~~

nextpnr gives the global clock nets no delay and the PLL outputs no jitter.
The core clock must therefore close with 0.68 ns of uncertainty, the
0.375 ns peak-to-peak period jitter (a) of a 66.67 MHz PLL output and the
0.30 ns clock skew (a), that is at 1 / (15 - 0.675) = 69.81 MHz or more in
nextpnr. Hold between registers of one clock must cover the 0.30 ns skew.
The route flow checks both (check_clocks.py). On the four golden seeds of
commit 9d69f24 the core clock reached 78.05 to 83.54 MHz, at least 11.8 %
above that figure, and the worst hold slack was 0.315 ns (runs/pnr-seeds).
A register that feeds a block RAM data input over a very short route can
leave 0.237 ns, which the check fails; it did so on one update-image seed of
that commit (runs/images).

9.2 RGMII
---------

The PHY adds the transmit clock delay and sends receive data without delay,
so RXD and RX_CTL change within 0.5 ns of each RXC edge at its pins
(edge-aligned receive). Both settings are board straps (section 8.2). The
FPGA sends TXC edge-aligned with TXD from ODDRX1F cells on clk_tx. Figures
marked (a) are assumed and must be replaced by the PHY and device data sheet
values or by a board measurement.

9.2.1 Receive capture and training
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

RXC clocks the receive capture itself (section 7.1). RXD[3:0] and RX_CTL each
pass a DELAYF ahead of their IDDRX1F, and all five share one tap setting, so
that the capture edge, which arrives late through the fabric route, the DCCA
and the primary tree, lands inside the bit that the same RXC edge launched.
Counted from the launching RXC edge at the balls, the sampling point is

    s = k x (R + T - r) - N x k x tau

where R is the routed delay from the RXC ball to the DCCA, T the delay of the
DCCA and the primary tree to the IOLOGIC clock pins, r the routed delay of the
data arcs into the IDDRX1F, N the tap count, tau the tap delay and k the
fast-corner factor of section 9.1.2 (1 at the slow corner, 0.6 at the fast
corner). The input buffers of clock and data cancel. The window for s is
derived in the following table.

=================================================== =================
Item                                                ns
=================================================== =================
PHY launch skew, data to RXC                        0.50 (a)
board skew, RXD and RX_CTL to RXC                   0.10 (a)
shortest half period, 45 % duty at 8 ns             3.60 (a)
IDDRX1F setup, hold (Trellis database)              0.353, 0.215
earliest s, 0.50 + 0.10 + k x 0.353                 0.953 (k = 1)
latest s, 3.60 - 0.50 - 0.10 - k x 0.215            2.785 (k = 1)
=================================================== =================

The duty cycle shortens only the end of each bit, because both capture edges
follow RXC. T is not modelled by nextpnr, which gives every primary clock arc
zero delay, and is taken as 2.285 +- 0.40 ns (a) from the input register hold
time of the ECP5 and ECP5-5G Family Data Sheet (3.0 ns at speed grade 7 for a
clock ball on the primary network without PLL), plus the 0.9 ns data input
buffer, less the 0.215 ns IDDRX1F hold, the 0.9 ns clock input buffer and
about 0.5 ns (a) of dedicated clock-ball route that RXC does not use. The tap
delay of 25 ps (a) at the slow corner is that of the ECP5 and ECP5-5G
High-Speed I/O Interface technical note.

Because R changes with every route and T and the corner are not known, N is
found at run time. After every rx reset ends, at power-up and at each
link-up, the training sequencer (fmi_rx_train) loads the delay cells with tap
4 and judges the frames that arrive, then steps the taps up by 8 to the next
of 16 positions (taps 4 to 124). A frame passes when it has preamble and
SFD, no RX_ER, at least 64 bytes after the SFD and a good FCS, whatever
its addresses. Any other frame is a fail, a frame that the host sent with a
bad FCS included. A position passes after two passing frames and fails
at the first failing frame. Only frames that start while a position is
judged count. The sweep ends at the last position, or at the first failing
position after a run of at least 6 passing positions. The taps then move to
the centre of the longest passing run, 4 + 8 x first + 4 x (length - 1), and
the receiver is trained. When no position has passed, the sweep starts again
from tap 4. Training waits for traffic, and a position does not time out.
DELAYF takes one tap step per four rx cycles, with MOVE high for two of them.

Frames that pass during training are delivered as usual, because they are
valid, and failing frames are dropped and counted as before. The frames lost
per training are given in the following table.

================================================ ================
Cause                                            Frames, at most
================================================ ================
failing frame of each failed position            15
frame that starts during a step of 8 taps        15
frames cut by the centring move, up to 3.84 us   6
per training                                     36
================================================ ================

A frame that starts during a step is received at moving taps, and one
minimum frame with its gap (672 ns) can start during each 256 ns step. With
the host keeping one frame outstanding, only the failed positions cost a
frame. A sweep that finds no passing position loses every frame that
arrives during it.

The trained tap, the run length and the flags are read in RX_TRAINING, and
STATUS bit 6 is set when the receiver is trained on a run of at least 6
positions (Interface Specification, section 3.2). The fault light is on
while that bit is clear, during training and whenever no run or only a short
run was found.

9.2.2 Trainable range and residual budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The taps must be able to centre s on every build at both corners. For the
route of each seed, scripts/check_rx_timing.py computes the centring tap
N = (k x (R + T - r) - centre) / (k x tau) at k = 1 and 0.6, with T at 1.885,
2.285 and 2.685 ns, and fails unless N lies within 8 to 119, 8 taps inside the
range on each side. It then predicts the passing positions on all five data
balls, requires at least 6 of them, and takes the trained tap as the centre
of the run. After training, the residual terms of the following table must
fit between the trained sample and the nearer end of the window with 0.10 ns
to spare. The tap quantization and the end of a run clipped by the tap range
are included, because the margin is measured from the trained tap itself.

=================================================== ===================
Residual term                                       ns
=================================================== ===================
drift of s after training, 10 % of s                0.20 (a) at s = 2.0
clock fall against rise, falling-edge nibble        0.10 (a)
input buffer mismatch, half of 0.857 to 0.940       0.042
required margin to the nearer window end            0.44
=================================================== ===================

The figures for the committed test case of the check (R = 2.282 ns and
r = 0.150 ns, from the seed-1 route of the fixed-delay design) are given in
the following table.

============= ======== ============= ======== ============== ===============
Corner        T (ns)   Centring tap  Passing  Trained tap    Margin (ns)
============= ======== ============= ======== ============== ===============
slow          1.885    85.9          9        84             0.868
slow          2.285    101.9         8        96             0.768
slow          2.685    117.9         6        104            0.568
fast          1.885    37.9          13       52             0.818
fast          2.285    53.9          15       60             0.938
fast          2.685    69.9          16       64             0.941
============= ======== ============= ======== ============== ===============

At the slow corner with T at 2.685 ns, R may grow by only 0.03 ns before the
centring tap leaves the 8-tap margin, and the run is then exactly 6
positions, so the check must run on every seed and on the update image. The check also bounds hold of every IDDRX1F output into
the rx fabric at the fast corner, 0.6 x (0.318 ns clock-to-output plus the
shortest routed arc) against the 0.268 ns register hold plus 0.30 ns (a)
primary clock skew, and setup at the slow corner against one rx period, and
it fails when an arc is missing, when a capture cell is not clocked from the
RXC DCCA or the DCCA is not on the bottom-centre site.

If the PHY receive delay is strapped on, the data is valid 1.0 ns (a) either
side of each RXC edge. At the slow corner no position passes, so the receiver
stays untrained and the fault light stays on. At the fast corner up to 3
positions can pass at the top of the range, and the receiver is trained but
flagged narrow (RX_TRAINING bit 1), with STATUS bit 6 clear and the fault
light on. The check fails a route on which 6 or more positions would pass in
this mode.

9.2.3 Verification
~~~~~~~~~~~~~~~~~~

The DCCA model delays RXC by 4.33 ns, R + T - r with T at 2.20 ns, and the DELAYF
model by 25 ps per tap. The sequencer testbench (make unit-rx) launches
frames with a uniform jitter of +-0.5 ns and sweeps the launch offset from
-3.0 to +4.2 ns in 50 ps steps. Every offset with a position that passes at
the worst jitter trained within two positions of the tap that the model
predicts, and every offset where no position can pass stayed untrained with
the sweep-failed flag set. The pin-level testbench (make sim-rx-window) does
the same through the device pins for nine cases, among them both ends of the
trainable range, 45 and 55 % duty, two offsets outside the range and the
PHY receive delay left on. make sim-rx-sweep runs the 50 ps sweep at the
pins outside CI, from -2.6 to +3.9 ns. Of its 132 offsets, 110 trained
within two positions of the predicted tap, 2 stayed untrained as predicted
and 20 lay at the edge of the range, where either outcome is accepted
(runs/rx-window, commit e4246ec).

9.2.4 Transmit
~~~~~~~~~~~~~~

With the PHY delaying TXC, the FPGA must hold TXD and TX_CTL within 0.5 ns of
TXC at its pins (edge-aligned transmit skew). The transmit budget is given in
the following table.

=============================================== ==========
Item                                            ns
=============================================== ==========
allowed skew TXD to TXC at the pins             0.50 (a)
ODDRX1F output skew within bank 4               -0.25 (a)
board skew TXD to TXC                           -0.10 (a)
margin                                          0.15
=============================================== ==========

9.3 QSPI flash
--------------

The flash clock is the ctrl clock divided by two (25 MHz, 40 ns). The engine
changes D0 and CS on the edge that takes SCK low and samples input data on
the next edge that takes SCK low, one full SCK period after the flash
launched it. The budget is given in the following table. Figures marked (a)
are assumed and must be confirmed against the flash data sheet and the routed
design.

=================================================== ========= ==========
Item                                                ns        Source
=================================================== ========= ==========
write setup, half period                            20.0
skew between CCLK and D0 outputs                    -5.0      (a)
flash input setup                                   -3.0      (a)
write margin                                        12.0
read, full period from launching to sampling edge   40.0
fabric to CCLK pin through USRMCLK                  -10.0     (a)
flash clock to output valid                         -8.0      (a)
board, pad and route to the sampling register       -6.0      (a)
register setup                                      -0.5
read margin                                         15.5
read hold, CCLK delay plus flash output hold        > 2.0     (a)
CS setup and hold around SCK                        20.0
CS high between commands                            100.0
=================================================== ========= ==========

9.4 MDIO
--------

MDC has a period of 480 ns against the 400 ns minimum. MDIO is changed on the
falling edge of MDC, 240 ns before the PHY samples it. The PHY drives read
data up to 300 ns after a rising edge of MDC. The master uses the value
synchronized two ctrl cycles before the next rising edge, 420 ns after the
launching edge, which leaves 120 ns. After every frame the master leaves the
line released for two bit times (960 ns), because the PHY may still drive the
last data bit for 300 ns. The MDIO pins are treated as asynchronous to the
ctrl clock and need no constraint.

10 Errors and ECC Behaviour
===========================

10.1 Index lines
----------------

Every line read, by a lane or by the loader, is decoded as in section 2.3.
The outcome of each kind of error is given in the following table.

=================================== =========================================================
Error                               Outcome
=================================== =========================================================
single bit in data or check bits    corrected, counted once per word in CORRECTED_A or _B,
                                    result unchanged
two bits in one word                uncorrectable, the line is flagged
error in the coded address bits     uncorrectable (even, non-zero syndrome)
upper address bits (19..5)          tag mismatch after correction, uncorrectable
flagged line in a whole-read step   WHOLE_ECC, no interval, no seed searched
flagged line in a seed step         ECC for that seed, no interval, the next seed is searched
flagged line in the LOAD_CLOSE scan status 4, INDEX_VALID stays clear
=================================== =========================================================

A flagged line is counted once in UNCORRECTABLE_A or _B and never yields an
interval. An error in the coded address bits together with one data bit error
is beyond SECDED and is miscorrected in about 55 % of cases, and such a line
can yield a wrong interval. Line corrections found by the scan are counted
like those of the lanes. Self-test reads are compared raw and counted only in
SELFTEST_ERRORS_A and _B (section 5.7.4).

10.2 Frames
-----------

A frame with a bad FCS or RX_ER is dropped and counted in RX_CRC_ERRORS.
Frames that are not for the card, or have a bad header, length or type, are
dropped and counted in RX_DROP_OTHER, and a good frame that meets a full FIFO
in RX_DROP_FIFO. None of them is answered. A READ_BATCH that is not well
formed is counted in FRAME_UNKNOWN and leaves T_latest alone. A read record
that fails its own checks gives an INVALID result. Register, load and flash
frames with a bad header or body are answered with status 2 as far as their
header allows (sections 4.6, 4.8 and 4.9).

10.3 Transmit losses
--------------------

Result and reply frames are never dropped inside the core. The transmitter
drops whole frames while link_up is low or no peer has been learned and
counts them in TX_DROP_LINK. A tx reset discards the frames not yet sent
whole and counts them in TX_DISCARD_RESET, so the host can match the count
against the missing frame numbers. A lost result frame shows as a gap in the
result frame numbers, and the host sends those reads again.

11 Boot and Field Update
========================

11.1 Flash map
--------------

The flash holds a golden image at offset 0 and an update image in a fixed
slot. It is at least 64 Mbit with three-byte addresses. The map is given in
the following table.

================== ============= ==========================================
Address            Size          Contents
================== ============= ==========================================
0x000000           4 MiB         golden image, never written by the card
0x400000           4 MiB - 8 KiB update image
0x7FE000           16 bytes      update header
0x7FE100           12 bytes      boot log
0x7FFF00           256 bytes     fall-back jump table, never written by the
                                 card
================== ============= ==========================================

The two bitstreams are built from one tree by ``make images`` and differ in
the IMAGE parameter of fmi_top and in the fields set when they are packed,
as given in the following table. USERCODE is "FMI" followed by the IMAGE
value and can be read over JTAG without configuring the device.

====== ===== ============ ========== ==================================
Image  IMAGE Boot address USERCODE   Packed with
====== ===== ============ ========== ==================================
golden 0     0x400000     0x464D4900 ecppack --bootaddr 0x400000
update 1     0x000000     0x464D4901 ecppack --bootaddr 0
====== ===== ============ ========== ==================================

PROGRAMN loads the image at the boot address of the running bitstream, so it
loads the update image from the golden image and the golden image from the
update image. The boot address is fixed when the golden image is packed, not
when the card decides to hand over. A PROGRAMN pulse or a JTAG REFRESH from
outside the card while the golden image runs therefore loads the update slot
without the header, CRC and attempt checks of section 11.2. PROGRAMN must be
driven by the card alone on this board, and a programmer gives REFRESH only
after it has written the flash. If the slot then holds no valid bitstream
(blank, interrupted or corrupt), its configuration fails and the device falls
back to the golden image through the jump table. A valid bitstream in the
slot, also one that has used up its attempts, configures and runs as the
update image until its REBOOT key returns to the golden image.

The jump table is written at board production and has the layout that the
Project Trellis tool ecpmulti writes for a golden image: 16 bytes of FFh, the
preamble FFFFBDB3h, 4 bytes of FFh, command 22h with control register 0
cleared, then command 7Eh with three zero bytes, the read command 03h and
the three-byte address 000000h. The rest of the 256 bytes is FFh. The card never erases or programs
the sector at 0x7FF000 (section 4.9). That the device reads this table after
a failed configuration is taken from the ECP5 sysCONFIG usage guide as
Project Trellis applies it. The hand-over, the fall-back and the table are
assumed, not tested on hardware.

The flash protection bits are set at board production, like the quad enable
bit, to cover 0x000000 to 0x3FFFFF (TB = 1, BP2 to BP0 = 110 and SEC = 0 on a
W25Q64JV). The card does not write them, because their layout differs
between vendors and on some parts the top or bottom selection is one-time
programmable, so a write made for another part could protect the wrong half
for good. The address check of section 4.9 refuses golden-region writes in
any case.

The header is given in the following table. Words are big-endian.

======= ================ ====================================================
Bytes   Field            Value
======= ================ ====================================================
0..3    magic            0x464D4955
4..7    length           image length in bytes, 1 to 0x3FE000
8..11   image CRC        CRC-32 of the image bytes
12..15  header CRC       CRC-32 of bytes 0 to 11
======= ================ ====================================================

CRC-32 is the reflected polynomial 0xEDB88320 with initial value 0xFFFFFFFF
and a final inversion, as in zlib. The boot log is given in the following
table. Log bits are only ever programmed from 1 to 0.

======= ================ ====================================================
Bytes   Field            Meaning
======= ================ ====================================================
0..3    confirm          confirmed when any bit is 0
4..11   attempt bits     one bit per hand-over before confirmation, taken
                         from bit 0 of byte 4 upwards
======= ================ ====================================================

11.2 Boot
---------

At power-on the golden image waits until the flash reports that it is not
busy, because a global reset does not reach the flash and an erase may still
be running. It then reads the header and the boot log, and when the header is
valid it computes the image CRC with quad reads. The header is valid when its
magic and header CRC match and its length is in range. The golden image then
hands over when the header is valid, the image CRC matches and either of the
following holds:

* the log is confirmed, or
* fewer than three attempt bits are programmed and a free attempt bit remains.

In the second case it first programs the lowest free attempt bit and reads it
back, and it stops if the bit did not take. Before the hand-over it sends 66h
and 99h to return the flash to plain SPI read mode, waits 4,096 ctrl cycles
(82 us) and then holds programn_n low. When the rule does not allow a
hand-over the golden image stays and serves the host. A confirmed image costs
no flash write at power-on.

The update image reads the log at power-on. If it is not confirmed, it
programs byte 0 of the log to 00h once its first reply has been accepted on
the reply stream, and reads it back. One confirmation therefore keeps an image
valid until its header sector is erased, and a power cycle without the host
does not disable a good update. Before its first confirmation an image gets
three attempts. An image that configures but has not yet met the host
survives two power cycles without it, while a well-formed image that cannot
configure is tried three times in a row and then left. The RETRY key in the
golden image runs the whole check again with the attempt limit lifted for
that run. It spends one attempt bit, so the 64 bits allow 61 retries before
the header sector has to be rewritten. The REBOOT key in the update image
resets the flash and drives PROGRAMN, which loads the golden image. The keys
and the boot status bits are given in the Interface Specification, section
3.2.

11.3 Field update
-----------------

An update is written by the host in the following order, and can be
interrupted at any point:

1. erase the header sector at 0x7FE000, which also erases the log,
2. erase the image area, by sectors from 0x7F0000 because a block erase
   there would reach the jump table sector and is refused,
3. program the image,
4. program the 16-byte header.

Until step 4 is complete the header is blank or its CRC fails, so the golden
image stays. The card can be updated from either image. From the update
image, REBOOT then starts the golden image, which checks the new header.

The flash engine uses the commands 06h write enable, 02h page program, 20h
sector erase, D8h block erase, 05h status poll, 9Fh identification, 6Bh quad
output read (or 0Bh fast read when FLASH_CONFIG bit 0 is clear), and 66h with
99h for the reset before a hand-over. Quad reads assume that the quad enable
bit of the flash is set at board production. D2 and D3 are driven high (write
protect and hold inactive) during every single-line transfer, so the
single-line commands work with the bit clear.

The field upgrade adds reseeding of repetitive seeds inside the seed lanes,
within a tenth more logic, at the same clocks, pins and rate, and is shipped
through the update slot.

12 Derived Sizes
================

12.1 Line rate
--------------

SRAM runs at 133.33 MHz and a 144-bit line takes two SRAM cycles, so each
bank gives one line per core cycle, 66.67 million lines per second, and the
two banks 133.33 million. The target of 85 million lines per second is
63.75 % of that. The requirements' figure of 93 million lines per second at
70 % efficiency is 0.7 x 133.33 million. In search mode the banks issue only
reads, the DQ bus never turns round, and the work-conserving arbiter gives a
lone lane every cycle, so the rate runs of section 14.3 reach 99.3 % to
99.9 % of the two-bank cap.

12.2 Lines and reads per second
-------------------------------

A read of length L takes L - 7 steps in its whole-read search and k - 7 in
each of seeds 0 and 1, one or two lines per step. A 150-base read that needs
two lines on every step therefore reads 2 x 143 = 286 lines for the whole
read and 2 x 2 x 43 = 172 for seeds 0 and 1, 458 in all, or 185,600 reads per
second at 85 million lines per second. The requirements count the third seed
as well, 286 + 258 = 544 lines, which gives at least 156,000 reads per
second. The design takes seed 2 from the whole-read search (section 3.2), so
544 lines is never reached, and the requirements' 156,000 reads per second
stays the committed minimum.

In the update image a read admitted with R of 1 or more can add retries
(section 3.5). One retry reads at most 10 lines, a seed at most 40 and a read
at most 80. The worst 150-base read then reads 286 + 172 + 80 = 538 lines,
which gives 157,993 reads per second at 85 million lines per second, still
above the requirements' minimum.

The peak read rate comes from the cheapest read, a 75-base exact match of
72.8 lines on average (section 13.6), which gives 1.17 million reads per
second at 85 million lines per second. Intake parsing, dispatch, result
release and the transmit path are therefore sized for 1.2 million reads per
second, one read every 55 core cycles. A 75-base record is 28 bytes, so the
input at that rate is 33.6 MB/s, and at the requirements' minimum of 156,000
reads per second of 150-base records (48 bytes) it is 7.5 MB/s. The
requirements give about 7.3 MB/s for the latter.

Results at 1.2 million records of 32 bytes per second in frames of 45
records are 26,700 frames of 1,448 payload bytes per second. On the wire each
takes 1,514 byte times with preamble and gap, so results use 40.4 MB/s, 32 %
of the 125 MB/s link. Long records of 48 bytes go 30 to a frame of the same
length, 40,000 frames per second at the same read rate, which use 60.6 MB/s,
48 % of the link. The builder is then busy 22 % of the time (section 5.6.3).

12.3 Buffers and contexts
-------------------------

The sizes of the buffers and the reasons for them are given in the following
table.

==================== =========== =====================================================
Buffer               Size        Reason
==================== =========== =====================================================
lane contexts        32 per lane the step loop is 19 cycles, so 19 contexts keep a
                                 lane requesting every cycle, and 13 more cover
                                 two-line steps and grants lost to the other lane
reorder buffer       256 slots   covers the 128 lane contexts, the reads between
                                 intake and lanes and the spread of completion
                                 times. The rate runs used 110.8 on average
input buffer         16,384      1.95 ms of input at 1.2 million 75-base reads per
                     words       second, 2,340 75-base or 1,365 150-base records
rx to core FIFO      8 KiB       five full frames. The intake drains 66.7 M words/s
                                 against the link's 31.25 M, so the FIFO fills only
                                 while the intake stalls
rx to ctrl FIFO      2 KiB       one full frame, register and flash frames are
                                 acknowledged
core to tx FIFO      4 KiB       two result frames of 363 words, so one is written
                                 while one is sent (12.1 us on the wire against
                                 37.5 us between frames at the peak rate)
ctrl to tx FIFO      2 KiB       one full reply
==================== =========== =====================================================

The index uses 1,000,001 of the 1,048,576 lines for 32 x 10^6 bases, that is
2,000,002 of the 2,097,152 words of each bank and 489 of the 512 superblocks.

12.4 Block RAM and logic
------------------------

The logic and block RAM of each unit are counted by ``make unit-table``
(scripts/unit_table.py) in the netlist of the whole design that goes into
place and route, from yosys synth_ecp5 -nowidelut on fmi_top. Every LUT4,
carry cell (CCU2C), distributed RAM cell (TRELLIS_DPR16X4), flip-flop and
DP16KD is given to the unit whose instance holds it by its hierarchical name.
A cell that synthesis named after a wire between units goes to the unit
whose output port drives that wire, or to the cell that it feeds, and the
table fails when any cell is left without a unit. The block RAM of each unit
is given in the following table against the requirements' estimate.

================================= =========== ========= ===================================
Unit                              Estimate    Design    Contents
================================= =========== ========= ===================================
Ethernet MAC and register bus     10          9         8 frame FIFOs, 1 in the control unit
Read intake and dispatch          8           42        32 input buffer, 10 base store
Shared tables                     72          51        48 jump table, 3 superblock table
Bank controller, 2                8           0
Whole-read lane, 2                20          12        handoff descriptors
Seed lane, 2                      20          0
Result assembly                   10          7         1 id store, 6 result store
Index loader and self-test        2           0
Total                             150         121       of 208
================================= =========== ========= ===================================

The input buffer of section 4.5 alone takes four times the requirements'
estimate for the intake, and the tables take less than estimated because
2K x 9 mode packs the jump table into 48 blocks. The requirements' total of
150 blocks stays the budget, and the design is 29 blocks below it.

The logic of each unit is given in the following table against the
requirements' estimate in LUT4, from the run of commit 9d69f24
(runs/unit-table). A LUT4 site is what the cells occupy, one per LUT4, two
per CCU2C and four per TRELLIS_DPR16X4.

================================= =========== ============== ==============
Unit                              Estimate    LUT4 sites     Flip-flops
================================= =========== ============== ==============
Ethernet MAC and register bus     4,000       7,725          6,061
Read intake and dispatch          2,500       1,595          1,240
Shared tables                     1,200       1,262          165
Bank controller, A and B          2,200 each  1,134, 1,106   1,587 each
Whole-read lane, A and B          7,000 each  2,469, 2,444   1,885 each
Seed lane, A and B                7,500 each  3,590, 3,692   2,206 each
Result assembly                   3,000       2,105          1,246
Index loader and self-test        1,000       1,589          974
Clocks and top-level wiring       none        34             11
Total                             45,100      28,745         21,053
================================= =========== ============== ==============

The first row holds the Ethernet unit (3,926 sites), the control unit with
its flash, boot and MDIO logic (2,081), the core register file with its
counters (1,694) and the reset generation and training crossing (24). The
netlist holds 19,497 LUT4, 3,080 CCU2C, 772 TRELLIS_DPR16X4, 21,053
flip-flops and 121 DP16KD. Packing adds route-through LUTs, so the routed
seeds report about 32,400 TRELLIS_COMB of the 83,640 in the device
(runs/pnr-seeds). The design stays below the requirements' total of 45,100,
while the first row and the loader are above their estimates.

The figures above are those of the golden image. ``make unit-table`` also
counts the update image, synthesized from the same tree with IMAGE = 1, and
compares the two netlists unit by unit (scripts/unit_table.py --compare). The
upgrade may grow the design by a tenth of the design at commit 9d69f24, so the
comparison fails when the update image exceeds 31,619 LUT4 sites, 23,158
flip-flops or 133 DP16KD in total. The estimate of what the upgrade adds is
given in the Field Upgrade, section 7.1. The update image's figures for the
units that the upgrade changes are given in the following table, from
the run record Release 1.1 (runs/release-1.1), at commit 3ad49b7.

================================= ===================== ===================== =====================
Unit                              LUT4 sites            Flip-flops            DP16KD
================================= ===================== ===================== =====================
Ethernet MAC and register bus     7,751                 6,171                 9
Read intake and dispatch          1,766                 1,254                 42
Whole-read lane, A and B          4,857                 3,770                 12
Seed lane, A and B                8,654                 5,144                 4
Result assembly                   2,519                 1,727                 10
Total, update image               30,747                22,486                128
Total, golden image, same commit  28,732                21,187                121
Budget, 9d69f24 and a tenth       31,619                23,158                133
================================= ===================== ===================== =====================

The first row holds the core register file with RESEED and its two counters,
and the control unit with IMAGE bit 1.

13 Reference Model and Workloads
================================

13.1 Model
----------

The reference model is the Python package fmimodel. It builds the index from
a synthetic genome, writes the SRAM and table images, makes workloads and
predicts every result record bit for bit, line count included. It follows
sections 2 to 6 and is the source of every expected value in the testbenches.
It needs Python 3.11, numpy and pydivsufsort, at the versions pinned in
model/requirements.txt, and runs as ``python3 -m fmimodel`` with model/ on
PYTHONPATH. Its commands are given in the following table.

=========== ====================================================================
Command     Action
=========== ====================================================================
build       make the genome, text and index, write the arrays and images
workload    write a read set of one kind from a seed
predict     write the result of every read and print the mapping rates
stats       print the mapping rates of a prediction file
check       run the self-consistency checks on a fresh or a built index
=========== ====================================================================

A full-size index is built by
``python3 -m fmimodel build --genome-bases 16000000 --seed 1 --out DIR``,
which gives n = 32,000,000. The CI index uses ``--genome-bases 50000
--seed 1`` (n = 100,000, 3,126 lines). The prediction command takes
``--rep-limit`` for REP_LIMIT, 64 unless set, and ``--bad-lines`` for the
lines whose reads are to be treated as uncorrectable.

13.2 Synthetic genome
---------------------

The genome is drawn base by base, uniformly and independently, from a
generator seeded by the build seed. Repeat families are then planted at
random positions, copies never overlapping. Each family has a random
consensus. Each copy is a mutated consensus, with every base substituted at
the family's divergence, and is inserted in either orientation with equal
probability. A tandem copy is an array of units, each unit mutated on its
own. The families at 16,000,000 bases are given in the following table.

=========== ======= ======= ======== ========== ==========
Family      Unit    Copies  Units    Divergence Bases
=========== ======= ======= ======== ========== ==========
operon      5,000   8       1        0.1 %      40,000
insertion   1,300   40      1        1 %        52,000
dispersed   200     1,000   1        3 %        200,000
exact       120     300     1        0          36,000
tandem      30      50      40       1 %        60,000
=========== ======= ======= ======== ========== ==========

The families take 388,000 bases, 2.4 % of the genome. For a shorter genome
the copy count is scaled by its length over 16,000,000 and rounded, with at
least two copies per family, and a genome whose repeats would exceed half its
length is refused. The text is the genome followed by its reverse complement.

13.3 Index build and images
---------------------------

The suffix array of the text is computed by divsufsort and the sentinel
suffix is placed first. BWT position i holds the base before suffix SA[i],
and the position whose suffix starts the text holds the sentinel. Lines,
check bits and tables then follow sections 2.2 to 2.4. The jump table is
taken from the suffix array by grouping suffixes on their first seven bases.
The build writes index.json and settings.json (settings, line count,
load-close checksum), the arrays as .npy files and the three images.

The images are read with $readmemh. Each starts with one comment line naming
its generator and then holds one entry per line in address order from zero,
in lower-case hexadecimal without a prefix. The formats are given in the
following table.

=========== ====== ========== ============================================
Image       Digits Entries    Entry
=========== ====== ========== ============================================
sram.hex    18     2 x lines  {check[7:0], data[63:0]} of word address a
jump.hex    13     16,384     {top[25:0], bot[25:0]}
super.hex   7      2,048      count in bits 25..0
=========== ====== ========== ============================================

Only the loaded lines, 0 to ceil((n + 1) / 32) - 1, are in sram.hex.

13.4 Workloads
--------------

Every workload is deterministic from its seed and the genome. A read is
drawn from a uniform position of the genome and taken from the reverse
strand with probability one half. The kinds are given in the following
table.

=========== ====================================================================
Kind        Reads
=========== ====================================================================
mixed       lengths uniform in 75 to 150, mixed sources and changes below
exact75     75 bases, exact
exact150    150 bases, exact
lengths     every length 75 to 150 in nine variants, in order
repeats     as mixed, every read from the middle of a planted repeat copy
=========== ====================================================================

In the mixed kind 2 % of the reads are random sequence, 10 % are drawn across
the middle of a planted repeat copy and the rest from the whole genome. Then
30 % of the reads receive 1, 2 or 3 substitutions (equally likely) at
distinct random positions, and 5 % receive one N. Half of those N are placed
at a seed edge (0, k - 1, k, 2k - 1, 2k or L - 1) and half at a random
position. The nine variants of the lengths kind are the exact read, one
substitution at k - 1, k, 2k - 1 or 2k, and one N at the same four
positions. The repeats kind takes the substitutions and N of the mixed kind,
but draws every read across the middle of a repeat copy, so that every
outcome of reseeding occurs (Field Upgrade, section 8.1). A read file has one
comment line naming its generator, then one read per line with the id, the
bases and the origin separated by tabs.

13.5 Predictions and mapping classes
------------------------------------

A prediction file has two comment lines, then one line per read with the read
id, the status in four hexadecimal digits, the lines and the top and bot of
slots 0, 1 and 2, separated by spaces. A read is counted in exactly one
mapping class. A read with WHOLE set is mapped whole. Otherwise it is seeded
when a slot holds an interval without REP, repetitive when every slot
interval has REP, and unmapped when no slot holds an interval. Reads with
WHOLE_ECC or INVALID are counted apart.

For the update image the prediction command takes ``--reseed-retries R``, 0
to 4 and 0 unless set (Field Upgrade, section 8.1). With R = 0 the file is
the one above, bit for bit. With R of 1 or more each line has 13 fields, the
nine above followed by bytes 32 to 47 of the long record (Field Upgrade,
section 3.1) as four words of eight hexadecimal digits, and the lines include
the retry steps. The mapping classes are taken from the first nine fields
only. The stats command reads either kind of file. Given ``--index DIR`` and
``--reads FILE`` with a long file, it also gives the origin counts of the
Field Upgrade, section 8.1.

The check command confirms the following on a fresh 80,000-base text or, by
sampling a million positions, on a built index:

* occ(x, i) by the line rule of section 2.5, with the top and the bot line
  choice, equals a running count of the BWT with the sentinel excluded,
* every jump entry equals seven backward steps from [0, n + 1),
* every line decodes clean with its tag,
* the vector checksum equals a plain rotate-XOR loop,
* every single error in data or check bits is corrected, every double error
  and every non-zero address error is uncorrectable,
* string searches give exactly the occurrences found by scanning the text,
  and the lockstep search equals a scalar search in interval and lines,
* read results equal separate searches of the whole read and of each seed.

13.6 Measured workloads
-----------------------

The lines per read measured by the model on the full index are given in the
following table, with the read rate they give at 85 million lines per second.

=========== ========= ============= ========== ================
Workload    Reads     Mean lines    Max lines  Reads per second
=========== ========= ============= ========== ================
exact75     10,000    72.8          136        1,167,000
exact150    10,000    148.0         286        574,000
mixed       100,000   105.3         367        807,000
=========== ========= ============= ========== ================

The mixed workload at REP_LIMIT = 64 maps 65.7 % of its reads whole, 30.3 %
by seeds, 0.7 % to repetitive seeds only, and leaves 3.4 % unmapped.

14 Verification and Flow
========================

14.1 Unit testbenches
---------------------

Every unit has a self-checking testbench under tb/unit, run by ``make unit``.
Each unit testbench is also run on planted faults of its own, every one of
which must make it fail. ``make unit-mutants`` runs the sets of the loader,
Ethernet, lane and intake benches in CI, and ``make mutants-full`` adds the longer sets of
the bank, result and ctrl benches outside CI. The benches are given in the
following table.

=========== ======================================================================
Unit        Main cases
=========== ======================================================================
bank        tb_bank: arbitration with one idle lane and both busy, random traffic
            against a cycle-exact scoreboard, every single, double and coded
            address error, stuck and XOR address pins, tag mismatch, maintenance
            writes and reads with turnaround, mode changes. Capture calibration
            with the read loop 2.65 ns early and capture duty 55 %
            (tb_bank_early), 1.225 ns late and duty 45 % (tb_bank_late), a window
            split by the start of the sweep (tb_bank_wrap), a capture clock that
            ignores the steps (tb_bank_fixed), drift with periodic calibration
            (tb_bank_drift), and an SRAM tCO of 7.1 ns (tb_bank_narrow) and a
            loop 8 ns late (tb_bank_outside), where calibration must fail.
            tb_secded, tb_tables and tb_capture_steps test the SECDED code, the
            tables and the capture phase steps alone
intake      every length with N at the seed edges, INVALID records with the
            result port stalled, frame routing and bad batches, drops in load
            mode and without a valid index, probes and totals across the wrap,
            admission at 256 held reads, a host at the limit filling the buffer
            exactly, the full buffer drained at the peak rate, lanes without
            free contexts, core resets in mid-batch and mid-load-frame, and the
            global reset. With RESEED = 1 also the descriptor bits 214..208 for
            every length at R = 1 to 4, R latched at parse across RESEED writes,
            and reads held at each change of kind with the result unit's empty
            signal falling one and two cycles after the admission decision
lane        both lanes of a half against the model, mixed and plain workloads with
            stalls, uncorrectable lines, repetitive limits 0, 2 and 64, full
            lanes, and an exact 150-base run that must request in 95 % of cycles.
            With RESEED = 1 the mixed and repeats workloads at R = 0, 1 and 4 and
            REP_LIMIT 0, 2 and 64 with stalls and full lanes, directed reads with
            an N in either neighbour and with a first retry step that becomes
            empty, uncorrectable lines in retry steps, a core reset in mid-traffic
            and core resets swept over the life of a retried read (reseed_sweep),
            the repeats workload at REP_LIMIT 0 and R = 4 that must request the
            bank in 70 % of cycles, and the exact 150-base run at R = 4 that must
            request in 95 %
loader      the whole index with stalls against the model images, LOAD_CLOSE
            with wrong and right checksum, 15 malformed frames, single and double
            errors in the scan, self-test behind a scan, stuck bits, clean
            self-test with the core register file, self-test reads marked and
            their failures counted, a close with C(x) and SENTINEL lost to a
            global reset, setting writes after a close and during a scan,
            register requests meeting a core reset
result      frame format, order, credit word, a lone record leaving 255 to 275
            cycles after it is ready, probes, replies of every body size, full
            buffer, 20,000-cycle stall, 90,000 cycles of random traffic with two
            resets on each of three seeds. With RESEED = 1 also long and short
            records from all five writers in every word (reseed_records), frames
            of 30 long records (reseed_frames), tx stalls on every word of a long
            record, words 10 and 11 included (reseed_stall_words), a change of
            kind while the last word of a frame is held (reseed_kind_change), an
            empty RESULT_BATCH on a probe with the level high and frame numbers
            across both types (reseed_probe), and random traffic with the level
            changing and resets (reseed_random)
eth         every receive case with back-pressure, RX_ER, transmit of 1 to 369
            words, full FIFO, rx, tx, core, ctrl and global resets, link down,
            RXC stopped and restarted, with RXC 100 ppm slow and synchronizers
            that resolve a late change at random
ctrl        register access with stalls, the bridge on unrelated clocks, a core
            reset between issue and acknowledge (sequence bit at both values),
            48 requests swept across the end of a core reset, MDIO, flash with
            every refusal of the golden region, RXC absent, each reset alone,
            and the boot cases (blank flash, update interrupted after each of
            its seven writes, bad well-formed image, confirmed update over five
            power cycles, RETRY, REBOOT), in which the update image must read
            IMAGE as 3. tb_recovery: refused, bad and good
            writes and a read meeting a core reset after issue, and the link
            watchdog after a wrong PHY address, polling turned off, a wrong
            speed check and a PHY powered down, a working change kept and a
            cable pull that resets nothing
=========== ======================================================================

The eth testbench runs in Icarus and in Verilator, and each of its planted
faults must make it fail in both. Verilator 5.046 builds it only with C++
output splitting turned off, because it otherwise declares the join state of
a fork in another file than the one that uses it. The loader testbench ends
the run with a failure when no port makes a transfer for 100,000 cycles or
when the run outlasts its time limit, because several of its waits have no
bound of their own.

The intake, lane and result testbenches build their unit with RESEED = 0 and
with RESEED = 1. The intake and result testbenches run their golden cases on
both builds, and the lane testbench runs its mixed case on the RESEED = 1
build with R = 0 (reseed_r0). The longer lane runs (``make -C tb/unit/lane
full``), a core reset at every cycle of a retried read's life among them, run
outside CI. No core register testbench exists, so RESEED and its two
counters are checked only by the top-level and rate testbenches.

In the run record SRAM address eye, calibration and route checks after the
plan review, the bank benches passed 169 checks with none failing, and their
13 planted faults were all caught. No run of the other unit testbenches or
of their planted faults is kept in the run records.

14.2 Top-level testbenches
--------------------------

The core testbench (tb_core) drives fmi_core through its frame streams and
register port, with two SRAM models on its pins. The top testbench (tb_top)
drives fmi_engine through the RGMII pins with a PHY model, the SRAM models, an
MDIO PHY model and a QSPI flash model, with every clock at its real frequency
and RXC 100 ppm slow. RXC and the host clock also wander against the 25 MHz
reference, and so against every PLL clock, by up to 100 ppm on sines of 1.5 ms
and 1.1 ms. Both testbenches build the synchronizers with FMI_CDC_SKEW at
1.5 ns, so that a change that close to an edge is taken old or new at random.
Both share one scripted host and one driver,
tb/top/run.py, which builds the index, writes the host script and the
expected results, runs the simulator and checks its output. The host obeys
the admission limit, repeats register and load frames until answered, probes
when it has no limit and resends reads whose results are lost. At core level
every case loads its index through load frames. At the pins, a case that does
not test the load path (``"backdoor_index": true`` in its case file) takes its
first load of the index from backdoor images of the SRAM lines and tables put
in place at power-up, with its settings, LOAD_CLOSE scan and mode changes
real; a reload after a reset still goes through load frames. Of the pin-level
CI cases, load_mixed on both images, settings_close, power_up,
selftest_counters and reseed_load_drain load through frames, and so do
resets_each and reseed_resets_each, the cases of the four-state runs, since
Icarus reports a backdoor image shorter than the SRAM as a warning. The checker
fails a case on a result that differs from the model, a missing, extra or
out-of-order result, a result for a dropped batch, a wrong reply status or
value, a counter that differs from the model's line trace, a final limit
other than T + 16,384, a RESULT_BATCH of more than 45 records, a malformed
frame, or any error, unparsed line or time-out. A run with ``--mutate N``
corrupts one expected result and must fail.

Every lost read must have a cause. The testbenches log each frame that the
PHY puts on the wire, each frame at the core's rx and tx ports and at the
control unit's reply port, and each reset of a domain with the reads admitted and unreleased
when it rose. The checker (tb/top/reconcile.py) credits each result to the
send that produced it and lets a read be lost only in the following cases:

* its batch was lost on the wire, with a bad FCS, RX_ER, too short, truncated,
  cut by RXC stopping, sent while the cable was out, or on the wire during an
  rx reset,
* its result went out in a RESULT_BATCH that the host never got,
* a core reset that the case makes met it, that is its batch reached the core
  before the reset or was still on its way, and it follows every read whose
  frame was committed before the reset.

A core reset must lose at least the reads in flight when it rose, and no read
taken before a core reset may come out after it. A batch lost on the wire must
not be answered. Frame numbers at the core port start at zero after each core
reset and otherwise count up by one, and the host sees them start again only
across a core reset. Every frame queued for transmit must reach the host, be
lost on a pulled cable, or be counted in TX_DROP_LINK or TX_DISCARD_RESET.
In the cases that send faulty frames, RX_CRC_ERRORS must equal the frames sent
with a bad FCS or RX_ER and RX_DROP_OTHER the runt and truncated ones, and no
runt may be answered. Every RESULT_BATCH limit must lie between the total of the last batch already
answered and the host's running total plus 16,384, and must not fall except
across a core global reset. The resets of each domain after power-up must be
those that the case makes. ``make sim-check`` runs the checker on recorded
good and bad inputs in tests/cases/top/reconcile before the simulations.

In both testbenches a monitor holds the core to section 7.4. Every port that
the core reset holds must stay low while it is asserted, and the intake's
rx_ready, every lane's in_ready and the loader's ld_ready must be high in the
first cycle after it, power-up included. The top testbench also checks that
cmd_ready and rep_valid of the control unit stay low in the ctrl reset and
that cmd_ready is high in the first cycle after it, that no receive FIFO
commit is made after the first rx reset cycle, that TX_CTL is low once a tx
reset has lasted four tx cycles, and that core_tx_ready and ctrl_tx_ready are
low once it has lasted five writer cycles and take a frame held across its end
within five writer cycles, the margin of their synchronizer.

The SRAM model applies the figures of section 9.1.2, scrambles read data
outside its valid window, checks setup and hold, and injects single and double
bit errors, stuck and bridged address bits and address XOR faults. The cases
are given in the following table, each with the finding of the Design Review
of the Engine that it covers.

Both testbenches take clk_core, clk_sram and the two capture clocks from
fmi_clocks and its core PLL model, so every capture step that a bank asks for
passes the step queue and the PHASESEL, PHASEDIR and PHASESTEP ports as on the
device. The read loop of bank A is set 2.0 ns later and that of bank B 3.4 ns
earlier than the nominal loop of section 9.1.4. Both lie within its terms
(1.225 ns later, 2.650 ns earlier) plus the 8 % drift of 0.819 ns, and the
start phase lies outside both windows, so no read is served before a
calibration has found and centred its window. A delay in the testbench can
lengthen the read loop of either bank further while reads are in flight. The
SRAM model and the IDDRX1F model both apply the capture cell's setup and
hold, so the window seen in simulation is 3.581 ns wide, 15.3 phase steps,
centred at +1.09 ns at the nominal loop.

After every calibration the testbenches require a pass, a run of 15 or 16
positions and a phase, counted from the steps that the PLL model took, within
one step of the centre predicted from the read loop and away from the start
phase. calibration_step must equal the steps taken since the count last
restarted. A case also fails when its read loop has moved since the last
calibration of that bank. A loss of lock of the core PLL returns both capture
clocks to their static phase, as a relocked PLL does.

================= ====== ====================================================== ========
Case              Level  Covers                                                 Finding
================= ====== ====================================================== ========
load_mixed        both   index through load frames, settings, LOAD_CLOSE, then
                         400 mixed reads, line counters
short_frames      both   batches of one to three records, gaps in the input
stalls            core   random and long result back-pressure, bank contention  R1
ecc_single        both   single errors in eight busy lines, corrections counted
ecc_double        both   double errors in six lines, in data, data and check    R7
                         bits or check bits, flagged reads and seeds
address_faults    both   stuck bits 6, 11 and 0, bridges 2-9 and 1-3, three-bit R7
                         corruptions of one busy line
lengths           both   every length 75 to 150, changes at the seed edges      R9
n_and_invalid     both   N at and inside seed edges, INVALID records            R13
rep_limit         core   REP_LIMIT changed with reads admitted but unreleased
registers         both   reset values, refusals, read-only and unassigned
                         addresses, settings and checksum registers, at the
                         pins IMAGE, BOOT_STATUS and the boot keys per image
load_mid_traffic  both   load request with reads in flight, early load frames   R5
                         and a C(A) write refused, new index
invalid_index     both   batches dropped at power-up, after an interrupted      R6
                         load and after a wrong checksum
selftest          both   self-test clears INDEX_VALID (full length, not in CI)  R6
core_reset        both   core reset with reads in flight, index kept
global_reset      both   global reset with reads in flight, index reloaded
occupancy         core   host at the admission limit, 256 reads held            R11
rx_reset          top    rx reset with reads in flight, a frame in the first
                         rx cycle after it
tx_reset          top    tx reset with reads in flight, a reply held across its R15
                         end, TX_DISCARD_RESET equals the missing frames
reset_replies     top    RESET writes of tx (four), PHY and global, the last
                         with reads in flight, each answered with status 0
                         and its reset started 128 to 512 ctrl cycles after
                         the reply, no reply discarded or dropped
rxc_stop          top    RXC stopped in mid-frame with reads in flight and      R4
                         restarted, index kept
power_up          top    RXC absent from power-up, 100 ppm fast, ARP reply      R4
crc_errors        top    five batches with a bad FCS, dropped, counted, resent
link_down         top    cable pulled with reads in flight, results dropped
                         and counted or lost on the cable, index kept
core_unlock       top    core PLL lock lost with reads in flight, a register
                         read refused, settings cleared, capture clocks back
                         at their start phase, index recalibrated and reloaded
ctrl_unlock       top    ctrl PLL lock lost with reads in flight, every domain
                         reset, index reloaded
pin_errors        top    truncated, RX_ER, bad-FCS and runt frames between
                         batches, dropped, counted and resent
settings_close    both   global reset, only TEXT_LENGTH written, LOAD_CLOSE
                         answers 3 and batches are dropped until every
                         setting is written and closed again
selftest_counters top    self-test with one flipped bit in bank A, its own
                         counts, CORRECTED and UNCORRECTABLE left at 0
link_watch        top    wrong PHY address written, no frame answered until
                         the link watchdog restores MDIO_CONFIG, index kept
loop_drift        both   read loop of bank B lengthened by 0.8 ns in 25 ps
                         steps with reads in flight, a periodic calibration
                         that moves its phase, results, line counters and
                         ECC counters checked
loop_outside      core   read loop of bank A 8 ns late, beyond the budget,
                         where calibration must fail (a self-test of the
                         check, which passes only on that failure)
rate              core   full-size index by backdoor, line rate                 R1
boot_log          top    update image: confirm byte programmed once after the
                         first reply, none after a global reset, log, golden
                         region and READ_ID read back
image_mismatch    top    update image with IMAGE expected 0 (a self-test of
                         the per-image expectations, which passes only on
                         that failure)
================= ====== ====================================================== ========

The resets are tested as given in the following table. A first-cycle access
is one made in the first cycle of the domain after its reset ends. At the
pins the read side of the rx to core FIFO is itself in the core domain and
offers no word in that cycle, so there the ports' ready signals stand for it.

=============== ============================================ ============================================
Reset           Core testbench                               Top testbench
=============== ============================================ ============================================
core            20 cycles with reads in flight. A            RESET bit 0 with reads in flight. Ready
                CORE_STATUS read and a held batch in the     checked in the first cycle after it, batches
                first cycle after it, status, value and      behind it answered, index kept
                results checked
global          20 cycles with reads in flight. A            RESET bit 3 with reads in flight, answered
                CORE_STATUS read (INDEX_VALID clear) and a   before it starts. The card answers after
                probe in the first cycle after it, the probe the PHY reset, cmd_ready checked in the
                answered                                     first cycle after the ctrl reset,
                                                             INDEX_VALID clear, index reloaded
core PLL unlock as the global reset, which is what the core  lock low for 10 us with reads in flight, a
                sees                                         core register read in it answered with
                                                             status 1, settings cleared, index reloaded
ctrl PLL unlock not applicable                               lock low for 2 us with reads in flight, then
                                                             as the global reset
rx              not applicable                               RESET bit 1 with reads in flight, a register
                                                             read whose SFD is sampled on the first RXC
                                                             edge after it answered once, no read lost
RXC lost        not applicable                               RXC stopped for 40 us in mid-frame with
                                                             reads in flight, only batches on the wire in
                                                             the rx reset lost, frame numbers continue,
                                                             index kept
link lost       not applicable                               cable out for 160 us with reads in flight,
                                                             results dropped and counted or lost on the
                                                             cable, frame numbers continue, index kept
tx              not applicable                               RESET bit 2 twice with reads in flight, each
                                                             answered before it starts, and a reply held
                                                             across the end, taken within five writer
                                                             cycles, every missing frame counted
=============== ============================================ ============================================

A core reset cannot meet a core register write in flight from the pins,
because the control unit runs one register access at a time and the core reset
is itself requested by a register write. That case (R16) is covered by the
ctrl unit testbench.

The CI set at core level holds every core case except selftest and rate. At
the pins it holds load_mixed, power_up, rxc_stop, rx_reset, tx_reset,
reset_replies, crc_errors, link_down, core_reset, global_reset, core_unlock, ctrl_unlock,
pin_errors, short_frames, ecc_single, ecc_double, settings_close,
selftest_counters, link_watch and loop_drift, because the other cases exercise the same
core logic as their core-level runs. The remaining pin-level cases form the
set full. In simulation fmi_engine's power-up timers are shortened to 2,048
ctrl cycles (PHY reset, MDIO poll, RXC stable), the link watchdog to 32,768
ctrl cycles and the self-test to 2^13 words, and the cases of a set run side
by side. RECALIBRATION_CYCLES is passed from fmi_top down to fmi_bank, but
the testbenches keep its default of 2^26, so loop_drift moves the period
timer of bank B to 200 cycles before it falls due, between two core edges,
and the bank's own periodic calibration then follows. The selftest case runs the full March test of 2^21 words outside CI.
No run of it is kept in the run records, so its cycle count is not given.

The update image (IMAGE = 1) is simulated at the pins by a second build of
the top testbench, and its core by a build of the core testbench with
RESEED = 1. Its flash model starts with the boot log of an unconfirmed
attempt, that is confirm bytes FFh and attempt bit 0 programmed (byte 4 FEh).
The CI set of the update image holds load_mixed, registers, boot_log,
image_mismatch and the reseeding cases below, and ``make sim-top`` runs it
side by side with the golden cases. A case runs on the update image only when its case file names sets
for it. Every expectation that depends on the image (IMAGE, BOOT_STATUS and
the status of each boot key) is given per image in the case file, and a case
that has none for the image under test stops the run.

fmi_engine builds the update image's core with RESEED = 1, so the update
image's cases run on the reseeding logic, with R = 0 unless the case file
sets R. A case file can also set the read kind, REP_LIMIT, the outcomes that
must occur, and a RESEED write again after a global reset. The checker reads
RESULT_RESEED frames, compares words 8 to 11 of every long record with the
model, and fails a RESULT_RESEED frame of more than 30 records or without
records. The reseeding cases run on the update image only and are given in
the following table. All of them are in its CI set, and every other case file
except rate names the update image's set update-all, in which it runs with
R = 0.

=================== ===== ============================================================
Case                Level Covers
=================== ===== ============================================================
reseed_mixed        both  400 mixed and 400 repeats reads at R = 4 and REP_LIMIT 1,
                          long records, line, step and retry counters, the outcomes
                          NONE, NARROWED, REPETITIVE, RETRY_EMPTY and BLOCKED
reseed_change       core  RESEED 4, 2 and 0 and REP_LIMIT changed with reads
                          admitted. Reads held at each change of kind and not at a
                          change between 4 and 2, a probe with the long kind in
                          force, frame types and numbers
reseed_ecc          both  double errors in lines that only retry steps read,
                          RETRY_ECC, the interval kept, UNCORRECTABLE counted
reseed_core_reset   both  core reset with retries in flight and with admission held
                          at a change of kind, first-cycle access, RESEED kept
reseed_global_reset both  global reset with retries in flight, RESEED back to 0,
                          32-byte records for the reads sent again
reseed_load_drain   both  load mode requested with retries in flight, every read
                          released and every retry started before it is in force
reseed_core_unlock  top   core PLL lock lost with retries in flight, RESEED written
                          again
reseed_ctrl_unlock  top   ctrl PLL lock lost with retries in flight, RESEED written
                          again
reseed_rx_reset     top   rx reset with retries in flight
reseed_tx_reset     top   tx reset with retries in flight
reseed_link_down    top   cable pulled with retries in flight, results sent or
                          counted, index kept
reseed_resets_each  top   core, rx and tx resets each alone with retries in flight
                          and a global reset, RESEED written again
=================== ===== ============================================================

The checker keeps a copy of the flash content with every write that the host
makes or that the boot logic must make. For either image it fails a case on
a FLASH READ or READ_ID reply body that differs from that copy, a boot log
change other than those predicted, a bit taken from 0 to 1 other than by a
predicted erase, a confirmation of the update image before the control
unit's first reply, program or erase counts of the flash model other than
those predicted, or a number of PROGRAMN pulses other than the hand-overs of
the case. The flash model
itself fails any program or erase below 0x400000.

14.3 Rate runs
--------------

The rate testbench (tb/rate) runs fmi_core in Verilator on the full index,
loaded into the SRAM models and tables by $readmemh, with a real LOAD_CLOSE
scan that must return status 0 and set INDEX_VALID. The host packs reads into
batches under the admission limit and offers words on every cycle, so the rx
stream is not paced to the link. Every record is compared with the model bit
for bit, and the line totals from the ev_line strobes and from LINES_A and
LINES_B must both equal the model's. The window runs from the first admission
to the last release.

The pin-level run (``make -C tb/rate pins``) drives fmi_top in the same way
through the RGMII pins, with a PHY model at 1000 Mb/s, every other clock from
the PLL models and the power-up timers at full length. Its host packs the
mixed workload into 527 READ_BATCH frames of at most 1,472 payload bytes. It
queues a batch once the batch's running total lies within the latest
admission limit that it has taken in, and takes in the limit of each
RESULT_BATCH a fixed turnaround after the frame arrives. The turnaround
(20 us and 1 ms), a probe after 200 us held at the limit, a PHY start of
200 us and RXC at exactly 125 MHz are assumed figures.

The two-line workload (``make -C tb/rate twoline``) takes its reads from the
300 copies of the exact repeat family of the genome, so that every interval
spans at least 300 positions. Half the reads are whole reads of 75 to
120 bases inside one copy. The other half are 150-base reads joined from
three 50-base pieces, whose whole-read search fails at the first joint, so
that seeds 0 and 1 are searched over copy sequence as well. The run must give
STEPS counters equal to the model's step count, with more than half the steps
reading two lines.

The release runs at REP_LIMIT 64, one seed each, are given in the following
table. The core runs of the mixed, exact150 and exact75 workloads were made
at commit 658433c and repeated at db0b9a2 with identical figures, and the
twoline and pin-level runs at d59ef7d.

============ ===== ==== ======= ========= ========= ========= ========= ==========
Run          Level Seed Reads   Lines     Window    Lines per M lines   Reads
                                          cycles    cycle     per s     per s
============ ===== ==== ======= ========= ========= ========= ========= ==========
mixed        core  7    20,000  2,100,353 1,051,639 1.997     133.15    1,267,926
exact150     core  8    5,000   740,230   371,189   1.994     132.95    898,060
exact75      core  9    5,000   364,923   183,744   1.986     132.41    1,814,209
twoline      core  11   5,000   1,099,381 550,949   1.995     133.04    605,047
mixed        pins  7    20,000  2,100,353 1,051,531 1.997     133.17    1,268,056
============ ===== ==== ======= ========= ========= ========= ========= ==========

Every run had zero mismatches. In the twoline run 549,616 of the 549,765 steps
(99.97 %) read two lines, against 11.20 % in the mixed run, and the line rate
stayed at the two-bank cap while the read rate halved. At the pins both
turnarounds gave the same schedule to the cycle, and the rate in the steady
window, from the release of read 2,000 to that of read 18,000, was
133.34 million lines per second. The least input buffer fill in that window
was 14,969 words at 20 us and 3,102 words at 1 ms. The receive wire was busy
40 % of the time and the transmit wire 38 %.

The input buffer bounds the host turnaround. The core took 12.08 million
record words per second, so the 16,384-word buffer runs dry only when the
turnaround exceeds about 1.34 ms. The target needs 85 / 133.17 of that input,
so a turnaround of up to about 2.1 ms still meets it.

With the arbiter changed to a fixed alternation, the exact 150-base workload
on the CI index falls to 65.62 million lines per second, below the target,
against 129.77 million with the work-conserving arbiter (run record Rate
harness self-check with planted faults, commit 658433c).

The core runs leave out the Ethernet unit and the link pacing. In the
pin-level run the clocks are ideal PLL model outputs and the simulation
primitives model no I/O delay, so neither clock drift nor capture timing is
exercised, and turnarounds between 1 ms and 2.1 ms were not run. In every
run the index is loaded by backdoor and no ECC error, reset or mode change is
applied. No twoline read reaches the worst case of 544 lines, because seed 2
is taken from the whole-read search, and the longest read took 360. The
smoke run on the CI index (``make -C tb/rate smoke``) has no recorded
figures.

The update image's rate runs (``make -C tb/rate reseed``) build the core, or
fmi_top at the pins, with RESEED = 1 and write R = 4 before the first read.
Every long record is compared with the model in all twelve words, and the sum
of RESEEDS_A and RESEEDS_B must equal the model's retries. ``make -C tb/rate
all`` runs them beside the golden runs. The runs are given in the following
table.

========= ===== ==== ======= ========= ====================================================
Run       Level Seed Reads   REP_LIMIT Workload and added check
========= ===== ==== ======= ========= ====================================================
mixed     core  7    20,000  64        the mixed workload
repeats   core  12   5,000   0         every found seed 1 and 2 retried
fillstall core  13   9,600   0         groups of one worst read, retried in full, and
                                       31 random 75-base reads. It fails without a cycle
                                       in which all 256 slots are in use
fillstall core  13   9,600   0         as above with 31 exact 75-base reads, the run of
exact                                  the Field Upgrade, section 8.4, which cannot fill
                                       the buffer (Design Review of the Engine, G2)
worst     core  14   2,000   0         150-base tandem-repeat reads with the most lines
                                       in the model. It fails below 156,000 reads per
                                       second
mixed     pins  7    20,000  64        the mixed workload through RGMII, turnaround
                                       20 us, transmit wire use reported
========= ===== ==== ======= ========= ====================================================

Each run must reach 85 million lines per second with zero mismatches and
report the mean and the largest reorder buffer occupancy. Their figures are
given in the following table, from the run record Release 1.1
(runs/release-1.1).

========= ===== ===================== ===================== ===================== =====================
Run       Level M lines per s         Reads per s           Slots, mean and most  Transmit wire busy
========= ===== ===================== ===================== ===================== =====================
mixed     core  133.15                1,263,346             111.2, 153
repeats   core  132.53                929,056               106.5, 152
fillstall core  106.44                2,257,099             252.2, 256
fillstall core  132.16                1,514,155             183.9, 243
exact
worst     core  133.04                250,572               111.1, 129
mixed     pins  133.15                1,263,350             110.9, 153            54.6 %
========= ===== ===================== ===================== ===================== =====================

14.4 Planted faults and model checking
--------------------------------------

The planted-fault check (``make mutation``, scripts/mutate.py) draws one-line
faults into the committed table tests/cases/mutations/table.txt before any is
run, copies the tree for every row, applies the row's change and runs the
check that the row names, which must fail. The operators cover relations,
logic, constants, held signals and dropped terms in Verilog, moved balls,
changed I/O standards, dropped or scaled FREQUENCY statements and dropped
LOCATE or IOBUF statements in the LPF, and changed figures, comparisons,
connectives, options and conditions in the route-flow check scripts. The
check of an RTL row is the unit testbench of its area, chosen CI cases of
the core or top testbench, or both in turn, and the first stage that fails
catches the row. The unmutated copy must build and pass
every check that a row uses, or no verdict counts. ``make test`` runs the
check after its own self-test on planted tables and recorded outcomes.

A table needs at least three live rows and one in the constraints or flow
settings. Rows are only appended. A row is dropped only when it does not
build or its line is gone, and a row shown to be equivalent stays listed
with its reason while another is drawn. The rows of the committed table are
given in the following table.

========== ===== =================================================================
Status     Rows  Ids and reasons
========== ===== =================================================================
live       16    M001 (LPF), M016 (route-flow check), and M002 to M005, M007 to
                 M012, M014, M015, M017 and M020 (RTL)
dropped    1     M006, because yosys read_verilog aborts on the constant
                 function of fmi_secded.v that writes past its 512-bit result
equivalent 3     M013 and M019, because fmi_engine always overrides the
                 SELFTEST_WORD_BITS default of fmi_core, and M018, because
                 fmi_lane reads SEED_LANE only as a truth value
========== ===== =================================================================

No row is drawn in the files and lines of the following table, because no CI
check judges them. Lines that are built only in simulation are skipped as
well.

====================== =============================================================
Excluded               Reason
====================== =============================================================
rtl/fmi_top.v          device wrapper, simulated by no CI testbench
rtl/fmi_engine.v,      defaults shortened in every simulation
parameter lines
rtl/fmi_cdc_sync.v,    replaced by the skew model in simulation
synthesized branch
scripts/floorplan.py   region placement, read by no CI check
scripts/pnr.sh         place and route options, read by no CI check
====================== =============================================================

A hung fault counts as caught only when a testbench watchdog reports it. A
check killed at its own time limit, or by the time-out of a wrapper, counts
as not caught, so every limit outlasts the watchdog of its testbench. tb_core
and tb_top stop a case at three times its core cycles measured on the
unmutated copy (tests/cases/mutations/lengths.json). A case that is not
listed stops at its own limit, 4,000,000 core cycles unless it sets one. The checker of the top-level testbenches has a
planted fault of its own in the same run. It must pass the unchanged outputs
of one case at each level and fail them with ``--mutate 3``, which corrupts
one expected result. No run of the whole table is kept in the run records,
so its verdicts are not given here.

The ordering, credit and drain rules of result assembly were model-checked in
two Murphi models before its RTL was written (``make model``, rumur with its C
compiled at -O2 -mcx16, two threads, five minutes per model). The messages
model covers the host, loss on both link directions, the input buffer and the
admission limit, two lanes finishing in any order, in-order release and one
core reset. The pipeline model follows the result unit cycle by cycle,
including the store read one word ahead of the fetch and the record
register. Both check ownership, data, order and deadlock. The sizes and the
results at commit db0b9a2 are given in the following table.

=================== =================================================== ============ ============ =======
Model               Sizes                                               States       Rules fired  Time
=================== =================================================== ============ ============ =======
messages            3 slots, 2 lanes, 2 host reads, buffer of 1 word,   6,813,244    47,212,778   117 s
                    batches of 1 read, 1 frame in flight each way,
                    frames of 2 records, totals mod 4
pipeline            3 slots, 2 writers, frames of 2 records of 2 words, 469,992      8,434,560    194 s
                    flush time 2 cycles, reply bodies of 0 or 1 word
=================== =================================================== ============ ============ =======

Both models were cut to run within five minutes. The pipeline model took
194 s, so a heavily loaded machine can time it out, which fails the check.
The messages model leaves out batches of several reads, a batch that does not
fit the free space, a second frame in flight, the global reset and more than
one core reset. The pipeline model leaves out the reset, the arg and sequence
values, three of the five writers and the clamp of reply body sizes. These
are covered by the testbenches. The planted faults of the models (11 of 11
caught) were run after the store read gained its register stage but were not
repeated at db0b9a2.

``make model`` also runs the two models of the field upgrade, reseed_messages
and reseed_pipeline, which check its admission hold and long record. Their
sizes, results and planted faults are given in the Field Upgrade, section 8.6.

14.5 Out-of-context timing
--------------------------

Every unit is synthesized with ``yosys synth_ecp5 -nowidelut`` and placed
and routed alone with ``nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --placer static`` (``make ooc``). The targets are about a
third above each clock, 89 MHz for core, 67 MHz for ctrl, 167 MHz for rx and
tx and 178 MHz for the SRAM clock of the bank's command registers, because a
full device takes that margin back. The I/O cells of the bank and the
Ethernet unit and the receive delay cells are replaced by fabric stand-ins of
the same clocking, since an out-of-context run has no pads. The Ethernet unit
is placed on seeds 1 to 3 and every other unit on seed 1. The figures of the
run record Out-of-context timing of every unit, commit e4246ec, are given in
the following table.

========================= ====== ====================== ======
Unit                      Clock  Fmax (MHz)             Target
                                                        (MHz)
========================= ====== ====================== ======
fmi_bank                  core   124.95                 89
fmi_bank, command regs    sram   304.14                 178
fmi_tables                core   113.96                 89
fmi_lane, whole-read      core   113.79                 89
fmi_lane, seed            core   106.00                 89
fmi_intake                core   97.74                  89
fmi_result                core   107.28                 89
fmi_loader                core   136.13                 89
fmi_core_regs             core   128.45                 89
fmi_eth, seeds 1 to 3     rx     176.87 to 200.20       167
fmi_eth, seeds 1 to 3     tx     165.43, 186.60, 182.62 167
fmi_eth, seeds 1 to 3     core   130.75 to 140.79       89
fmi_eth, seeds 1 to 3     ctrl   98.43 to 119.99        67
fmi_ctrl                  ctrl   96.31                  67
fmi_ctrl, bridge          core   294.38                 89
fmi_ctrl, raw RXC counter rxc    641.03                 167
fmi_reset                 every  194.78 or above        67 to 167
========================= ====== ====================== ======

The run failed. The Ethernet unit missed its tx target on seed 1, at
165.43 MHz against 167 MHz, on a path of six LUT levels from the
transmitter's byte index through words_done and word_load into take_ctrl.
Seeds 2 and 3 pass. The path is unchanged from the previous run, where
seeds 1 to 3 reached 179.63 to 183.32 MHz, so the miss is placement spread
on a path with little slack. Every other unit meets its target.

14.6 Flow
---------

``make test`` is the CI target. It lints the RTL with Verilator and runs the
model tests, the unit testbenches, the top-level testbenches on the CI index
and the receive training testbenches of section 9.2.3. It then synthesizes
the whole design with synth_ecp5, checks the pins, packs the design with
nextpnr-ecp5 --pack-only, and runs the planted-fault check, the planted
faults of the loader, Ethernet, lane and intake testbenches, and the
route-flow checks on their good and planted bad inputs. ``make full`` runs
the full-size work outside CI. The Murphi models run first and alone, since
their five-minute limit is wall time. Then place and route of the golden and
update images on seeds 1 to 4 with their packing and image check, the
out-of-context runs, the unit table, the Verilator rate runs, the release
checks and the planted faults of every unit testbench run side by side under
make -j. A release is made from a clean checkout with ``make -j10 full``.
