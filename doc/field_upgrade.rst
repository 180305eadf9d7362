============================
vetchling-fmi Field Upgrade
============================

1 Design
========

1.1 Function
------------

The field upgrade adds reseeding of repetitive seeds to the update image. It
was planned and reviewed before it was built. Its reference model in fmimodel
and two Murphi models of its admission hold and long record have been run, as
given in the run records Reseeding predicted on the mixed workload
(runs/model-reseed) and Murphi models of reseeding (runs/murphi-reseed). The
RTL is built into the update image under the parameter RESEED of fmi_core,
which fmi_engine sets from IMAGE, in the intake (rtl/fmi_intake.v), the seed
lanes (rtl/fmi_lane.v through rtl/fmi_half.v), the result unit
(rtl/fmi_result.v) and the core register file (rtl/fmi_core_regs.v). The
Specification describes it as built, in sections 3.5, 4.3, 4.4, 5.2.4, 5.3.6
and 5.6. The lines, outcomes and mapping figures of the mixed workload
(100,000 reads of the run record Reference model workloads and mapping rates,
at REP_LIMIT 64) come from the reference model. The figures marked as
estimates were worked out from the plan, and the measured figures beside them
come from the run record Release 1.1 (runs/release-1.1), the full-size run of
commit 3ad49b7.

Reseeding makes a repetitive seed longer. A seed whose interval exceeds
REP_LIMIT is extended backwards, five bases at a time, into the bases of the
seed before it, and its interval is narrowed by continuing its own backward
search. A continued search needs no jump lookup, because backward search
already ends with the interval of the string it has covered. Each extension by
five bases is one retry, and a seed gets at most four.

Seeds 1 and 2 are reseeded. Seed 0 starts at read position 0 and has nothing
before it, so it is never reseeded. The smallest k is 25 (L = 75), so an
extension of at most 20 bases never reaches the read start and never passes
through the whole neighbouring seed.

The reseeded interval is reported beside the original one and never replaces
it. An extension that crosses a mismatch can still complete inside a diverged
repeat family and give a small interval that excludes the read's origin, so
only the original intervals keep the requirement that a read with up to two
mismatches keeps one exact seed. The update image therefore returns a long
record for every read admitted with reseeding on. Its first eight words are
the golden record, and four more words carry the reseeded intervals of seeds 1
and 2.

Retries run in the seed lane of the read's half, in the read's own context.
When seeds 0 and 1 have finished, the lane's result stage sizes the
intervals. When a retry is due it sends the context back into the search loop
through the lane's start path instead of offering the result. The result is
offered once, after the last retry.

1.2 Images
----------

Reseeding is built only when IMAGE is 1, through RESEED = 1 on fmi_core. It is
off after the global reset, and
with the number of retries R at 0 the update image returns the golden image's
records, frames and line counts bit for bit. The update image is packed and
shipped through the update slot as given in the Specification, section 11. The
golden image and its build are unchanged.

2 Reseeding
===========

2.1 Settings
------------

The settings are given in the following table. R is written in the RESEED
register (section 5) and latched with each read when the intake's parser
hands it on, at the same moment as REP_LIMIT. A read held at a change of kind
keeps the values it was handed on with.

========== ========= ======================================================
Setting    Values    Meaning
========== ========= ======================================================
R          0 to 4    retries per seed, 0 turns reseeding off
STEP       5, fixed  bases added by one retry
REP_LIMIT  as now    a seed is repetitive while its interval size exceeds it
========== ========= ======================================================

2.2 Candidates
--------------

For a read of length L with k = floor(L / 3), seed s starts at a = sk and ends
at b, as in the Specification, section 3.2. A seed is a candidate when all of
the following hold:

* it is seed 1 or seed 2,
* the read was handed to the seed lane (WHOLE, WHOLE_ECC and INVALID clear),
* its original search gave an interval (EMPTY, N and ECC clear),
* its REP bit is set,
* the read's R is at least 1.

A candidate whose neighbour, seed s - 1, holds a non-ACGT base is not retried
and is reported as BLOCKED. The lane knows only whether a seed holds such a
base (descriptor flags[1] and flags[2]), not where, so the rule uses the whole
neighbour. Every other candidate is retried.

2.3 Retries
-----------

Retry r (1 to R) starts from the interval of retry r - 1, which for r = 1 is
the original interval. It takes one backward step at each position from
a - 5(r - 1) - 1 down to a - 5r, as in the Specification, section 2.5, with
the same line sharing. Every step taken is counted in the read's lines, in
LINES_A or LINES_B and in STEPS_SEED_A or STEPS_SEED_B, the failing step of an
empty or uncorrectable retry included.

A retry completes when all five steps give a non-empty interval. It fails when
a step gives an empty interval (RETRY_EMPTY) or reads an uncorrectable line
(RETRY_ECC, once both lines of that step have returned). After a completed
retry the seed ends as NARROWED when the new size is at most REP_LIMIT, ends as
REPETITIVE when r = R, and otherwise goes on with retry r + 1.

2.4 Outcomes
------------

The status word, the REP bits and slots 0 to 2 describe the original searches
exactly as in the golden image. A retry that read an uncorrectable line is
reported in its outcome alone, and the seed's ECC bit stays clear.

