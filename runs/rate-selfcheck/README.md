# Rate harness self-check with planted faults

Commit: 658433c (the run used the core RTL of 9e79059 with rtl/fmi_result.v as first committed in 658433c, blob eb5f191, and the harness in tb/rate)

## 1 Run

Every check of the rate harness was run once on a bad input. The script
alters one tx dump in memory and builds four altered copies of the RTL under
build/rate/mutants, each run on the CI index with 500 reads.

    make -C tb/rate selfcheck

It printed the following lines.

    caught  altered tx dump: read 0 (position 0): expected status 2012 lines 44 [0,0) [49728,49729) [0,0), got id 0 status 2012 lines 44 [1,0) [49728,49729) [0,0)
    passed  exact150 on the CI index at the target
    caught  line_strobe: FAIL ev_line total 42386 differs from the model's 49035
    caught  record_lines: FAIL 500 result mismatches
    caught  release_hang: ERROR 221668 HANG no release for 200000 cycles
    caught  fixed_alternation: FAIL 65.62 M lines/s is below the target of 85 M
    selfcheck: passed

## 2 Result

The record comparison, the line total, the hang watchdog and the rate target
each failed on their fault. The first mutant (ev_line cleared for seed lane
responses in fmi_bank) leaves every result correct, so only the line total
can catch it. The third (the result unit never granting seed lane A) left
256 reads admitted and none released, and the watchdog printed the state of
both halves.

The arbiter fault reproduces the fixed alternation that the design review
found. Its figures on exact 150-base reads are given in the following table.

| Arbiter                   | M lines/s | Bank A granted | Whole-read lane A requesting |
|---------------------------|-----------|----------------|------------------------------|
| work-conserving (design)  | 129.77    | 0.974          | 0.974                        |
| fixed alternation (fault) | 65.62     | 0.487          | 0.975                        |

A first version of the arbiter fault only gated each grant by the last lane
granted. With the seed lane idle the turn never came back to the whole-read
lane, so the run hung instead of slowing down. The testbench then took the
open window as a wrapped, huge cycle count, and the driver reported the run as
below the target, so the fault looked caught for the wrong reason. The window
is now reported as zero cycles when the last read is not released, and the
fault toggles its turn on every cycle.

## 3 Not checked

The faults are hand-placed and cover one check each. They do not show that
the harness would catch a fault that lowers the rate by less than a third.
