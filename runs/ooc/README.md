# Out-of-context timing of every unit

Commit: 81b28e7

Every unit was synthesized alone and placed and routed with
`nextpnr-ecp5 --out-of-context --placer static` on the LFE5U-85F, speed 7,
by `scripts/ooc.sh`. The targets are a third faster than each clock,
because a full device takes that margin back: 89 MHz for core logic,
67 MHz for ctrl and 167 MHz for rx and tx. The I/O cells of the bank and the
Ethernet unit were replaced by fabric registers of the same clocking, since
an out-of-context run has no pads. The routed figures are given in the
following table.

| Unit | Clock | Fmax MHz | Target MHz |
|---|---|---|---|
| bank controller with SECDED | core | 136.18 | 89 |
| shared tables | core | 113.96 | 89 |
| whole-read lane | core | 113.79 | 89 |
| seed lane | core | 106.00 | 89 |
| intake and dispatch | core | 97.74 | 89 |
| result assembly | core | 99.22 | 89 |
| loader and self-test | core | 131.13 | 89 |
| core registers | core | 127.91 | 89 |
| Ethernet, seeds 1 to 3 | rx | 194.67 to 207.51 | 167 |
| Ethernet, seeds 1 to 3 | tx | 171.73 to 177.05 | 167 |
| Ethernet, seeds 1 to 3 | core side | 135.10 to 144.68 | 89 |
| Ethernet, seeds 1 to 3 | ctrl side | 111.19 to 132.93 | 67 |
| control unit | ctrl | 93.91 | 67 |
| control unit, bridge | core | 296.12 | 89 |
| reset control | all | above 215 | 67 to 167 |

Every unit meets its target. The intake (97.7 MHz) and the result unit
(99.2 MHz) have the least margin, and the result unit's block RAM output
path is the worst core path of the whole routed design. The Ethernet unit
missed its rx and tx targets before its transmit checksum, queue read, CRC
and receive compares were pipelined (tx 147.5 to 148.2 MHz, rx 153.0 to
166.5 MHz on the same seeds). The other units were run on one seed only.
