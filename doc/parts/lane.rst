5.6 Search lanes
----------------

5.6.1 Design
~~~~~~~~~~~~

Both lanes of a half are the module fmi_lane. With SEED_LANE = 0 it is the
whole-read lane, fed by the intake. With SEED_LANE = 1 it is the seed lane,
fed by the handoff of the whole-read lane of the same half. Each lane holds 32
contexts, one read per context, and runs on the core clock with the core
reset.

The search state of a step travels as a token through a ring made of the
request queue, the bank, a five-stage rank pipeline and two decide stages, and
comes back to the request queue as the next step. The state that the response needs (line addresses,
offsets, symbol, position, line count) is written into a 32-entry step store
when the step is queued and read back by the response tag. Data that stays
fixed for a read is kept per context: the descriptor in the whole-read lane,
and the admission record and the seed 0 start in the seed lane.

A step issues one request when its bounds share a line and two requests
otherwise, on consecutive grants of the lane. The first request of a step also
reads the next base of the read from the base store, so the symbol of the
next step is in the context before the step completes. A two-line step
completes when its second bound has been ranked. The bound that arrives first
is held per context with its error flag.

The lane offers a request in every cycle in which its queue holds one, and
holds it unchanged until it is granted. The queue never fills, because a
context has at most one step queued or in flight. Interleaving many reads to
cover the memory latency, and keeping the seed 2 interval from the whole-read
search so that only two seeds are searched again, follow FPGA Implementation of
a Short Read Mapping Accelerator, sections 3.1 and 3.3.

5.6.2 Ports
~~~~~~~~~~~

The ports are given in the following table. Streams transfer when valid and
ready are both high.

==================== ===== ====== =================================================
Signal               Width Dir    Meaning
==================== ===== ====== =================================================
clk, rst             2     in     core clock and core reset
in_valid, in_ready   2     in/out read in, refused while rst is high
in_desc              208   in     descriptor (section 5.5)
in_lines             16    in     lines read so far, seed lane only
in_seed2             52    in     seed 2 interval, seed lane only
in_seed2_empty       1     in     seed 2 has no interval, seed lane only
free_contexts        6     out    contexts not in use, 0 to 32
ho_valid, ho_ready   2     out/in handoff, whole-read lane only
ho_desc              208   out    descriptor as admitted
ho_lines             16    out    lines read by the whole-read search
ho_seed2             52    out    seed 2 interval, top in 51..26, bot in 25..0
ho_seed2_empty       1     out    seed 2 has no interval (empty or not searched)
req_valid, req_ready 2     out/in bank request (section 5.2)
req_line             20    out    line address
req_symbol           2     out    symbol of the step
req_tag              8     out    context and bound, below
rsp_valid            1     in     this lane's response
rsp_tag              8     in     tag of the request served
rsp_word0, rsp_word1 128   in     corrected line data
rsp_super            26    in     superblock count of the line and symbol
rsp_error            1     in     uncorrectable line or tag mismatch
base_rd_en           1     out    base read, only with the grant of a first line
base_rd_slot         8     out    result slot of the read
base_rd_pos          8     out    position of the next step's base
base_rd_data         2     in     BASE_LATENCY cycles after base_rd_en
c_table              104   in     C(A) in 25..0 up to C(T) in 103..78
sentinel             25    in     SENTINEL
res_valid, res_ready 2     out/in finished result (section 5.7)
res_slot             8     out    result slot
res_status           16    out    status bits of section 4.3
res_lines            16    out    lines of the whole read and its seeds
res_top, res_bot     156   out    three bounds each, slot 0 in 25..0
idle                 1     out    no context in use
ev_step              1     out    one cycle per completed step
==================== ===== ====== =================================================

base_rd_en is a function of req_ready in the same cycle. The two lanes of a
half are never granted together, so they never drive the base store port
together, and the half combines the two ports with an OR.

The tag of a request is given in the following table. A response carries the
tag back and selects the context and the bound that its line serves.

====== ===============================================================
Bits   Field
====== ===============================================================
4..0   context
6..5   0 both bounds in this line, 1 top bound, 2 bottom bound
7      zero
====== ===============================================================

5.6.3 Search of a read
~~~~~~~~~~~~~~~~~~~~~~

The whole-read lane starts a read at the jump interval of its last seven bases
and the first symbol from the descriptor, and steps from position L - 8 down
to 0 (section 3.1). The interval after the step at position 2k is kept as
seed 2. A read whose search reaches position 0 with a non-empty interval is
finished in the whole-read lane with WHOLE. A read whose search becomes empty
is handed over with its line count and seed 2. ho_seed2_empty is set when seed
2 has no interval, because the search became empty at a position of 2k or
above or because seed 2 was not searched.

The seed lane takes a read from the handoff, searches seed 1 from position
2k - 8 down to k and then seed 0 from k - 8 down to 0, each from its jump
interval and first symbol. It then reads back the three intervals, forms the
REP flags with the repetitive limit of the descriptor and releases the result.

