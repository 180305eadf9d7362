# Rate run, exact 75-base reads on the full index

Commit: 658433c, repeated at db0b9a2 (after the result store change) with identical lines, cycles and results

## 1 Run

5,000 exact 75-base reads (seed 9) were run on the full index at REP_LIMIT
64. These are the cheapest reads, about 73 lines each, and set the peak read
rate that intake, dispatch, release and the tx stream must carry.

    make -C tb/rate run KIND=exact75 COUNT=5000 SEED=9

The driver printed the following lines.

    reads 5000  results 5000  mismatches 0  line count mismatches 0
    lines rtl 364923  registers 364923  model 364923
    window 183744 cycles  1.986 lines/cycle  132.41 M lines/s  1814209 reads/s  (target 85 M)
    bank A granted 0.993 idle 0.007  bank B granted 0.993 idle 0.007
    contexts whole 30.1 30.0  seed 0.0 0.0  slots 67.3 (at 256 0.000)

## 2 Result

All 5,000 results and the line total of 364,923 equal the model's. The core
releases 1,814,209 reads per second, above the 1.2 million for which intake
and release are sized, at 132.41 million lines per second. The banks are
still the limit: the intake offers a descriptor that no lane can yet take on
9 % of the cycles, and the rx and tx streams are busy on 19 % and 22 % of the
cycles. No fix was needed.

The run took between 53 s and 88 s of wall time over four repeats, most of
it in the scan, with identical figures.

## 3 Not checked

The rx stream was not paced to the link. At this read rate the input is
about 50.5 MB/s and the results about 59 MB/s, within the 125 MB/s of the
link by arithmetic only.
