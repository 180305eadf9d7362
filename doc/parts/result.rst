5.8 Result assembly
-------------------

The result unit (fmi_result) holds a reorder buffer of 256 slots and releases
finished reads to the host in admission order. Each slot has an entry in the
id store, written by the intake at admission, an entry in the result store,
written by the lanes and the intake when the read finishes, and a done bit.
Both stores are block RAM. A head pointer counts released reads, and a scan
pointer runs ahead of it over finished slots, so the distance between them is
the run of records that can be released in order. The frame builder turns that
run into RESULT_BATCH frames and interleaves the loader's reply frames on the
core to tx stream. Every word leaves through one output register.

5.8.1 Ports
~~~~~~~~~~~

The unit runs on the core clock with the core reset. Its ports are given in
the following table. Writer w of the result port uses bits w of res_valid and
res_ready and the w-th field of each packed bus (res_slot[8w+7:8w] and so
on). Writers 0 and 2 are the whole-read lanes of halves A and B, writers 1
and 3 their seed lanes, and writer 4 is the intake with INVALID records.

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
res_top, res_bot    5 x 78  in     three 26-bit bounds per writer, slot 0 in bits 25..0
release_pulse       1       out    one cycle per released read, in slot order
empty               1       out    no admitted read held and no frame in progress
credit_limit        32      in     admission limit from the intake
probe_req           1       in     one-cycle pulse, a RESULT_BATCH is due
reply_valid         1       in     a loader reply is offered
reply_ready         1       out    the reply is taken, see 5.8.4
reply_type          8       in     reply frame type
reply_status        8       in     status, sent in the count byte
reply_seq           16      in     sequence number of the frame answered
reply_arg           32      in     arg word of the reply
reply_body          128     in     body words, the first in bits 127..96
reply_body_words    3       in     body words to send, values above 4 send 4
tx_data, tx_last    32, 1   out    core to tx frame stream
tx_valid, tx_ready  1, 1    out/in
ev_result_frame     1       out    one cycle per RESULT_BATCH frame completed
ev_reply_frame      1       out    one cycle per reply frame completed
=================== ======= ====== ==================================================

5.8.2 Writing results
~~~~~~~~~~~~~~~~~~~~~

The five writers are served round robin, starting with the writer after the
one granted last. One result is taken per cycle, with res_ready asserted
combinationally for the granted writer. The result passes through a write
stage, so it reaches the result store and sets the slot's done bit one cycle
after the handshake. A writer must hold its offer until it is taken, may offer
a slot only from the cycle after that slot's admission, and offers each
admitted read exactly once. The intake admits a read only into a free slot,
so a writer never waits on the buffer itself. It can wait a few cycles behind
the other writers.

5.8.3 Release
~~~~~~~~~~~~~

The scan pointer advances by one slot per cycle while the slot under it is
done. It stops when the run reaches 256 slots, because its slot then aliases
the head slot. A read is released when its record is fetched, that is, read
from both stores into their output registers, which then hold the record
while its eight words are sent. The fetch clears the done bit and advances
the head pointer, and release_pulse follows one cycle later.

The intake may admit into the released slot in the same cycle in which it sees
release_pulse. Because the pulse is registered, that admission is never in the
cycle of the fetch, so the id store is never written and read at one address
in one cycle. A result write and a fetch never meet on one slot either,
because a slot is fetched only when done and written again only after a new
admission.

5.8.4 Frames
~~~~~~~~~~~~

A RESULT_BATCH frame is a two-word header followed by the records, eight words
each, as given in the following table.

======= ====================================================================
Word    Contents
======= ====================================================================
0       0xB0, record count, result frame sequence number (16 bits)
1       credit_limit in the cycle this word enters the output register
2 + 8r  record r: id
3 + 8r  status (bits 31..16), lines (bits 15..0)
4 + 8r  slot 0 top, then slot 0 bot, slot 1 top, slot 1 bot, slot 2 top,
 .. 9   slot 2 bot, each zero-extended from 26 bits
======= ====================================================================

