# Place and route of the whole design on four seeds

Commit: db0b9a2 (second run). The first run used b6a6fc3.

## 1 Runs

The whole design was synthesized with `make synth` and placed and routed on
the committed seed 1 and on seeds 2, 3 and 4, side by side, with
`make pnr` (`scripts/pnr_seeds.sh`, nextpnr-ecp5 0.11.1, `--placer static`,
the floorplan of `scripts/floorplan.py`, no allow-fail option). Each seed
took about 20 minutes on one core. In both runs every clock met its target
on all four seeds, so the committed seed and three others pass. ecppack
packed every routed design. No bitstream is kept.

## 2 Clocks

The first run left the core clock with 3.7 % margin on seeds 1 and 2. Its
worst path ran from a result-store block RAM output (4.85 ns clock-to-out)
through the record word select into `tx_data`, 14.46 ns with 8.36 ns of
routing, because the seven result and id blocks were placed between columns
44 and 96. The result unit now reads its stores one word ahead into a fabric
record register that feeds the word select. The achieved frequencies in MHz
are given in the following table.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core, first run | 66.67 | 69.16 | 69.27 | 79.14 | 78.47 |
| core | 66.67 | 76.49 | 70.14 | 74.28 | 72.32 |
| ctrl | 50.00 | 97.19 | 97.68 | 95.40 | 96.14 |
| rx | 125.00 | 189.54 | 184.30 | 166.33 | 201.57 |
| tx | 125.00 | 178.64 | 170.65 | 169.23 | 168.38 |

The worst core path of the second run is the load-frame stream from the
intake's `head_data` register to the clock enables of the loader's checksum
accumulator, routing-dominated because the two units sit apart:

    seed 1  intake.head_data -> intake.head_valid CE          13.07 ns, 11.36 ns routing
    seed 2  intake.head_data -> loader.accumulator_b CE       14.26 ns, 12.13 ns routing
    seed 3  loader.frame_type -> loader.accumulator_b CE      13.46 ns, 11.34 ns routing
    seed 4  intake.head_data -> loader.accumulator_b CE       13.83 ns, 11.70 ns routing

The search loop of the lanes is not on the worst path of any seed. nextpnr
0.11.1 prints hold/min-time violations when it finds any and printed none on
any seed. Its ECP5 timing model gives global clock nets no delay, so clock
skew is not part of that check, and no other tool checked hold.

## 3 Crossings and interface delays

On seed 1 the capture-to-core transfer is at most 1.68 ns against the
13.04 ns limit of the SRAM read budget, and every asynchronous crossing
is below one destination period (worst 2.73 ns, ctrl to core). The routed
delays read by `scripts/post_route.py` on the four seeds are listed below.

    post_route: PLL clocks.rx_pll CLKI from rgmii_rxc$TRELLIS_IO_IN route 1.617 ns   (seeds 1, 2, 4)
    post_route: PLL clocks.rx_pll CLKI from rgmii_rxc$TRELLIS_IO_IN route 1.715 ns   (seed 3)
    post_route: PLL clocks.core_pll CLKI from clk_25m$TRELLIS_IO_IN route 0.250 ns
    post_route: PLL clocks.ctrl_pll CLKI from clk_25m$TRELLIS_IO_IN route 4.686 ns
    post_route: worst capture-cell to fabric route 1.176 to 1.180 ns

The rx PLL phase (`RX_STEPS`) is still 0 and has not been set from the
RXC-to-PLL figure.

## 4 Utilization

Seed 1 uses the resources given in the following table.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 29,964 | 83,640 |
| TRELLIS_FF | 19,613 | 83,640 |
| TRELLIS_RAMW (distributed RAM write ports) | 772 | 10,455 |
| DP16KD block RAM | 121 | 208 |
| TRELLIS_IO | 221 | 365 |
| IOLOGIC / SIOLOGIC | 144 / 61 | 224 / 141 |
| EHXPLLL | 3 | 4 |
| DCCA global buffers | 7 | 56 |

The placement map (`placement-seed1.png`, second run) shows half A in pink
with its bank controller in dark red at the left edge, half B in light and
dark blue at the right, the tables in green, intake orange, result purple,
loader brown, core registers magenta, Ethernet cyan and the control unit
olive.

## 5 Not checked

Hold timing with clock skew, the phase of the rx PLL against the receive budget, and the
routed RXC delay spread over voltage and temperature.
