# Murphi models of result ordering

Commit: db0b9a2

Both models were checked with `make model` (rumur 2025.02.02 from Debian,
C compiled with -O2 -mcx16, two threads, five-minute limit per model). The
figures are given in the following table, with the first run (commit
0d6ee3f) before the result store read gained its register stage.

| Model | States | Rules fired | Time | First run |
|---|---|---|---|---|
| result_messages | 6,813,244 | 47,212,778 | 117 s | same states, 138 s |
| result_pipeline | 469,992 | 8,434,560 | 194 s | 516,256 states, 215 s |

    PASS result_messages: 6813244 states, 47212778 rules fired in 117s. (117 s)
    PASS result_pipeline: 469992 states, 8434560 rules fired in 194s. (194 s)
    models: all checks passed

The pipeline model now follows the store read one word ahead of the fetch
and the record register, and checks that no record is copied before its
store read and that no store read overwrites a record not yet fetched. It
took 194 s against the 300 s limit, so a heavily loaded machine can time it
out, which the script reports as a failure. What each model leaves out is
stated in the specification's section on planted faults and model checking.
The planted faults of `run.sh --mutants` (11 of 11 caught) were run with the
register-stage change but not rerun for this record.