The reseeded slot of a seed holds the interval of its last completed retry,
which is the interval of read[a - e, b) with e = 5 times the completed
retries. It holds zeros when no retry completed. The outcomes are given in the
following table. Codes 6 and 7 are never sent.

==== =========== ============================================= =========================== ==============
Code Outcome     Condition                                     Reseeded slot               e
==== =========== ============================================= =========================== ==============
0    NONE        the seed is not a candidate                   zeros                       0
1    NARROWED    a completed retry reached size <= REP_LIMIT   that retry's interval       5 x retries
2    REPETITIVE  R retries completed, size above REP_LIMIT     retry R's interval          5R
3    RETRY_EMPTY a retry became empty                          last completed, or zeros    5 x completed
4    RETRY_ECC   a retry read an uncorrectable line            last completed, or zeros    5 x completed
5    BLOCKED     the neighbour seed holds a non-ACGT base      zeros                       0
==== =========== ============================================= =========================== ==============

Seeds 1 and 2 are retried in that order. Neither changes the other's outcome,
lines or interval, so the record does not depend on the order.

2.5 Positions
-------------

For L = 100 and R = 4, k = 33. The retries of seed 1 step over positions 32
to 28, 27 to 23, 22 to 18 and 17 to 13, and those of seed 2 over 65 to 61, 60
to 56, 55 to 51 and 50 to 46. For L = 75 the last retry of seed 1 ends at
position 5. The lowest position any retry reads is a - 20, and the base below
it, a - 21, is at least position 4.

3 Host Protocol
===============

3.1 Long record
---------------

A read admitted with R of 1 or more gets a long record of 48 bytes. A read
admitted with R = 0 gets the 32-byte record of the Specification, section 4.3.
WHOLE, WHOLE_ECC and INVALID reads admitted with R of 1 or more also get a
long record, with zero reseeded slots. The long record is given in the
following table.

======= ============= =============================================================
Bytes   Field         Contents
======= ============= =============================================================
0..31   record        the record of the Specification, section 4.3, with the lines
                      of the retry steps included in lines
32..35  reseed 1 top  bits 25..0 top, 28..26 outcome of seed 1, 31..29 zero
36..39  reseed 1 bot  bits 25..0 bot, 30..26 e of seed 1, 31 zero
40..43  reseed 2 top  as bytes 32..35, for seed 2
44..47  reseed 2 bot  as bytes 36..39, for seed 2
======= ============= =============================================================

The host locates the hits of a reseeded slot from read[a - e, b). A reseeded
interval can exclude the read's origin (section 6.4), so the host verifies its
hits and falls back on the original seed interval when they fail.

3.2 Frames
----------

Long records are sent in frames of type 0xB1 (RESULT_RESEED), which have the
header and the frame number sequence of RESULT_BATCH and carry 0 to 30
records. A frame holds records of one kind, and a frame without records is
always a RESULT_BATCH.

The kind of a read's record changes only when R changes between zero and a
non-zero value. The intake then holds that read until every read admitted
before it has been released and its frame has been sent, so the reorder buffer
never holds both kinds and the frame builder takes the kind as a level from
the intake. Because the empty signal of the result unit lags an admission, the
intake waits for it to be high with no admission in the two cycles before. The
hold lasts at most the life of the slowest read in flight, 269 steps at one
step every 128 core cycles, or 34,432 cycles, plus its 9 evaluations of up to
7 cycles behind 31 other contexts, 2,049 cycles, and the flush time, in all
about 36,481 cycles (0.55 ms, estimate). No run measures the longest hold. A
change between two non-zero values of R needs no hold.

3.3 Cost
--------

A long record was chosen over an extra record for reads with a retried seed.
An extra record would save wire bytes, because at most 1.2 % of the reads of
the mixed workload retry a seed. It would make the number of records per read
variable, so that a read's two records must not be split across frames and
the count fixed when a frame opens must allow for pairs. The result store
needs the same width either way, because every slot can hold a retried read.

The cost of the long record is given in the following table, for full frames
at the peak read rate of 1.2 million reads per second (Specification, section
12.2).

===================================== ================ ================
Item                                  32-byte record   48-byte record
===================================== ================ ================
records per full frame                45               30
UDP payload of a full frame, bytes    1,448            1,448
wire byte times per read              33.6             50.5
link use                              40.4 MB/s, 32 %  60.6 MB/s, 48 %
builder cycles per full frame         363              363
builder busy                          15 %             22 %
result store bits per slot            188              308
result store blocks (DP16KD)          6                9
record register flip-flops            188              308
===================================== ================ ================

A full frame has the same length in both kinds, so the core to tx FIFO still
holds two of them. The pin-level rate run (run record Rate run at the pins, mixed
workload through RGMII on the full index) kept the transmit wire busy 38 % of the time against 34 % computed for its
read rate in full frames, because the flush timer sends partial frames. At the
same read rate long records were expected to keep it busy about 57 % of the
time. The pin-level rate run at R = 4 of the run record Release 1.1 kept it
busy 54.6 %, against 38.3 % for the golden image's run in the same record.

4 Seed Lane
===========

4.1 Retry path
--------------

The seed lane keeps its 32 contexts, its 19-cycle step loop and its order of
seed 1 then seed 0. The parts added to each seed lane are given in the
following table.

====================== ============================== ===================================================
Part                   Size                           Use
====================== ============================== ===================================================
reseed store           2 DP16KD, 64 x 26 bits each    top and bot of the last completed retry of seeds
                                                      1 and 2, addressed by seed and context