The builder opens a result frame when it is idle and one of the conditions in
the following table holds. The record count is fixed when the frame opens, as
the smaller of the ready run and 45. Records that become ready later go into
the next frame.

====================================== ===============================================
Condition                              Frame
====================================== ===============================================
ready run of 45 or more                45 records
ready run of at least 1, flush timer   the ready run
expired
probe pending                          the ready run, possibly no record
====================================== ===============================================

The flush timer counts the cycles in which at least one record is ready. It
restarts when a result frame opens and expires after 256 cycles (3.84 us).
At the peak rate of one read every 55 cycles, a frame then carries about five
records, which holds no more than five slots back from release and loads the
link to under half with the frame overhead of 74 bytes per frame. Waiting for
a full frame at that rate would take 2,475 cycles and hold 45 slots. A probe
is answered by the first result frame that opens after the probe arrives.
The sequence number starts at zero after the core reset and counts result
frames.

Forty-five records make a 1,448-byte UDP payload, the most that fits a
1,500-byte packet. A full frame takes 363 cycles (one to decide, two for the
header, 360 for the records), so the builder is busy 15 % of the time at the
peak rate. The next record is fetched in the cycle that loads header word 1 or
the last word of the previous record, so a frame streams one word per cycle
whenever tx_ready is high.

A reply frame is the header {reply_type, reply_status, reply_seq}, then
reply_arg, then the body words. The loader must hold the reply stable while
reply_valid is high. reply_ready is asserted in the cycle the last word of
the reply enters the output register. When a reply and a result frame are
both due, the builder alternates between them, so neither can starve the
other.

Back-pressure on tx_ready stalls the output register and with it the fetches.
No record is dropped. The slots then fill, release_pulse stops and the intake
stops admitting at 256 reads held. The arg word is safe whenever it is
sampled, because the limit never decreases except at the global reset.

5.8.5 Reset
~~~~~~~~~~~

The core reset clears the done bits, the pointers, the builder, the flush
timer, the pending probe and the sequence number. The stores are not cleared.
While rst is high res_ready, reply_ready, tx_valid and release_pulse are low,
and every port works in the first cycle after reset. A frame cut by the reset
ends without tx_last, so the core to tx FIFO must drop the uncommitted words
of that frame when the core reset is asserted. The host repeats the reads whose
results it did not receive, as in 4.4.

5.8.6 Resources and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The out-of-context figures for LFE5U-85F, speed grade 7, are given in the
following table.

=============================== ==========================================
Item                            Value
=============================== ==========================================
Block RAM                       7 DP16KD (id store 1, result store 6)
Logic                           2,208 LUT4 and 52 CCU2C, 1,026 flip-flops
Fmax after routing               99.2 MHz, against 89 MHz required
=============================== ==========================================

5.8.7 Model checking
~~~~~~~~~~~~~~~~~~~~

The ordering, credit and drain rules were checked in two Murphi models before
the RTL was written. The messages model covers the host, both link directions
with loss of single frames and link down and up, the input buffer and the
admission limit of 4.4, admission against free slots, two lanes that finish
in any order, in-order release into frames, one core reset, and a host that
repeats timed-out reads and probes when it is short of credit. The pipeline
model follows the unit cycle by cycle with its done bits, both stores and
their output registers, the head and scan pointers, the write stage and
arbiter, the builder state, the output register and release_pulse, against
an intake that admits in the cycle it sees release_pulse, writers that finish
in any order, random tx_ready, probes and replies.

Both models check ownership (no slot admitted or written twice before its
release, none released before it is written), data (a released record holds
the result written for that read), order (records leave in admission order)
and deadlock (from every state all results, replies and probe answers can
still be sent). The messages model also checks credit safety (an obedient host
never overruns the input buffer), and the pipeline model checks that a ready
record is never kept past the flush time. Running totals wrap at 4, with
invariants that hold every difference compared within the buffer size of one
word, which is below half the range, so the wrapped model behaves as one with
unbounded totals. Stale store words are undefined in the pipeline model, so a
read of one stops the check. The sizes and results are given in the following
table.

