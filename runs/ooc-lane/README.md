# Whole-read lane out of context: static placer replaced by heap

Source: the RTL of 3ad49b7 (unchanged up to the commit that adds this
record). Commands: `make -C tb/unit/lane ooc -j3` with the Makefile of this
commit, and nextpnr-ecp5 by hand on the same netlist (lane0.json,
`synth_ecp5 -nowidelut`, SEED_LANE 0) as given below.

## 1 Cause

The static placer does not converge on the whole-read lane. Run again by
hand on seed 1 with `--placer static`, it repeated the same report until it
was stopped after 8,366 of them:

    Info: overlap: COMB=0.5%, FF=0.1%, RAM=16.7%, MUL=0.0%

The lane holds six DP16KD, and 16.7 % is one of six: one block RAM stays
on an occupied site. The release run had stopped after 61,844 iterations in
50 minutes with the same figure. The seed lanes, with two DP16KD or none,
converge.

## 2 Runs

| Run | Placer | Fmax MHz | Target MHz |
|---|---|---|---|
| by hand, `--seed 1` | heap | 119.18 | 89 |
| by hand, `--seed 2` | heap | 117.74 | 89 |
| by hand, `--seed 3` | heap | 117.05 | 89 |
| `make -C tb/unit/lane ooc`, whole-read lane | heap | 114.76 | 89 |
| `make -C tb/unit/lane ooc`, seed lane | static | 107.39 | 89 |
| `make -C tb/unit/lane ooc`, seed lane with reseeding | static | 96.77 | 89 |

Each heap placement took under a minute. The make target passed with
status 0. Its excerpt for the whole-read lane:

    SEED_LANE=0: Max frequency for clock 'clk': 114.76 MHz (PASS at 89.00 MHz)
                  DP16KD:       6/    208     2%
              TRELLIS_FF:    1889/  83640     2%
            TRELLIS_COMB:    3111/  83640     3%
            TRELLIS_RAMW:     136/  10455     1%

The make target passes no seed, and its figure differs from the run by hand
with `--seed 1`. `placement-whole-lane-heap.png` shows the placement of the
make target's netlist, written by a run with `--write` of the same command
(114.76 MHz).

## 3 Change

tb/unit/lane/Makefile places the whole-read lane with `--placer heap` and
the seed lanes with `--placer static` as before; the half-hour limit stays.
The full device keeps the static placer.

## 4 Not checked

`scripts/ooc.sh` as a whole was not run again after the change; only the
lane's own target was.
