# CI from a clean clone

Commit: 6cbc8b6, the commit of release 1.0. Command: `.ci/run` in a fresh
clone with an empty HOME and a bare PATH, as CI runs it (apt-get update, a
Python venv with the model's requirements and pytest, then `make test`).

## 1 Result

    make test: all stages passed
    real    16m40.950s
    CI EXIT 0

The run took 16 min 41 s on the 15-core machine, which a Murphi planted-fault
run (two threads) and testbench runs of up to three cores shared with it.
`make test` runs three groups side by side: the core-level, pin-level and
receive-window simulations; lint, model tests, unit benches, the fast
unit-mutant sets, synthesis, the pin check, the pack and the route-flow
checks; and the planted faults.

| Stage | Figure from the log |
|---|---|
| model tests | 286 passed |
| bank unit benches | 169 passed, 0 failed |
| core-level CI set | 18 passed, 0 failed |
| pin-level CI set | 19 passed, 0 failed |
| receive window at the pins | 6 trained as predicted, 1 untrained as predicted, 2 at the edge |
| planted faults | 16 passed, 0 failed (every live row caught) |

The pin-level set took 4,104 s of simulation summed over its cases, which
run side by side. The earlier record, at ef4d948, took 20 min 20 s with a
netlist simulation on the machine.

The predecessor of ef4d948, 2e2f0fa, ran the stages one after another in
29 min 48 s, with eight place-and-route jobs on the machine; the groups
were introduced because of it.

## 2 After the release

The same command on a clean clone of 97a1647, which adds the update image's
pin-level cases, passed in 16 min 24 s with one testbench run of up to six
cores on the machine. The pin-level set had 23 cases (19 on the golden
image, 4 on the update image), all passed, and every other stage gave the
figures of the table above.

    make test: all stages passed
    real    16m23.718s
    CI EXIT 0

## 3 Field upgrade

The reseeding work added the update image to the core-level set, the
reseeding cases to both levels, the field update bench (sim-upgrade) and
new unit benches and planted faults. Two runs of `.ci/run` from clean clones
were made while other simulations and routes loaded the machine, so their
times are upper figures, not CI's own.

| Commit | Load average | Time | Result |
|---|---|---|---|
| d939554 | 33 to 63 | 48 min 1 s | every stage passed except the planted faults: their baseline of the core and pin checks failed, because run.py compared the two images' logs when only the golden image had run |
| 56b17e3 | 13 to 25 | 25 min 27 s | every stage passed: core set 26, pin set 31, mutation rows 24 of 24 caught, sim-upgrade 6 of 6, unit-lane mutants 22 of 22 |

cf87ac6 fixed the comparison. In the second run the build group (lint, model
tests, unit benches, unit mutants, synthesis, pack, flow checks) was the
longest, so 660847f moved the bank, control and result benches and the build
stages to the group of the planted faults.

    make test: all stages passed
    real    25m26.977s

## 4 Not checked

The runs after the field upgrade were not made on an idle machine.
