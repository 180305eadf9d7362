# Reference model index build

Commit: a7799a0 (model code); figures made by that code before it was committed, unchanged since

## 1 Full-size index

The full-size index was built from a 16,000,000-base synthetic genome with
seed 1, giving a text of n = 32,000,000 bases. The command ran with model/ on
PYTHONPATH and two threads allowed.

    OMP_NUM_THREADS=2 /usr/bin/time -v python3 -m fmimodel build \
        --genome-bases 16000000 --seed 1 --out build/model/full

The tool printed the following lines.

    text length 32000000, lines 1000001, sentinel 20422099, C [1, 7994181, 16000001, 24005821]
    checksum c68cac2cc62963cf
    Elapsed (wall clock) time (h:mm:ss or m:ss): 0:12.11
    Maximum resident set size (kbytes): 2064048

The build covers the genome, the suffix array, the BWT, lines with check
bits, both tables and all images. Its figures are given in the following
table.

| Quantity                 | Value                                   |
|--------------------------|-----------------------------------------|
| text length n            | 32,000,000                              |
| lines                    | 1,000,001                               |
| SRAM words per bank      | 2,000,002                               |
| SENTINEL                 | 20,422,099                              |
| C(A), C(C), C(G), C(T)   | 1, 7,994,181, 16,000,001, 24,005,821    |
| load-close checksum      | 0xc68cac2cc62963cf                      |
| planted repeat bases     | 388,000 in 1,398 copies                 |
| wall time                | 12.1 s (11.5 s on a repeat)             |
| peak memory              | 2.0 GiB                                 |
| sram.hex                 | 37 MB                                   |

A second build into another folder gave identical sram.hex, jump.hex and
super.hex (equal MD5 sums) and the same checksum, so the build is
deterministic from its seed.

## 2 Self-consistency on the full index

    OMP_NUM_THREADS=2 python3 -m fmimodel check --index build/model/full

The check passed in 25 s with a peak of 1.1 GiB. It compares the line-rule
rank with a running count at a million random positions and at every
superblock start, checks all 16,384 jump entries against seven backward
steps, decodes a sample of 4,096 lines with their tags, compares the vector
checksum with a plain loop over all 2,018,434 values, and runs 100 string
and 200 read searches against a scan of the text. Rank is checked only at
the sampled positions on this index. It is checked at every position on the
small index below.

To show that the check catches faults, a line count, a jump entry, the
sentinel register and an ECC column were each altered once in a copy of a
small index. Every alteration was reported (occ mismatch for the line count
and the sentinel, jump mismatch, column set not distinct), and the restored
index passed.

## 3 CI index

The CI index is a 50,000-base genome with seed 1 (n = 100,000).

    python3 -m fmimodel build --genome-bases 50000 --seed 1 --out build/model/ci
    python3 -m fmimodel workload --index build/model/ci --kind mixed --count 2000 --seed 1 --out build/model/ci/mixed.reads
    python3 -m fmimodel predict --index build/model/ci --reads build/model/ci/mixed.reads --out build/model/ci/mixed.pred

Its figures are given in the following table.

| Step                        | Wall time | Peak memory |
|-----------------------------|-----------|-------------|
| build (3,126 lines)         | 0.43 s    | 45 MiB      |
| workload, 2,000 mixed reads | 0.49 s    | 38 MiB      |
| predict, 2,000 reads        | 0.49 s    | 37 MiB      |
| check (fresh 40,000 bases)  | 6.4 s     | 57 MiB      |

The CI index has SENTINEL = 5,599, C = 1, 24,650, 50,001, 75,352 and
checksum 0x979e4767a60a4c8a. Its mixed reads average 95.9 lines. At
REP_LIMIT = 64 none of them is repetitive, because the short genome holds
only two or three copies per family. A CI run that must exercise REP needs
a lower limit. With `--rep-limit 2` the same reads carry 23 REP flags and 11
reads map to repetitive seeds only.

## 4 Not checked

The images were not loaded into a simulator here. Rank at every position of
the full index was not compared, only at the sampled positions.
