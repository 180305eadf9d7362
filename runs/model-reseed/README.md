# Reseeding predicted on the mixed workload

Commit: 07681af, in a fresh clone of that commit

## 1 Run

The full-size index (16,000,000-base genome, seed 1) was built again in the
clone, and the recorded mixed workload (100,000 reads, seed 1) was drawn
again from it and predicted at REP_LIMIT 64 with R = 0, 1, 2 and 4. Every
command ran with model/ on PYTHONPATH and two threads allowed. F is the new
index folder and B an output folder.

    python3 -m fmimodel build --genome-bases 16000000 --seed 1 --out $F
    python3 -m fmimodel workload --index $F --kind mixed --count 100000 --seed 1 --out $B/mixed.reads
    python3 -m fmimodel predict --index $F --reads $B/mixed.reads --out $B/mixed_r0.pred
    python3 -m fmimodel predict --index $F --reads $B/mixed.reads --reseed-retries R --out $B/mixed_rR.pred
    python3 -m fmimodel stats --predictions $B/mixed_rR.pred --index $F --reads $B/mixed.reads --json $B/mixed_rR.json

The new sram.hex, jump.hex and super.hex have the MD5 sums of the index of
the record Reference model index build. The build printed checksum
34bab4b333982210 rather than that record's c68cac2cc62963cf, because the
load-close checksum has covered the three settings words since commit
8839019. The redrawn read file and the prediction at R = 0 equal the
mixed.reads and mixed.pred of the record Reference model workloads and
mapping rates byte for byte. Each prediction took 9.0 to 10.5 s and 347 MiB,
and each stats command 1.1 to 1.5 s. The prediction files and stats output
at R = 1, 2 and 4 are byte for byte those of an earlier run on the
uncommitted model at f11df7a.

The predict command at R = 4 printed the following lines.

    repetitive                       684      0.68 %     157.7 lines
    mean lines per read           105.66
    max lines per read               441
    reseed                        seed 1      seed 2
    reseed_seeds                     749         596
    narrowed                         297         228
    retry_empty                       111          99
    blocked                           66          55
    retries                         2042        1563
    retry_lines                    19479       14845
    retry_steps                    10007        7652

The stats command at R = 4 added the origin counts.

    narrowed_with_origin                         314
    narrowed_origin_excluded                     211
    narrowed_origin_unknown                        0
    reads_origin_golden_only                     210
    repetitive_reads_narrowed_origin_kept          97

## 2 Results

The mapping classes come from bytes 0 to 31 and are the same at every R:
65,667 whole, 30,269 seeded, 684 repetitive, 3,380 unmapped, no ECC and no
INVALID reads. Seeds 1 and 2 have 749 and 596 candidates, of which 66 and 55
are blocked, so 1,224 seeds are retried at every R. The cost is given in the
following table, with the added lines and retry steps of seed 1 and seed 2
in parentheses.

| R | Retries | Added lines              | Retry steps             | Mean lines | Max lines | Reads/s at 85 M |
|---|---------|--------------------------|-------------------------|------------|-----------|-----------------|
| 0 | 0       | 0                        | 0                       | 105.32     | 367       | 807,061         |
| 1 | 1,224   | 11,714 (6,566, 5,148)    | 6,024 (3,364, 2,660)    | 105.44     | 387       | 806,164         |
| 2 | 2,212   | 21,111 (11,959, 9,152)   | 10,850 (6,134, 4,716)   | 105.53     | 407       | 805,447         |
| 4 | 3,605   | 34,324 (19,479, 14,845)  | 17,659 (10,007, 7,652)  | 105.66     | 441       | 804,439         |

The added lines fall on the repetitive and seeded classes alone, 18,196 and
16,128 of them at R = 4. The mean of the repetitive class rises from 131.1
lines to 139.7, 146.7 and 157.7 at R = 1, 2 and 4, and that of the seeded
class from 94.2 to 94.7 at R = 4.

The outcomes are given in the following table. A narrowed interval is
checked against the read's origin from the workload's origin column and the
suffix array. No read narrowed both seeds, and no narrowed seed came from a
random read.

| R | NARROWED | REPETITIVE | RETRY_EMPTY | RETRY_ECC | Narrowed, origin excluded | Repetitive reads narrowed | of which origin kept | Origin only in golden slots |
|---|----------|------------|-------------|-----------|---------------------------|---------------------------|----------------------|-----------------------------|
| 1 | 175      | 988        | 61          | 0         | 68                        | 67                        | 41                   | 67                          |
| 2 | 320      | 784        | 120         | 0         | 124                       | 110                       | 64                   | 123                         |
| 4 | 525      | 489        | 210         | 0         | 211                       | 169                       | 97                   | 210                         |

The last column counts the reads with a narrowed seed whose origin lies in a
golden slot and in none of their narrowed slots. The excluding intervals
were split with a short script on the Python API, reading the substitutions
from the origin column. At R = 4, 206 of the 211 hold a substitution inside
the extension [a - e, a) (65 of 68 at R = 1, 120 of 124 at R = 2). In each of
the other 5 the substitution lies inside the seed itself, whose golden
interval already excluded the origin.

A second script gave the saving weighed in the Field Upgrade, section 4.5.
At R = 4, 1,898 of the 14,845 retry lines of seed 2 belong to reads with an
N in seed 0, whose whole-read search stops at 2k. The other 12,947 were
traced step by step and are steps, with the same lines, that the whole-read
search of the read had already taken.

## 3 Against the plan

Every figure of the two tables of the Field Upgrade, section 6.4, as first
written from a prototype of the rule, is reproduced exactly, and so are its
206 and 5 and the 12,947 lines of section 4.5. The retry steps and the
origin-only count are new. The 61 tests of tests/model/test_reseed.py pass
at this commit (11.3 s).

## 4 Not checked

No uncorrectable lines were injected, so RETRY_ECC is zero here and is
covered only by the model tests. The repeats workload (5,000 reads, seed 1)
was predicted once at REP_LIMIT 0 and R = 4. It gave 143.37 mean and 420
maximum lines (592,853 reads per second), 1,015 REPETITIVE, 706 RETRY_EMPTY,
142 BLOCKED and, as REP_LIMIT 0 requires, no NARROWED seed. These figures
are not used elsewhere. Nothing was compared with RTL, which is not built.
