5.5 Read intake and dispatch
----------------------------

5.5.1 Design
~~~~~~~~~~~~

The intake (fmi_intake) takes the rx to core frame stream on the core clock.
Load frames pass through it to the loader. Read batches are checked while they
arrive and written into the input buffer, a block RAM of 16,384 words. A batch
is kept only when it is well formed, the core is in search mode with a valid
index and every word fitted. Otherwise it is dropped whole and counted.

An admission parser reads the buffer one record at a time. It takes the
record's first word only when a result slot is free, so a record that has left
the buffer has been admitted. While the record streams past, its bases are
written into the base store, its position list gives the N flags and the
INVALID test, and the eight bases ending each of the three search strings are
captured. A second stage then sends the id to the result unit, makes the three
jump lookups and dispatches the descriptor, or writes an INVALID result. The
two stages overlap, so one read is parsed while the previous one is looked up
and dispatched.

The ports are given in the following table. Streams transfer when valid and
ready are both high.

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
adm_valid              1     out    one cycle per admitted record
adm_slot, adm_id       40    out    result slot and read id
release_pulse          1     in     one slot released by the result unit
jump_addr, jump_data   66    out/in jump table port, TABLE_LATENCY
disp_valid             2     out    descriptor for half A (bit 0) or B (bit 1)
disp_ready             2     in
disp_desc              208   out    descriptor, section 5.5
free_a, free_b         12    in     free whole-read contexts of each half
base_rd_en/slot/pos_a  17    in     base store read, half A
base_rd_data_a         2     out    BASE_LATENCY cycles after base_rd_en_a
base_rd_en/slot/pos_b  17    in     base store read, half B
base_rd_data_b         2     out    BASE_LATENCY cycles after base_rd_en_b
res_valid, res_ready   2     out/in INVALID results, section 5.7
res_slot ... res_bot   196   out
credit_limit           32    out    admission limit, section 4.4
probe_req              1     out    one cycle per probe
empty                  1     out    nothing buffered, parsed or dispatched
ev_*                   6     out    event strobes, one cycle each
====================== ===== ====== ============================================

5.5.2 Frames
~~~~~~~~~~~~

The first word of a frame selects its route, as given in the following table.
Events are strobed one or two cycles after the last word of the frame.

================= ============================= ===============================
Type              Route                         Event
================= ============================= ===============================
0x10 to 0x13      loader stream, header included none
0x30              batch check, input buffer     below
any other         dropped                       ev_frame_unknown
================= ============================= ===============================

A read batch is well formed when its count records, each sized from its own
header (section 4.2), end exactly on the last word of the frame. The verdict on
a batch is taken in the cycle after its last word, in the order of the
following table. Only the first matching row applies.

============================== =========================== ====================
Condition                      Action                      Event
============================== =========================== ====================
not well formed                dropped, T_latest unchanged ev_frame_unknown
count = 0                      T_latest updated            probe_req
mode_load high                 dropped, T_latest updated   ev_batch_drop_load
index_valid low                dropped, T_latest updated   ev_batch_drop_invalid
a word did not fit             dropped, T_latest updated   ev_batch_drop_full
otherwise                      kept, T_latest updated      none
============================== =========================== ====================

A probe is honoured in either mode. A malformed batch leaves T_latest alone
because its arg field cannot be trusted, and the next good batch carries the
host's total anyway. mode_load and index_valid are sampled at the verdict.

5.5.3 Input buffer and credit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Record words are written at a speculative pointer. A kept batch moves the
commit pointer to it, and a dropped batch moves it back, so the admission side
sees whole batches only. A word fits while fewer than 16,384 words lie between
the speculative pointer and the words read so far. After one word fails to fit,
the rest of that batch is not written either.

buffered_words is the number of committed words that the admission parser has
not yet read. The parser reads a record only once a slot is free for it, so
these are exactly the words of records not yet admitted. The credit output is
registered::

    credit_limit = T_latest - buffered_words + 16384   (mod 2^32)

T_latest and the commit pointer change in the same cycle, so credit_limit is
always a consistent value. A host that keeps its total at or below the latest
limit can never have a batch dropped as full. The serial-number comparison
takes a new T only when T - T_latest, as a signed 32-bit value, is above zero.