reseed write register  58 flip-flops                  a completed retry's interval, seed and context
record store           86 to 100 bits x 32            adds read[k - 1], read[2k - 1], R and k
reseed state store     20 bits x 32                   seed codes of the first finish, completed retries
                                                      and outcome of seeds 1 and 2
retry register         one entry, about 105 bits      the start of the next retry
step store and token   2 bits more                    retry bit and seed number
done queue             3 bits more                    retry end (completed, empty, uncorrectable)
====================== ============================== ===================================================

A retry enters the loop as a start event through the adm2 register, which
then holds either a new read's start or a retry. A pending retry takes adm2
ahead of the next handed-over read, so a busy context is freed sooner. The
start event carries the interval, the position a - e, the stop a - e - 5, the
first symbol and the lines counted so far.

Retry 1 starts from the original interval, of seed 1 from the interval store
or of seed 2 from the record store, and later retries from the reseed store.
The first symbol of retry 1, read[k - 1] or read[2k - 1], comes from the record
store, because seed 0's search has overwritten the context's next-symbol entry
by then and read[2k - 1] is never fetched. A later retry finds its first
symbol in that entry, because the last step of a retry also fetches the base
below its stop and no other step of the context overwrites it first.

A retry search ends at its stop, on an empty interval or on an uncorrectable
line, and always goes to the done queue. It never starts seed 0. A completed
retry writes its interval into the reseed store through the reseed write
register, and a failed one writes nothing, so the last completed interval
stays. No retry writes the interval store or the record store, so the original
intervals are kept.

4.2 Result stage
----------------

The result stage takes one done entry at a time. For a first finish it stores
the seed codes, reads the three original intervals, sizes them and decides.
For a retry finish it reads the retried seed's reseed entry, updates its count
or outcome and decides again. It sends a retry for the lowest seed that is a
candidate, has not ended and has fewer than R completed retries, and otherwise
forms the record. The reseed store is read beside the interval and record
stores. An evaluation that sends a retry takes 6 core cycles, and one that
forms the record takes 7, counting its first cycle on the result port. A
retry decision waits while the retry register is still full. A read admitted
with R = 0 skips the decision cycle, so its record leaves in the cycle that
the golden image's would. The context stays busy until its record is taken,
so free_contexts, idle and the handoff keep their meaning.

4.3 Other units
---------------

The descriptor grows from 208 to 215 bits, with read[k - 1] in bits 209..208,
read[2k - 1] in bits 211..210 and R in bits 214..212. The intake takes both
bases from the eight-base windows it already captures. The whole-read lane
passes the descriptor unchanged, and 215 bits still fit its six DP16KD.

The result port of each writer gains 120 bits, the reseeded bounds of seeds 1
and 2 and the outcome and e of each. The whole-read lanes and the intake drive
zeros there. The result store grows from 188 to 308 bits in nine DP16KD, and
the record register and the word select to 12 words. The store outputs are
read one word ahead of the fetch, in the cycle that loads header word 0 or
word 10 of a long record, and the next record is fetched with the last word,
as for the 32-byte record.

4.4 Order, drain and resets
---------------------------

The ordering rules of the result unit are kept. A writer offers every
admitted read exactly once, from the cycle after its admission, and reads are
released in admission order whatever the completion order. A retried read
only finishes later. The effect of each event on reads in retry is given in the
following table.

=============================== ================================================================
Event                           Effect
=============================== ================================================================
change to load mode             waits, as now, for all four lanes idle. A read in retry keeps its
                                context, so the drain lasts at most its 40 retry steps longer
loss of RXC or link             admitted reads finish with their retries, and their results are
                                sent or counted in TX_DROP_LINK
calibration in search mode      the bank's lanes stop, retries wait and none is lost
core reset                      clears the retry register, the reseed state, the result stage,
                                the kind level and the admission hold, as it clears every
                                context. RESEED is kept
core global reset               as the core reset, and RESEED returns to 0
RESEED write, reads in flight   reads handed on before the write keep their R, a held read
                                included. A change between zero and non-zero holds admission
                                as in section 3.2
boot fell back to golden        IMAGE reads 0, RESEED gives status 2, records are 32 bytes
=============================== ================================================================

The lane accepts a read in the first cycle after the core reset ends, and no
retry is pending then. After a core reset the kind level is 0 and the buffer
is empty, so a first read with R of 1 or more is admitted at once.

4.5 Seed 2 from the whole-read lane
-----------------------------------

The retries of seed 2 repeat steps of the whole-read search, because retry r
of seed 2 gives the interval of read[2k - 5r, L), which the whole-read lane
has after its step at 2k - 5r. Keeping that interval in the whole-read lane
was weighed and not chosen. Its costs are given in the following table, with
the lines taken from the run record Reseeding predicted on the mixed workload.

=================================== ================================================
Item                                Whole-read lane keeps seed 2's intervals
=================================== ================================================
lines at R = 4, mixed workload      12,947 fewer in 100,000 reads, 0.13 line per
                                    read, 0.12 % of read rate
worst read                          498 lines against 538
whole-read lane logic               R and REP_LIMIT copied into a context store, a
                                    52-bit interval store, an 8-bit outcome store
                                    and a 26-bit size compare, about 320 LUT4 sites
                                    per lane