The result status bits that each lane can set are given in the following
table. A slot without an interval holds zeros.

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

Every step adds one or two lines, by the rule of section 2.5, to the line
count of its read. The count includes the failing step of an uncorrectable
line. Jump lookups are not counted.

5.6.4 Step pipeline
~~~~~~~~~~~~~~~~~~~

The stages of one step are given in the following table, in cycles from the
grant of the request that completes the step. With a free bank the next
request of the same context is granted 19 cycles after the previous one, so
one lane needs at least 19 ready contexts to request a line in every cycle.
32 contexts leave the margin for two-line steps and for grants lost to the
other lane of the half.

====== ============ =====================================================
Cycle  Stage        Work
====== ============ =====================================================
0      issue        request granted, next base read on a first line
3      base         next symbol written into the context
8      response     bank response at the port (BANK_LATENCY)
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

A completed step and a new read share the decide stages. A new read enters
only in a cycle without a completed step, so responses are never stalled. A
lane that is granted every cycle can therefore delay admission, but only
while the bank is busy with its own requests.

5.6.5 Special cases
~~~~~~~~~~~~~~~~~~~

A read with a non-ACGT base is searched in the whole-read lane over seed 2
only, from L - 8 down to 2k, and is handed over whatever the outcome. When
seed 2 holds the base, the read is handed over at once with no line read.
In the seed lane, a seed flagged N is not searched.

A jump interval with top >= bot ends its search at once with no line read.
In the whole-read lane this hands the read over with seed 2 empty. In the seed
lane the seed is EMPTY.

An uncorrectable line ends the step that read it once both lines of the step
have returned. In the whole-read lane the read is finished with WHOLE_ECC and
no seed is searched. In the seed lane the seed gets ECC and the read goes on
with the next seed.

The core reset empties every context, the queues and the output stage. A read
offered during the reset is not accepted, and the lane accepts a read in the
first cycle after the reset ends.

5.6.6 Resources and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane was synthesized with synth_ecp5 -nowidelut and placed and routed
alone with nextpnr-ecp5 --out-of-context at 89 MHz with the static placer. The
figures are given in the following table. The logic cells include those used
as distributed RAM, whose write ports take the RAM write cells.

============= =========== ========= ====== ========== ========== ==========
Lane          Logic cells RAM write FF     Block RAM  Multiplier Fmax
============= =========== ========= ====== ========== ========== ==========
whole-read    3,113       136       1,889  6          0          113.8 MHz
seed          4,374       246       2,546  0          0          106.0 MHz
============= =========== ========= ====== ========== ========== ==========

Placer seeds 2 and 3 gave 111.7 and 116.3 MHz for the whole-read lane and
106.1 and 110.8 MHz for the seed lane. Both lanes stay well below the
estimates of 7,000 and 7,500 LUT4 and below the ten block RAMs planned for
each. The six block RAMs of the whole-read lane hold the 208-bit descriptors
for the handoff. The other stores hold 32 or 64 entries and sit in distributed
RAM.

5.6.7 Verification
~~~~~~~~~~~~~~~~~~

The unit testbench connects both lanes of a half to a bank model with
work-conserving round robin and BANK_LATENCY, a base store model with
BASE_LATENCY, and two result sinks. Every result, line count included, is
compared with the reference model. The runs are given in the following table.

=================== ============================================================
Run                 Conditions
=================== ============================================================
mixed               mixed workload and every length from 75 to 150 with
                    mismatches and N at the seed edges, seven uncorrectable
                    lines, repetitive limits 0, 2 and 64 changing per read
mixed_stall         grants 50 %, handoff 30 %, result ready 40 %
mixed_reset         core reset in mid-traffic, grants 80 %
mixed_full          handoff held until the whole-read lane has been full for
                    500 cycles, results held until the seed lane has been full
plain               3,000-base random genome, empty jump intervals, one
                    superblock holding the sentinel
plain_stall         grants 60 %, handoff 20 %, result ready 30 %
plain_serial        one read at a time, step loop must stay below 24 cycles
exact150_rate       exact 150-base reads, bank always granting, the whole-read
                    lane must request a line in at least 95 % of the cycles
=================== ============================================================

The testbench also checks that a request is held until its grant, that the
base store is read only with the grant of a first line, that ev_step pulses
once per completed step, and that both lanes are idle with 32 free contexts at
the end of every run. Over the mixed, mixed_stall, mixed_reset and a full-lane
plain run, 98.8 % of the lines of the lane source are executed. The lines
missed are the unreachable default states of the two output state machines.

Six faulty copies of the lane are built and run on the mixed case, and each
must fail: a bottom offset one short, seed 2 captured a step late, an
inclusive repetitive limit, the sentinel left in the T count, a dropped
first-line error and a base read on the second line of a step.
