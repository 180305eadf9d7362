# Murphi models of reseeding

Commits: 07681af for the planted faults, 6cbc8b6 for the model run of the
release (`make model` in a clean checkout, run alone before the other
full-size stages).

The models reseed_messages and reseed_pipeline check the admission hold and
the long record of the field upgrade before any of its RTL exists. Both run
under `make model` beside the two models of result ordering, with rumur
2025.02.02, C compiled at -O2 -mcx16, two threads and a limit of 300 s each.

## 1 Model run

The release run printed the following lines, at a one-minute load average
of 3.2 when it started:

    PASS result_messages: 6813244 states, 47212778 rules fired in 129s. (129 s)
    PASS result_pipeline: 469992 states, 8434560 rules fired in 186s. (186 s)
    PASS reseed_messages: 7426848 states, 47716448 rules fired in 108s. (108 s)
    PASS reseed_pipeline: 175104 states, 1689120 rules fired in 21s. (21 s)
    models: all checks passed

| Model | States | Rules fired | Time |
|---|---|---|---|
| result_messages | 6,813,244 | 47,212,778 | 129 s |
| result_pipeline | 469,992 | 8,434,560 | 186 s |
| reseed_messages | 7,426,848 | 47,716,448 | 108 s |
| reseed_pipeline | 175,104 | 1,689,120 | 21 s |

A first version of reseed_messages kept the read ids in every frame on the
way to the host and took 9,301,152 states in 135 s. Release order is checked
against the admission log, so the ids were dropped from the frames.

## 2 Planted faults

`models/murphi/run.sh --mutants` ran every row once at 07681af, in 17 min on
a machine shared with other runs. The eleven rows of the two older models
were all caught. Of the fourteen new rows, ten were caught with their
expected message and three passed as the equivalent faults that they are
listed as. One row failed the script:

    FAIL mutant not caught: reseed_pipeline / empty ignores the open frame (error)

The fault was found, but the first violation reported was "last flag wrong
on record" instead of the expected "record length changed inside a record".
The fault breaks both checks, and with two threads either can be found
first. Commit 21338d9 makes the expected message a grep pattern and accepts
both. That row was then run alone and reported "last flag wrong on record";
the whole list was not run again.

| Model | Fault | Result at 07681af |
|---|---|---|
| messages | hold dropped | caught |
| messages | empty flag taken before the admission arrives | caught |
| messages | empty ignores the open frame | caught |
| messages | probe frame typed by the level | caught |
| messages | record kind sampled per record | equivalent, passes |
| pipeline | hold dropped | caught |
| pipeline | one quiet cycle after an admission | caught |
| pipeline | empty ignores the open frame | caught, other message, see above |
| pipeline | fetch at the last word of a short record | caught |
| pipeline | long frames take the short limit | caught |
| pipeline | empty frame typed by the level | caught |
| pipeline | RESULT_RESEED frames keep the frame number | caught |
| pipeline | record length sampled per record | equivalent, passes |
| pipeline | record kind latched from the level at each fetch | equivalent, passes |

A frame builder that samples the kind per record cannot be caught while the
hold works, because the level changes only into an empty buffer with an idle
builder. It stays listed as equivalent, and run.sh checks on every run that
it still passes.

## 3 Not checked

The models bound neither the length of a hold nor the delay of a retry. What
each leaves out is listed in the Field Upgrade, section 8.6. No RTL of the
upgrade exists, so none of the counterexamples has run as a testbench case.