handoff                             60 bits wider
reads with an N in seed 0 only      a second stop rule, since that search stops at
                                    2k today
=================================== ================================================

Both ways meet the rate of section 6. The seed lane keeps the retries of seed
2, because the saving is small and the whole-read lane, its timing and its
handoff then stay as they are, and because one retry path serves both seeds.

5 Registers
===========

The registers that change or are added are given in the following table. The
update image reads IMAGE as 3.

======= ========== ====== ===== ========== ==================================================
Address Name       Access Reset Core reset Content
======= ========== ====== ===== ========== ==================================================
0x004   IMAGE      R      IMAGE none       bit 0 update image, bit 1 reseeding built in
0x12C   RESEED     RW     0     kept       bits 2..0 R. Values 5 to 7 give status 2 and no
                                           effect. Bits 12..8 read 5, the step
0x1D0   RESEEDS_A  R      0     cleared    retry started in seed lane A
0x1D4   RESEEDS_B  R      0     cleared    retry started in seed lane B
======= ========== ====== ===== ========== ==================================================

RESEED, RESEEDS_A and RESEEDS_B are undefined in the golden image and give
status 2 there. The two counters behave as the other core counters of the
Interface Specification, section 3.3, and are also cleared by CONTROL bit 1.
RESEED can be written in either mode and takes effect for reads handed on by
the intake's parser after the write. A read held at a change of kind keeps
the value it was handed on with, so it can be admitted after a later write. A host that uses reseeding reads IMAGE after every connection and
after any loss of contact, since the card may come back on the golden image,
and writes RESEED again after a global reset.

6 Rates
=======

6.1 Worst read
--------------

One retry reads at most 10 lines, a seed at most 40 and a read at most 80. A
150-base read with two lines on every step therefore reads 286 lines for the
whole read, 172 for seeds 0 and 1 and 80 for retries, 538 in all, or 157,993
reads per second at 85 million lines per second. This is above the
requirements' minimum of 156,000 reads per second.

6.2 Result stage against the bank
---------------------------------

The result stage evaluates one done entry at a time, so it must never hold a
half below the 0.6375 line per cycle that the target needs. For a read with a
candidate seed the lines and the evaluations are bounded as follows:

* a candidate seed 2 has an interval, so the whole-read lane took at least
  L - 2k - 7 >= 18 steps of the read in the same bank,
* a candidate seed 1 has an interval, so the seed lane took at least
  k - 7 >= 18 steps over it,
* a completed retry reads at least 5 lines and a failed one at least 1, and a
  seed has at most one failed retry,
* a read with c completed and f failed retries takes c + f evaluations of 6
  cycles and one of 7, and the result port's round robin over five writers
  can add up to 4 cycles to the last.

With one candidate seed a read brings at least 18 + 5c + f lines per
6(c + f) + 11 cycles of the result stage, with c + f <= 4 and f <= 1. The
least value, at c = 3 and f = 1, is 34 lines per 35 cycles, 0.97 line per
cycle. With two candidate seeds it is 68 lines per 59 cycles, 1.15 lines per
cycle. Both are above the 0.6375 line per cycle that the target needs, so the
result stage can hold a half below the bank's rate only briefly and never
below the target. Reads without a candidate seed are evaluated once, as in the
golden image. The bound counts whole-read lines, so it is checked on a half
fed through its whole-read lane (section 8.2).

6.3 Reorder buffer
------------------

A fully retried read spends 40 steps more in its lane. With 32 contexts on
two-line steps and half a bank, a context steps once every 128 cycles, 5,120
cycles for the 40 steps. Each of its eight retries also leaves the loop for
about 12 cycles and can wait in the done queue behind the 31 other contexts
for 217 cycles. The read is therefore held back by about 6,952 cycles, 132
reads of the mixed workload at one read every 52.6 cycles. Added to the mean
of 110.8 slots in use in the rate runs of the Specification, section 12.3,
this gives about 243 of the 256 slots. The rate runs at R = 4 reached at most
153 slots on the mixed workload and 152 on the repeats workload (run record
Release 1.1). That sum is an estimate and not a bound,
because it adds a worst-case delay to a mean. The reorder buffer stays at
256 slots, and the rate runs of section 8.4 report the largest occupancy and
fill every slot once on purpose.

6.4 Cost and mapping
--------------------

The lines that reseeding adds to the mixed workload are given in the following
table, from the run record Reseeding predicted on the mixed workload. Retried
seeds are the candidates less the blocked ones. The added lines and the retry
steps are split between seeds 1 and 2.

=== ======= ======= ======= ================ ================ ====== ===== =========
R   Retried Blocked Retries Added lines      Retry steps      Mean   Max   Reads per
    seeds                   (seed 1, seed 2) (seed 1, seed 2) lines  lines s at 85 M
=== ======= ======= ======= ================ ================ ====== ===== =========
0   0       0       0       0                0                105.32 367   807,061
1   1,224   121     1,224   11,714           6,024            105.44 387   806,164
                            (6,566, 5,148)   (3,364, 2,660)
2   1,224   121     2,212   21,111           10,850           105.53 407   805,447
                            (11,959, 9,152)  (6,134, 4,716)
4   1,224   121     3,605   34,324           17,659           105.66 441   804,439
                            (19,479, 14,845) (10,007, 7,652)
