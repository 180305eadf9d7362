# Reference model workloads and mapping rates

Commit: a7799a0 (model code); figures made by that code before it was committed, unchanged since

## 1 Mixed workload

A mixed workload of 100,000 reads was drawn with seed 1 from the full-size
index of the index build record (16,000,000-base genome, seed 1) and
predicted at REP_LIMIT = 64. Both commands ran with model/ on PYTHONPATH and
two threads allowed.

    OMP_NUM_THREADS=2 /usr/bin/time -f "%e s %M KiB" python3 -m fmimodel workload \
        --index build/model/full --kind mixed --count 100000 --seed 1 --out build/model/full/mixed.reads
    OMP_NUM_THREADS=2 /usr/bin/time -f "%e s %M KiB" python3 -m fmimodel predict \
        --index build/model/full --reads build/model/full/mixed.reads --out build/model/full/mixed.pred

The workload took 6.1 s and 91 MiB. The prediction took 10.0 s and 347 MiB,
with the following summary.

    reads                         100000
    whole                          65667     65.67 %     113.2 lines
    seeded                         30269     30.27 %      94.2 lines
    repetitive                       684      0.68 %     131.1 lines
    unmapped                        3380      3.38 %      46.7 lines
    ecc                                0      0.00 %       0.0 lines
    invalid                            0      0.00 %       0.0 lines
    mean lines per read           105.32
    max lines per read               367
    reads/s at 85 M lines/s       807061

The whole-read rate is close to the share of reads left without a change,
0.70 x 0.98 x 0.95 = 65.2 %, the rest being repeat reads that still match
whole after a substitution. 1,671 reads carry at least one REP flag. The
unmapped reads are the 2 % of random sequence and reads whose changes reach
every seed.

## 2 Exact sets and the boundary set

    python3 -m fmimodel workload --index build/model/full --kind exact75 --count 10000 --seed 2 --out build/model/full/exact75.reads
    python3 -m fmimodel workload --index build/model/full --kind exact150 --count 10000 --seed 2 --out build/model/full/exact150.reads
    python3 -m fmimodel workload --index build/model/full --kind lengths --seed 3 --out build/model/full/lengths.reads
    python3 -m fmimodel predict --index build/model/full --reads build/model/full/KIND.reads --out build/model/full/KIND.pred

The lines per read are given in the following table, with the read rate at
85 million lines per second.

| Set       | Reads   | Whole   | Mean lines | Max lines | Reads/s   | Predict |
|-----------|---------|---------|------------|-----------|-----------|---------|
| exact75   | 10,000  | 100 %   | 72.84      | 136       | 1,166,932 | 0.9 s   |
| exact150  | 10,000  | 100 %   | 147.97     | 286       | 574,428   | 0.9 s   |
| mixed     | 100,000 | 65.7 %  | 105.32     | 367       | 807,061   | 10.0 s  |
| lengths   | 684     | 11.1 %  | 93.58      | 263       | 908,324   | 0.5 s   |

An exact 75-base read takes 68 steps and an exact 150-base read 143, so
both spend about five two-line steps per read, near the jump where the
interval is still wide. The exact150 maximum of 286 lines is
the worst case of two lines on every whole-read step.

The lengths set holds every length from 75 to 150 in nine variants. In 602
of the 608 changed reads the changed seed alone was flagged (EMPTY for a
substitution, N for an N) and the others were found. In the remaining six
the changed seed still matched a repeat copy, or an unchanged seed was
repetitive, which the status reports as such.

## 3 Not checked

No uncorrectable lines were injected in these runs (`--bad-lines` unused),
so ECC and WHOLE_ECC figures are zero. The rates are those of the model and
were not compared with the RTL here.
