# Rate run, exact 150-base reads on the full index

Commit: 658433c, repeated at db0b9a2 (after the result store change) with identical lines, cycles and results

## 1 Run

5,000 exact 150-base reads (seed 8) were run on the full index at REP_LIMIT
64. No read fails its whole-read search, so the seed lanes stay idle and the
whole-read lane of each half must take every bank cycle.

    make -C tb/rate run KIND=exact150 COUNT=5000 SEED=8

The driver printed the following lines.

    reads 5000  results 5000  mismatches 0  line count mismatches 0
    lines rtl 740230  registers 740230  model 740230
    window 371189 cycles  1.994 lines/cycle  132.95 M lines/s  898060 reads/s  (target 85 M)
    bank A granted 0.998 idle 0.002  bank B granted 0.997 idle 0.003
    contexts whole 30.7 30.7  seed 0.0 0.0  slots 65.1 (at 256 0.000)

## 2 Result

All 5,000 results and the line total of 740,230 equal the model's. The
whole-read lanes take 99.8 % and 99.7 % of the cycles of their banks, which is
what the work-conserving round robin must give when the other lane is idle.
The rate is 132.95 million lines per second and 898,060 reads per second.

The same workload on the CI index with the arbiter changed to a fixed
alternation is recorded in the harness self-check, where it falls to 65.62
million lines per second. No fix was needed here.

The run took between 61 s and 103 s of wall time over four repeats, most of
it in the scan, with identical figures.

## 3 Not checked

The bank idle share was not split between the fill and drain at the ends of
the window and the steady state. The Ethernet path was not in the loop.
