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
At that commit `make test` ran three groups side by side: the core-level,
pin-level and receive-window simulations; lint, model tests, unit benches,
the fast unit-mutant sets, synthesis, the pin check, the pack and the
route-flow checks; and the planted faults. Section 4 gives the present
arrangement.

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

## 4 On an idle machine

Four runs of `.ci/run` were made from clean clones on the otherwise idle
15-core machine, as CI runs it (empty HOME, bare PATH, CI=true, no standard
input).

| Commit | Time | Change before it |
|---|---|---|
| a3bd82e | 34 min 19 s | none; three fixed groups, every pin-level case loading its index through load frames |
| a0d9f5e | 29 min 59 s | pin-level cases that do not test the load path take their first load from backdoor images with a real LOAD_CLOSE scan; four fixed groups, each stage timed |
| e1a1f43 | 19 min 25 s | stages side by side, eight at a time, longest first; the planted-fault rows take their clean runs from make test's own stages; pin-level cases start longest script first |
| 8d869ee | 19 min 49 s | documents and the out-of-context placer of the whole-read lane only (release 1.1, tag v1.1) |

Every stage passed in all four; at 8d869ee the core-level set passed 26 cases, the pin-level set 31 and the planted-fault rows 24, as at e1a1f43. At a0d9f5e the planted faults took 1,026 s
of wall time and 6,742 s of processor time, about half of it in the baseline
that repeated make test's own checks on the unmutated copy, and the four
groups left stages waiting on their group: the control unit bench took
467 s of wall time for 268 s of processor time. At e1a1f43 the stages took
14,652 s of processor time in all, 977 s of the 15 cores, so the run is near
what the machine allows; its last stages were the pin-level set and the
loader's planted faults, which start after the loader bench. The stages'
own lines from the e1a1f43 log:

    stage lint: 4.077 s wall, 3.841 s user, 0.155 s system
    stage model-test: 86.907 s wall, 71.154 s user, 0.939 s system
    stage unit-intake: 214.802 s wall, 75.831 s user, 2.680 s system
    stage unit-loader: 224.956 s wall, 81.899 s user, 3.737 s system
    stage unit-lane: 356.728 s wall, 144.277 s user, 6.657 s system
    stage unit-eth: 72.449 s wall, 96.871 s user, 2.043 s system
    stage unit-result: 259.141 s wall, 196.980 s user, 0.416 s system
    stage unit-ctrl: 396.630 s wall, 239.673 s user, 12.889 s system
    stage unit-bank: 636.414 s wall, 474.163 s user, 1.704 s system
    stage sim-core: 442.855 s wall, 762.183 s user, 11.740 s system
    stage sim-top: 978.143 s wall, 4021.320 s user, 13.517 s system
    stage sim-upgrade: 608.379 s wall, 907.996 s user, 8.886 s system
    stage sim-rx-window: 492.609 s wall, 339.403 s user, 10.796 s system
    stage mutation-in-test: 455.419 s wall, 3595.848 s user, 74.455 s system
    stage mutants-intake: 122.825 s wall, 229.863 s user, 0.805 s system
    stage mutants-lane: 282.187 s wall, 825.227 s user, 67.083 s system
    stage mutants-eth: 350.708 s wall, 305.966 s user, 5.693 s system
    stage mutants-loader: 514.982 s wall, 1651.429 s user, 73.019 s system
    stage build-check: 261.312 s wall, 229.210 s user, 7.224 s system
    stage flow-checks: 103.960 s wall, 89.187 s user, 4.902 s system
    make test: all stages passed

| Stage | Figure from the e1a1f43 log |
|---|---|
| core-level set | 26 passed, 0 failed; load_mixed's 34 result frames identical on both images |
| pin-level set | 31 passed, 0 failed; load_mixed's 37 result frames identical on both images, word for word |
| field update bench | 6 passed, 0 failed (two cases, four planted faults) |
| planted-fault rows | 24 passed, 0 failed (every live row caught) |
| bank unit benches | 169 passed, 0 failed |
| result unit bench | 32 passed, 0 failed |

Within make test the planted-fault rows no longer run their checks on the
unmutated copy themselves: the unit benches, the core-level and pin-level
cases, the pin check and the flow checks are stages of the same run on the
same tree, and make test fails when one of them does. The builds, lint and
one case at each level, for the checker's own planted fault, still run on
the copy. `make mutation` alone runs the whole baseline, as before.

## 5 A failed CI run at 1fcb8fc

One CI run of 1fcb8fc (the record commit of release 1.2) failed after
22 min 17 s with make's exit code 2. Only part of its log is on record: it
shows the field update bench and the loader's unit-mutant set passing, the
latter in 618.9 s of wall and 1,864 s of processor time, then

    make: *** [Makefile:36: test] Error 2

and no line that names the failing stage. The same commit was then run
here from clean clones with `.ci/run`, an empty HOME and a bare PATH:

| Run | Machine | Result |
|---|---|---|
| 1 | idle, 15 cores | passed, 9 min 18 s; mutants-loader 250 s wall, 812 s processor |
| 2 | `taskset -c 0-5`, six cores | passed, 20 min 54 s; sim-top 1,081 s, longest case top selftest_counters 597 s |
| 3, 4 | two clones side by side on 15 cores | passed, 18 min 15 s and 17 min 20 s |

An earlier run of the same commit on another machine had passed in
24 min 25 s. The core- and pin-level case scripts, expected results and
host logs (116 files) were identical between runs 1, 3 and 4, and the
receive sequencer and receive window benches printed the same lines but
for their wall times, so these stimuli do not depend on the run. The failing stage
was not found.

What was changed, since a machine two to three times slower with the other
stages beside it could reach them:

- 04898f9: make test runs every stage with `-k`, keeps each stage's output
  in `build/ci`, and ends with each stage that did not pass and its last
  25 lines, then `make test: FAIL, stages not passed: ...`. Seen to fail on
  a bad input: `make test CI_STAGES="lint nosuchstage"` printed
  `==== stage nosuchstage did not pass`, the stage's last lines and
  `make test: FAIL, stages not passed: nosuchstage`, exit code 2;
  `CI_STAGES=lint` printed `make test: all stages passed`, exit code 0.
- 4f32461: the planted-fault checks' wall-time limits, which were as little
  as 3.4 times the longest clean run seen in run 3 (unit-loader 87 s
  against 300 s), are now unit-intake 900 s, unit-loader 900 s, unit-lane
  1,500 s, unit-result 1,500 s (the result script's own case kill 1,800 s,
  still longer), unit-ctrl 1,500 s, unit-bank 1,800 s. A time-out is still
  never a catch (`scripts/mutate.py self-test`).
- eace740: the core- and pin-level cases' wall-time kill, 3 times the
  longest case of run 2, is an hour unless a case gives its own.

At eace740, from a clean clone on the idle machine:

    24 passed, 0 failed, 243 s                       (planted-fault rows)
    26 passed, 0 failed, 0 image comparisons failed  (core level)
    32 passed, 0 failed, 0 image comparisons failed  (pin level)
    6 passed, 0 failed, wall 295 s                   (field update bench)
    stage sim-top: 434.858 s wall, 1817.090 s user, 10.423 s system
    stage mutants-loader: 252.876 s wall, 801.902 s user, 52.277 s system
    make test: all stages passed
    real    9m37.129s
    user    115m8.204s

## 6 Not checked

The figures of CI's own runs after a submission are not recorded here.
