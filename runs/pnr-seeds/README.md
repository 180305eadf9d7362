# Place and route of the whole design on four seeds

Commit: b6a6fc3 (synthesis input; later commits up to this record changed
only unused wiring and flow scripts)

## 1 Run

The whole design was synthesized with `make synth` and placed and routed on
the committed seed 1 and on seeds 2, 3 and 4, side by side, with
`scripts/pnr_seeds.sh` (nextpnr-ecp5 0.11.1, `--placer static`, the
floorplan of `scripts/floorplan.py`, no allow-fail option). Each seed took
about 20 minutes on one core. Every clock met its target on all four seeds,
so the committed seed and three others pass.

## 2 Clocks

The achieved frequencies are given in the following table.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 66.67 | 69.16 | 69.27 | 79.14 | 78.47 |
| ctrl | 50.00 | 96.92 | 95.46 | 100.22 | 96.00 |
| rx | 125.00 | 183.15 | 191.53 | 183.69 | 177.87 |
| tx | 125.00 | 172.68 | 159.18 | 171.00 | 168.10 |
| RXC pin (activity toggle) | 125.00 | 618.05 | 657.46 | 407.66 | 592.77 |

The core clock has 3.7 % margin on seeds 1 and 2. Its worst path on seed 1
runs from a result-store block RAM output (4.85 ns clock-to-out, no output
register) through the record word select into `tx_data` of the result unit,
14.46 ns with 8.36 ns of routing, because the seven result and id blocks were
placed between columns 44 and 96:

    clk-to-q  4.85  4.85 Source engine.core.result.result_store.0.0.DOA2
    routing   1.81  6.66 Net ... (96,22) -> (69,23)
    routing   2.19 10.71 Net ... (44,23) -> (85,23)
    setup     0.00 14.46 Source engine.core.result.tx_data_TRELLIS_FF_Q_2.DI

The search loop of the lanes is not on the worst path of any seed. Hold is
not reported by nextpnr 0.11.1 and was not checked by another tool.

## 3 Crossings and interface delays

On seed 1 the capture-to-core transfer is at most 1.68 ns against the
13.04 ns limit of the SRAM read budget, and every asynchronous crossing
is below one destination period (worst 3.43 ns, tx to ctrl). The routed
delays read by `scripts/post_route.py` are listed below.

    post_route: PLL clocks.rx_pll CLKI from rgmii_rxc$TRELLIS_IO_IN route 1.617 ns
    post_route: PLL clocks.core_pll CLKI from clk_25m$TRELLIS_IO_IN route 0.250 ns
    post_route: PLL clocks.ctrl_pll CLKI from clk_25m$TRELLIS_IO_IN route 4.686 ns
    post_route: worst capture-cell to fabric route 1.182 ns

The RXC-to-PLL route is 1.617 ns on seeds 1 and 2 and 1.715 ns on seeds 3
and 4. The rx PLL phase (`RX_STEPS`) is still 0 and has not yet been set
from this figure.

## 4 Utilization

Seed 1 uses the resources given in the following table.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 29,891 | 83,640 |
| TRELLIS_FF | 19,393 | 83,640 |
| TRELLIS_RAMW (distributed RAM write ports) | 772 | 10,455 |
| DP16KD block RAM | 121 | 208 |
| TRELLIS_IO | 221 | 365 |
| IOLOGIC / SIOLOGIC | 144 / 61 | 224 / 141 |
| EHXPLLL | 3 | 4 |
| DCCA global buffers | 7 | 56 |

Synthesis reported 17,736 LUT4, 2,805 CCU2C, 772 TRELLIS_DPR16X4 and
19,393 flip-flops. The placement map (`placement-seed1.png`) shows half A in
pink with its bank controller in dark red at the left edge, half B in light
and dark blue at the right, the tables in green, intake orange, result
purple, loader brown, core registers magenta, Ethernet cyan and the control
unit olive. ecppack packed each routed design.

## 5 Not checked

Hold timing, the phase of the rx PLL against the receive budget, and the
routed RXC delay spread over voltage and temperature.