=== ======= ======= ======= ================ ================ ====== ===== =========

The outcomes are given in the following table from the same run. A narrowed
interval is checked against the read's origin, taken from the workload's
origin column and the suffix array. The last column counts the reads with a
narrowed seed whose origin lies in a golden seed interval and in none of
their narrowed ones. No retry read an uncorrectable line, so RETRY_ECC is 0.

=== ======== ========== =========== ========== ================ ===========
R   NARROWED REPETITIVE RETRY_EMPTY Narrowed,  Repetitive reads Origin only
                                    origin     with a narrowed  in golden
                                    excluded   seed             slots
=== ======== ========== =========== ========== ================ ===========
1   175      988        61          68         67               67
2   320      784        120         124        110              123
4   525      489        210         211        169              210
=== ======== ========== =========== ========== ================ ===========

At R = 4, 206 of the 211 narrowed intervals that exclude the origin hold a
substitution inside the extension. In the other 5 the substitution lies in
the seed itself, whose original interval already excluded the origin. Of the
169 reads that the golden record calls repetitive and that gain a narrowed
seed, 97 keep the origin in it. The mapping classes of the Specification,
section 13.5, are taken from bytes 0 to 31 and are therefore unchanged.

7 Resources and Timing
======================

7.1 Resources
-------------

The upgrade may grow the design by a tenth of the design at commit 9d69f24
(run record Per-unit resources from the synthesized netlist), so the update image must stay within 31,619
LUT4 sites, 23,158 flip-flops and 133 DP16KD in the unit table. The estimate
is given in the following table, with sites counted as in that record. A
distributed store 32 deep is counted at two TRELLIS_DPR16X4 per 4 bits and
one LUT4 per bit for its read multiplexer.

======================================================== ========== =========== ======
Unit                                                     LUT4 sites Flip-flops  DP16KD
======================================================== ========== =========== ======
seed lane, each (record store 38, reseed state store     474        313         2
60, retry register and adm2 select 110, result stage
250, decide and outputs 16)
seed lanes, two                                          948        626         4
intake, descriptor fields and admission hold             40         20          0
whole-read lanes, descriptor of 215 bits                 0          0           0
result unit, store, record register, word select         224        130         3
core register file, RESEED and two counters              110        75          0
control unit, IMAGE bit 1                                1          0           0
total                                                    1,323      851         7
with 30 % for estimating error                           1,720      1,106       7
budget, a tenth of 9d69f24                               2,874      2,105       12
measured growth, update image against golden             2,015      1,299       7
======================================================== ========== =========== ======

The reseed store is placed in block RAM. In distributed RAM it would take 312
LUT4 sites per lane, and the total with margin would be 2,531 sites. Every
figure in the table is an estimate until the unit table is run on both images
(``make unit-table``, which compares the two netlists and fails above the
budget). The last row is the measured growth of the whole design at commit
3ad49b7 (run record Release 1.1). Of it the seed lanes took 735 and 738 sites
and 366 flip-flops each, and the result unit 399 sites and 481 flip-flops,
above their estimates. The rest moved between other units in mapping.

7.2 Timing
----------

The seed lane reached 106.0 MHz out of context against its 89 MHz target (run
record Out-of-context timing of every unit). Its worst path runs from the rank
pipeline's context through step_complete and next_d0_context into the read of
the seed 0 start store. Reseeding adds no load to next_d0_context and no stage
to the loop. The new stores are read by the result stage or written from the
reseed write register, and the retry enters through adm2, whose output already
feeds next_d0_context. The adm2 input select depends only on the retry
register's valid bit, and the retry-end decisions at decide 1 come from bits
registered at decide 0. The result store spreads over nine blocks instead of
six, and its record register remains the one stage between the stores and the
word select.

The targets are unchanged. The seed lane and the result unit must reach 89 MHz
out of context. With RESEED = 1 the seed lane reached 96.77 MHz and the
result unit 94.78 and 110.18 MHz on seeds 1 and 2 (run record Release 1.1),
and the update image must meet every clock, hold included, on
the committed seed and on at least one of three others, with every route-flow
check passing. Clocks, pins, floorplan regions and I/O timing are untouched.

8 Verification
==============

8.1 Model
---------

fmimodel predict takes --reseed-retries, 0 to 4 and 0 unless set. With 0 the
prediction file and every present figure are unchanged. With 1 to 4 each
prediction line gains four fields, bytes 32 to 47 of the long record as four
words of eight hexadecimal digits, and its line count includes the retry
steps. The predict command then also prints, for seeds 1 and 2, the
candidates, each outcome, the seeds retried, the retries started and the
lines and steps of the retries. The workload kind repeats draws every read
from the middle of a planted repeat copy, with the substitutions and N
placement of the mixed kind, so that every outcome occurs.

The origin counts need the suffix array and the read origins, which a
prediction file does not hold. They are given only by
``fmimodel stats --predictions FILE --index DIR --reads FILE`` on a long
prediction file: the narrowed intervals that keep or exclude the read's
origin, the repetitive reads whose narrowed seed keeps it, and the reads whose
origin lies in a golden seed interval but in no narrowed one. The stats
command refuses these options on a golden prediction file.

