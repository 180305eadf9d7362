10 Reference Model
==================

The reference model is the Python package fmimodel. It builds the index from
a synthetic genome, writes the SRAM and table images, makes workloads and
predicts every result record bit for bit, line count included. It follows
sections 2 to 6 and is the source of every expected value in the testbench.
It needs Python 3.11, numpy and pydivsufsort, at the versions pinned in
model/requirements.txt, and runs as ``python3 -m fmimodel`` with model/ on
PYTHONPATH or after ``pip install model``.

10.1 Commands
-------------

The commands are listed in the following table.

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
``python3 -m fmimodel build --genome-bases 16000000 --seed 1 --out DIR``.
The CI index uses ``--genome-bases 50000 --seed 1`` (n = 100,000). The
prediction command takes ``--rep-limit`` for REP_LIMIT and ``--bad-lines``
for the lines whose reads are to be treated as uncorrectable. Without
``--rep-limit`` the value stored at build time is used, 64 unless set.

10.2 Synthetic genome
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
exact       120     300     1        0           36,000
tandem      30      50      40       1 %        60,000
=========== ======= ======= ======== ========== ==========

The families take 388,000 bases, 2.4 % of the genome. For a shorter genome
the copy count is scaled by its length over 16,000,000 and rounded, with at
least two copies per family, and a genome whose repeats would exceed half its
length is refused. The CI genome of 50,000 bases therefore holds 11 copies.
The text is the genome followed by its reverse complement (A and T, C and G
swapped, order reversed).

10.3 Index build
----------------

The suffix array of the text is computed by divsufsort and the sentinel
suffix is placed first. BWT position i holds the base before suffix SA[i],
and the position whose suffix starts the text holds the sentinel. Lines,
check bits, the superblock table and the jump table then follow sections 2.2
to 2.4. A superblock entry whose range starts past the end of the BWT holds
the total count of its symbol. The jump table is taken from the suffix array
by grouping suffixes on their first seven bases.

The build writes the files in the following table into its output folder.

================== =============================================================
File               Content
================== =============================================================
index.json         C(A..T), SENTINEL, TEXT_LENGTH and REP_LIMIT
genome.npy         genome codes
repeats.json       family, copy, start, length, strand and divergence of each copy
bwt.npy, sa.npy    BWT (n + 1 codes, sentinel as 0) and suffix array
line_words.npy     word 0 and word 1 data of every line
line_checks.npy    check bytes of word 0 and word 1 of every line
superblock.npy     2,048 superblock entries
jump.npy           16,384 jump entries as top, bot
sram.hex           SRAM image
jump.hex           jump table image
super.hex          superblock table image
settings.json      settings, line count, load-close checksum, genome length, seed
================== =============================================================

10.4 Image formats
------------------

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

Only the loaded lines, 0 to ceil((n + 1) / 32) - 1, are in sram.hex. Word
addresses above them are never written by a load.

10.5 Workloads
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
=========== ====================================================================

In the mixed kind 2 % of the reads are random sequence, 10 % are drawn
across the middle of a planted repeat copy and the rest from the whole
genome. Then 30 % of the reads receive 1, 2 or 3 substitutions (equally
likely) at distinct random positions, and 5 % receive one N. Half of those
N are placed at a seed edge (0, k - 1, k, 2k - 1, 2k or L - 1) and half at
a random position. The nine variants of the lengths kind are the exact read,
one substitution at k - 1, k, 2k - 1 or 2k, and one N at the same four
positions.

A read file has one comment line naming its generator, then one read per
line with the id, the bases and the origin separated by tabs. The origin
gives the source, strand and start, followed by ``mm`` and the substituted
positions or ``n`` and the N position where present.

10.6 Predictions
----------------

A prediction file has two comment lines, the second naming the columns, then
one line per read with the fields in the following table, separated by
spaces.

======= ==========================================================
Field   Content
======= ==========================================================
1       read id, decimal
2       status, four hexadecimal digits (section 4.3)
3       lines, decimal
4 to 9  top and bot of slots 0, 1 and 2, decimal
======= ==========================================================

A read is counted in exactly one mapping class. A read with WHOLE set is
mapped whole. Otherwise it is seeded when a slot holds an interval without
REP, repetitive when every slot interval has REP, and unmapped when no slot
holds an interval. Reads with WHOLE_ECC or INVALID are counted apart.

10.7 Self-consistency checks
----------------------------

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

10.8 Derived figures
--------------------

The customer's 32 million bases are taken as 32 x 10^6, which the model
builds as n = 32,000,000. The other reading, 32 x 2^20 = 33,554,432 bases,
exceeds the limit of section 2.1. The sizes that follow are given in the
following table.

============================== ===================================
Quantity                       Value
============================== ===================================
text limit 2^25 - 2            33,554,430 bases
spare below the limit          1,554,430 bases, 4.9 % of 32 x 10^6
BWT positions                  32,000,001
lines                          1,000,001 of 1,048,576
SRAM words per bank            2,000,002 of 2,097,152
superblocks in use             489 of 512
============================== ===================================

A read of length L takes L - 7 steps in its whole-read search and k - 7 in
each of seeds 0 and 1, one or two lines per step. A 150-base read therefore
reads at most 286 lines for the whole read and 458 in all, because seed 2 is
taken from the whole-read search. The measured lines per read on the full
index are given in the following table, with the read rate they give at
85 million lines per second.

=========== ========= ============= ========== ================
Workload    Reads     Mean lines    Max lines  Reads per second
=========== ========= ============= ========== ================
exact75     10,000    72.8          136        1,167,000
exact150    10,000    148.0         286        574,000
mixed       100,000   105.3         367        807,000
=========== ========= ============= ========== ================

The mixed workload at REP_LIMIT = 64 maps 65.7 % of its reads whole, 30.3 %
by seeds, 0.7 % to repetitive seeds only, and leaves 3.4 % unmapped.
