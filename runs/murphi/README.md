# Murphi models of result ordering

Commit: 0d6ee3f

Both models were checked with `make model` (rumur 2025.02.02 from Debian,
C compiled with -O2 -mcx16, two threads, five-minute limit per model). The
figures are given in the following table.

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| result_messages | 6,813,244 | 47,212,778 | 138 s | no error found |
| result_pipeline | 516,256 | 9,204,640 | 215 s | no error found |

    PASS result_messages: 6813244 states, 47212778 rules fired in 138s. (138 s)
    PASS result_pipeline: 516256 states, 9204640 rules fired in 215s. (215 s)
    models: all checks passed

The pipeline model took 215 s against the 300 s limit, so a heavily loaded
machine can time it out, which the script reports as a failure. What each
model leaves out is stated in the specification's section on result
assembly. The planted faults of `run.sh --mutants` were not rerun here.