A prediction file carries no retry count. For RESEEDS_A and RESEEDS_B the
retries started for a seed are e / 5, plus one when its outcome is
RETRY_EMPTY or RETRY_ECC, or they are read from the Python API
(reseed.reseed_batch). The model does not know which half a read is
dispatched to, so it cannot tell lane A from lane B. A testbench either
compares the sum of the two counters or credits each read's count to the lane
that it observed taking the read.

The model's check command and its unit tests confirm the following:

* bytes 0 to 31 equal the prediction at R = 0, except lines, which exceeds it
  by the lines of the retry steps,
* every non-zero reseeded slot equals a search of read[a - e, b), and for
  RETRY_EMPTY a search of read[a - e - 5, b) is empty,
* R = 0 gives the plain prediction bit for bit,
* BLOCKED appears exactly when the seed is a candidate and its neighbour holds
  an N,
* a --bad-lines line that only a retry step reads gives RETRY_ECC, the last
  completed interval and a clear ECC bit.

The mixed workload at R = 1, 2 and 4 gives the figures of section 6.4, and
the 61 tests of tests/model/test_reseed.py pass (run record Reseeding
predicted on the mixed workload).

8.2 Unit testbenches
--------------------

The lane testbench runs both lanes of a half against the model with R = 0, 1
and 4 at REP_LIMIT 0, 2 and 64, on the mixed and repeats workloads, with
stalls and full lanes. It adds uncorrectable lines on the first and the
second line of a retry step, reads with N in either neighbour, reads with both
seeds retried, retries that fail on their first step, and a core reset while a
retry is in the retry register, in adm2, in the loop, in the reseed write
register and in the result stage. Its assertions check that every admitted
read is offered exactly once, that a context never has a retry pending while a
step of it is in flight, that no retry writes the interval or record store,
and that every read's line count equals the model's. The exact 150-base run
must still request in 95 % of cycles. On the repeats workload at REP_LIMIT 0
and R = 4 the half, fed through its whole-read lane, must request the bank in
at least 70 % of cycles, against the 63.75 % that the target needs.

The intake testbench checks the new descriptor fields for every length, R
latched across a RESEED write, and the admission hold at a change of kind with
the result unit's empty signal late by one and by two cycles, and a hold with
254 and 255 slots unreleased, during which no read takes a slot in use and
the bases of every slot in use are unchanged. The result
testbench checks long and short records in every word, zeros in bytes 32 to
47 from the whole-read lanes and the intake, frames of 30 long records, the
store read at word 10 and a change of kind. The core register file is
checked in the loader testbench, which runs a golden and an update build
side by side: RESEED's reset and refusals, the two counters, and status 2 at
0x12C, 0x1D0 and 0x1D4 in the golden build.

8.3 Top-level cases
-------------------

The new cases run with IMAGE = 1 and are given in the following table.

=================== ===== ===================================================================
Case                Level Covers
=================== ===== ===================================================================
reseed_mixed        both  400 mixed and 400 repeats reads at R = 4, long records, LINES,
                          STEPS and RESEEDS equal to the model
reseed_change       core  RESEED written 0, 4, 2 and 0 and REP_LIMIT changed with reads
                          admitted. Each read keeps its admission values, admission is held
                          at each change of kind, frame types and numbers are checked
reseed_ecc          both  double errors in lines read only by retry steps, RETRY_ECC, the
                          interval kept, ECC bit clear, UNCORRECTABLE counted
reseed_core_reset   both  core reset with retries in flight and with admission held,
                          first-cycle access, RESEED kept
reseed_global_reset core  global reset with retries in flight, RESEED back to 0, 32-byte
                          records after it
reseed_load_drain   both  load mode requested with retries in flight, every read released
                          before load mode is in force
reseed_link_down    top   cable pulled with retries in flight, results sent or counted,
                          index kept
=================== ===== ===================================================================

Every present case also runs on IMAGE = 1 with R = 0. A case whose checks are
records, replies and counters keeps its expected results on both images. A
case that reads IMAGE, BOOT_STATUS or the addresses 0x12C, 0x1D0 and 0x1D4, or
that checks flash traffic or the boot sequence, gets expected results for each
image. Of the present cases these are registers and flash_update and the boot
cases of the control unit testbench. On IMAGE = 1 the registers case expects
IMAGE = 3, BOOT_STATUS bit 31 set and the new registers in place of the
unassigned 0x12C and 0x1D0. The checker also fails a RESULT_RESEED frame of
more than 30 records.

8.4 Rate runs
-------------

The core rate run is repeated on the update image with R = 4 at REP_LIMIT 64
on 20,000 mixed reads, and with R = 4 at REP_LIMIT 0 on 5,000 repeats reads,
where every found seed 1 and 2 is retried. Both must reach 85 million lines
per second with zero mismatches and line, STEPS and RESEEDS totals equal to
the model. Both report the mean and the largest reorder buffer occupancy. The
mixed run is also made at the pins, where the transmit wire use is reported.

A fill-and-stall run interleaves one 150-base repeats read, retried at
REP_LIMIT 0 and R = 4, with 31 exact 75-base reads, so that slow reads hold
the head of the reorder buffer while fast ones finish behind them. It must
report the cycles in which all 256 slots are in use, fail when there are none,
and still reach 85 million lines per second with zero mismatches. The slow
read is one of the worst reads below (tb/rate/worst.py), so it takes all four
retries of both seeds. A slow read lives about 8,400 cycles, and an exact
75-base read is admitted every 44 cycles, so this run cannot fill the buffer
(Design Review of the Engine, section 5.1, finding G2). It stays in as a
listed miss, and a second run with the same checks puts 31 random 75-base
reads behind each slow read. A random read ends after a few steps of each
search, so reads are admitted faster than the slow read finishes.