5.5.4 Admission and descriptor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Records are admitted in buffer order into slot admitted mod 256 while fewer
than 256 admitted records are unreleased. Each release_pulse frees one slot.
adm_valid is strobed for every record, INVALID ones included, together with
ev_read_admitted.

A record is INVALID when L is outside 75 to 150 or a listed position is not
below L. It gets a result with status 0x0008 and zero lines and intervals on
the res port, held until res_ready, and ev_record_invalid is strobed. Its bases
are written only when L is in range, and it makes no lookup.

For a valid record, with k = floor(L / 3), the flags and strings of the
descriptor are given in the following table.

============ ================================== ===================================
Field        Value                              Zero when
============ ================================== ===================================
flags[0]     any position listed                never
flags[1]     a position below k                 never
flags[2]     a position in [k, 2k)              never
flags[3]     a position in [2k, L)              never
jump_whole   jump entry of read[L-7, L)         flags[3] set
jump_seed0   jump entry of read[k-7, k)         flags[1] set
jump_seed1   jump entry of read[2k-7, 2k)       flags[2] set
first_whole  read[L-8]                          flags[3] set
first_seed0  read[k-8]                          flags[1] set
first_seed1  read[2k-8]                         flags[2] set
rep_limit    rep_limit at admission             never
============ ================================== ===================================

The whole-read string is tested against seed 2 because a read with a non-ACGT
base is searched only over seed 2 (section 3.3). The jump address holds the
base nearest the read start in bits 13..12. The three addresses go out on
consecutive cycles and their entries are taken TABLE_LATENCY cycles later.

5.5.5 Dispatch
~~~~~~~~~~~~~~

The descriptor goes to the half with more free contexts. On equal counts the
choice alternates, starting with half A after reset. The choice is made from
free_a and free_b in the cycle before disp_valid rises, and disp_valid and
disp_desc then hold until the chosen half takes the descriptor. While both
counts are zero, nothing is offered.

5.5.6 Base store
~~~~~~~~~~~~~~~~

Each half has its own copy of the base store, written together at admission
with sixteen bases per word. A copy holds positions 0 to 127 of every slot in a
2,048 x 32 array and positions 128 to 159 in a 512 x 32 array, five block RAMs
in all. A read returns base_rd_data exactly BASE_LATENCY (3) cycles after
base_rd_en and holds it until the next read returns. Positions of 160 and above
are never written and read back an alias. A slot is rewritten only after its
release, so a lane never sees a later read's bases.

5.5.7 Reset
~~~~~~~~~~~

The core reset empties the input buffer, the parser and the dispatch stage and
sets the admitted and released counts to zero, so the next record takes slot 0.
Records that were buffered are lost and cost no credit. rx_ready is low while
rst is high and can be high in the first cycle after it, when the next word is
taken as the first word of a frame. ld_valid is low during reset. T_latest is
cleared only by rst_global. The input buffer and base store contents are not
cleared.

empty is high when no committed word is unread, the parser waits for a record
and no descriptor or INVALID result is pending. A batch still arriving is not
counted, so empty is meaningful as a drain condition only while mode_load is
held high, in which case that batch will be dropped.

5.5.8 Rate and resources
~~~~~~~~~~~~~~~~~~~~~~~~

The parser takes one record in its record words plus two cycles. The lookup
and dispatch stage takes eight cycles when the lane is ready. The cycle counts
per read are given in the following table, against the budget of 55 cycles for
1.2 million reads per second.

=============================== ============ ==================
Read                            Record words Cycles per read
=============================== ============ ==================
75 bases, no N                  7            9
150 bases, no N                 12           14
150 bases, 40 positions listed  22           24
=============================== ============ ==================

The out-of-context figures on LFE5U-85F speed 7 are given in the following
table.

=============== ===================================
Item            Value
=============== ===================================
Fmax            97.7 MHz (target 89 MHz)
LUT4            1,142 plus 242 carry cells
Flip-flops      1,239
Block RAM       42 (32 input buffer, 10 base store)
=============== ===================================

The input buffer of section 4.4 takes 32 block RAMs on its own, against the
requirement's estimate of 8 for the whole unit. The device total stays within
its 208 blocks, and the difference is carried in the block RAM budget.