=================== =================================================== ============ =======
Model               Sizes                                               States       Time
=================== =================================================== ============ =======
messages            3 slots, 2 lanes, 2 host reads, buffer of 1 word,   6,813,244    137 s
                    batches of 1 read, 1 frame in flight each way,
                    frames of 2 records, totals mod 4
pipeline            3 slots, 2 writers, frames of 2 records of 2 words, 516,256      201 s
                    flush time 2 cycles, reply bodies of 0 or 1 word
=================== =================================================== ============ =======

Both models were cut to run within five minutes on two cores. The messages
model with a buffer of 2 words, batches of 2 reads, 3 host reads, 2 frames in
flight each way and totals mod 8 passed 45 million states without finishing
in ten minutes. It therefore leaves out batches of several reads, and with
them a batch that does not fit the free space, which an obedient host never
sends. It also leaves out a second frame in flight on the link, the global
reset and more than one core reset. The pipeline model with 4 slots did not
finish in five minutes. It leaves out the reset, the values of the arg and
sequence fields, three of the five writers and the clamp of reply body sizes.
These are covered by the testbench.

The decisions that the models fixed are listed in the following table, with
the case of the unit testbench that covers each.

======================================================== ======================
Decision                                                 Testbench case
======================================================== ======================
The next record is fetched when the last word of the     back_to_back_records
previous one is loaded, never earlier, because the
store output must hold the previous record until then
The scan pointer stops at a run of 256 slots             full_buffer
A slot is released at its fetch, and release_pulse is    full_buffer
registered so that an admission never meets the fetch
The done bit is cleared by the fetch                     slot_reuse
A lone record leaves after the flush time with no new    flush_timer
read or probe
The card raises the limit from T of probes and dropped   probe
batches, so reads lost on the link cost no credit. The
host must probe when it is short of credit, and a probe
is answered at once with the current limit
The limit subtracts the words still buffered             probe
Replies and result frames alternate                      replies
======================================================== ======================

Each check was seen to fail once, on a copy of the model with a planted fault
(models/murphi/run.sh --mutants). The faults and the checks that caught them
are given in the following table.

=================================== =========================================================
Planted fault                       Caught by
=================================== =========================================================
probe does not update T_latest      deadlock, the host never gets every result
limit ignores buffered words        credit, a batch does not fit the buffer
admission ignores the release count ownership, admission into an owned slot
release skips a slot                order, release out of admission order
fetch issued one word early         data, a record carries another read's result
scan runs into the head slot        ownership, scan passes an unfinished slot
done bit kept after the fetch       ownership, done bit on a released slot
flush timer missing                 a ready record waits past the flush time
=================================== =========================================================

5.8.8 Unit testbench
~~~~~~~~~~~~~~~~~~~~

The testbench (tb_result) drives the unit from case scripts and checks every
word on the tx stream against its own model of the reads, the replies and
the limit. It checks the frame format, counts and last flags, the order and
contents of every record, the arg word, the sequence numbers, release_pulse
against the finished reads, res_ready (one-hot, only to a waiting writer),
empty, the frame strobes, that no frame pauses while tx_ready is high, and
that no port takes a transfer in reset. The cases are given in the following
table.

==================== ====================================================================
Case                 Content
==================== ====================================================================
smoke                eight reads, one frame after the flush time
back_to_back_records two full frames streamed after a stall, no gap
full_buffer          all 256 slots finished behind a stalled stream, admission waits
slot_reuse           900 reads, newest first and random completion
flush_timer          lone records leave between 255 and 275 cycles
probe                empty frame on a probe, ready records on a probe, probe while stalled
replies              every body size, the out-of-range size, interleaved with results
reset_mid_frame      core reset in mid-frame and with a full stalled buffer
long_stall           tx stalled for 20,000 cycles in mid-frame
random               90,000 cycles of random traffic, back-pressure, probes, replies and
                     two resets, run with three seeds
==================== ====================================================================

Every reset in the testbench is followed by an admission, a probe and a reply
in the first cycle after it ends. While rst is high, all five writers and the
loader offer transfers, and none may be taken.