The worst-read run draws 2,000 150-base reads from clean windows of the
tandem-repeat copies with their first base changed, so that the whole-read
search fails at its last step and both seeds take four retries over repeat
sequence, and runs them at REP_LIMIT 0 and R = 4. It reports the reads per
second against 156,000 and the lines per read against 538.

8.5 Planted faults and models
-----------------------------

Before any run, the planted-fault check draws new rows over the reseed lines
of the seed lane, the intake's admission hold, the result unit and the core
register file, and one over the flow settings that build and check the update
image. A row that survives shows a gap in the testbenches and gets a case.

The long record and the admission hold change rules that the Murphi models of
the Specification, section 14.4, check. Those two models are kept unchanged,
and two new models checked the new rules before the RTL of the result unit
and the intake was changed (section 8.6). The retry path is a loop inside one context
and is checked by the lane testbench's assertions.

8.6 Model checking of the admission hold
----------------------------------------

The long record and the admission hold were model-checked in two new Murphi
models before any RTL of the upgrade was written. The two models of the
Specification, section 14.4, are unchanged, because the link, credit and
reply rules that they check are kept and each of them already takes two
minutes or more of the five allowed. Both new models run under ``make model``
(models/murphi/run.sh, rumur with its C compiled at -O2 -mcx16, two threads,
five minutes per model).

The messages model (reseed_messages) follows each unit as a set of messages.
The host writes RESEED at any time. The intake latches R when it parses a
read, holds a read of the other kind and sends each admission as a message
to the result unit. Two lanes finish in any order, and a read with R above
zero may go back once from the result stage into its loop before its result
is written. The result unit releases in admission order into a frame whose
type, and the kind of each record in it, are taken from the intake's level.
The intake sees the result unit's empty signal only through a register of
its own, refreshed at any time, and one core reset may come at any point. The
host checks frame numbers, frame types and the kind of every record.

The pipeline model (reseed_pipeline) follows the intake's admission and the
result unit cycle by cycle. An admission decided in cycle t drives adm_valid
in cycle t + 1 and moves the admitted count in cycle t + 2, and the intake
registers the result unit's empty signal once before it uses it. After an
admission the back end of the intake is busy for at least one cycle, as it
is for an INVALID read, so two admissions are at least two cycles apart. The
reorder buffer, the write stage, the store read one word ahead of the fetch,
the record register, the frame builder with records of two lengths and
frames of two limits, the flush timer, the probe and the output register with
tx_ready stalls are all modelled. Memory words that the unit no longer owns
are undefined.

Both models check the properties given in the following table.

============ ==================================================================
Property     Check
============ ==================================================================
ownership    an admission finds its slot free, a result is written once into
             an admitted slot, and a slot is read and released only when
             written
data         every record leaves with its own read's id, result and kind, and
             with the words of its kind
order        release is in admission order, the reorder buffer and an open
             frame hold one kind, which is the intake's level, no frame mixes
             kinds, a frame without records is a RESULT_BATCH, and frame
             numbers run on across both types and restart at 0 after a core
             reset
limits       no frame holds more records than its kind allows, and no ready
             record waits past the flush time
liveness     from every state the hold ends and every read and probe reaches
             the tx stream or the host
============ ==================================================================

8.6.1 Sizes and results
~~~~~~~~~~~~~~~~~~~~~~~

The sizes and results of the run record Murphi models of reseeding
(runs/murphi-reseed) are given in the following table. A long record stands
for 12 words and a short one for 8, and frames of 2 and 3 records stand for
frames of 30 and 45.

=============== ==================================================== ========== =========== =====
Model           Sizes                                                States     Rules fired Time
=============== ==================================================== ========== =========== =====
reseed_messages 3 slots, 2 lanes, 1 retry per read, frames of 2      7,426,848  47,716,448  108 s
                records, read ids mod 4, frame numbers mod 2, one
                core reset
reseed_pipeline 3 slots, 1 writer port, records of 2 and 3 words,    175,104    1,689,120   21 s
                frames of 3 and 2 records, flush time 1 cycle, two
                quiet cycles, frame numbers mod 2
=============== ==================================================== ========== =========== =====

Both models pass. Their planted faults are given in the following table. The
testbench case of each caught fault is added to the cases of sections 8.2 and
8.3.

======================================= =============== ============================================ =============================================================
Planted fault                           Model           Found                                        Testbench case
======================================= =============== ============================================ =============================================================
hold dropped                            both            reorder buffer holds both kinds              reseed_change with reads in flight at each change of kind
one quiet cycle after an admission      pipeline        a read with R = 0 is admitted, the next      intake testbench: an INVALID read with R = 0 into an empty
                                                        read with R = 4 two cycles later while the   buffer, RESEED written to 4 and the next read parsed so that
                                                        first is still on its way into the buffer    it could be admitted two cycles after the first
empty flag taken before the admission   messages        as the row above                             as the row above
arrives
empty ignores the open frame            both            the level changes inside the last record of  result testbench: change of kind while the last long record
                                                        a frame                                      of a frame is held in the output register by tx_ready low
fetch at the last word of a short       pipeline        record fetched before its store read         result testbench: long frames of two or more records with
record                                                                                               tx_ready stalls on words 10 and 11
long frames take the short limit        pipeline        frame of more records than its kind allows   result testbench: 31 long records ready, one frame of 30
empty frame typed by the level          both            a probe with the level high sends a          core testbench: credit probe with R = 4 and the buffer empty,
                                                        RESULT_RESEED without records                frame type RESULT_BATCH
RESULT_RESEED frames keep the frame     pipeline        frame number out of sequence                 reseed_change checks frame numbers across both types
number
record kind or length taken per record  both            equivalent, three faults                     none
or at each fetch
======================================= =============== ============================================ =============================================================

8.6.2 Findings
~~~~~~~~~~~~~~

The hold keeps the reorder buffer to one kind, and with it every frame. The
level changes only at the admission of a held read, into a buffer that is
empty and a builder that is idle with its output register empty. A frame
builder that takes the kind of each record from the record, or samples the
level at each fetch, therefore sends the same stream as one that takes the
level, and both models pass with either. The choice is free, and no test can
tell them apart.

Two quiet cycles are exactly enough for an intake that registers the empty
signal once. The result unit's empty signal is stale in the cycle after an
admission decision and its registered copy in the cycle after that, so the
hold may end only when neither of the two cycles before held an admission.
With one quiet cycle the pipeline model admits a read of the other kind
behind a read admitted two cycles earlier. That needs an INVALID read,
because only its back end frees after one cycle. Any further register on the
empty signal needs one more quiet cycle.

The empty signal must cover the open frame and the output register, as it
does now. An empty signal that looks at the slots alone lets the level change
while the last record of the old kind is being sent.

A frame opened by a probe while the level is high must still be a
RESULT_BATCH, so the frame type is given by the level and a non-zero record
count together. Both types take their number from the one frame counter,
which the core reset clears.

8.6.3 Decisions in the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The following rules were decided in writing the models, and the RTL must keep
them:

* R is latched when the intake's parser hands the read on, so a held read
  keeps its R across a later RESEED write. Only zero and non-zero matter to the hold and
  the builder, so R is one bit in both models.
* The level is a register of the intake, loaded on the edge that raises
  adm_valid for the held read.
* Quiet cycles count the intake's admission decisions, not adm_valid.
* After a core reset the level is 0, the registered empty signal is high and
  the quiet count is full, so a first read with R above zero is admitted at
  once.
* A writer offers a slot only after the result unit has taken its admission.

8.6.4 What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline model leaves out the core reset, because it returns every
register to the start state and so adds no state. It also leaves out the
loader replies, whose frames only keep the builder busy and delay the end of
a hold, four of the five writers with the arbiter, and the credit word. The
messages model leaves out the link, its losses, the credit limit and repeated
reads, which the result messages model covers with unchanged rules. It also
leaves out the load-mode drain, calibration, the global reset, more than one
core reset, INVALID reads, more than one retry per read, and a dispatch
separate from the admission, so a read is admitted only when a lane is free.
Retries are only a delay in both models, and their own rules are checked by
the lane testbench (section 8.2). Neither model bounds the length of a hold.

9 Document Changes
==================

The Specification, sections 13.4, 13.5 and 14.4, already gives the model's
long prediction file, the repeats workload and the two new Murphi models, and
the Design Review of the Engine, section 5, gives the review of this plan.
The upgrade is built, and the sections of the project documents given in the
following table have been changed to describe it.

============================================= ===========================================================
Document and section                          Change
============================================= ===========================================================
Specification, 1.1 and 5.10.1                 the images differ in the boot logic and in reseeding
Specification, 3                              a reseeding section from section 2 of this document
Specification, 4.1, 4.3 and 4.4               frame type 0xB1, the long record, frames of one kind
Specification, 5.2.4                          descriptor bits 214..208, the admission hold
Specification, 5.3 and 5.6                    retry path, reseed store, result port, result store of
                                              nine blocks, store read at word 10
Specification, 12.2 and 12.4                  538 lines and 157,993 reads per second at R of 1 or more,
                                              link use of long records, block RAM and logic of both
                                              images
Specification, 14                             new cases and rate runs
Interface Specification, 2.2 and 2.3          RESULT_RESEED, frames of one kind, the admission hold
Interface Specification, 3.2 and 3.3          IMAGE bit 1, RESEED at 0x12C, 22 counters up to 0x1D4
Interface Specification, 4.1                  a RESEED write with reads in flight, a change of kind
============================================= ===========================================================

10 Assumptions
==============

The plan rests on the following assumptions:

* the customer accepts that seed 0 is never reseeded, because a forward
  extension would need a new jump lookup and a full new search,
* the host treats a reseeded interval as a hint, verifies its hits and falls
  back on the original seed interval,
* the rule that blocks a seed on any N in its neighbour is accepted, at a cost
  of 121 of the 1,345 candidates of the mixed workload (section 6.4),
* a retry that reads an uncorrectable line is reported in its outcome only, so
  the status word keeps its meaning,
* the evaluation of 6 cycles, the re-entry of 12 cycles, the hold at a change
  of kind and every resource figure are estimates until the unit table, the
  out-of-context runs and the rate runs of the update image are recorded.
