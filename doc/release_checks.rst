==============
Release Checks
==============

1 Design
========

Three checks are run on the RTL at a release, in addition to the rate runs
and place and route. The testbenches must execute 90 % of the RTL's lines,
the smoke case must pass on the synthesized netlist, and a short four-state
run must show no unknown control output once the resets have ended. Each
check is a make target in tb/release and writes only under build/release.
The checks are given in the following table.

============== =========================== ===================== ==========================
Check          Testbench                   Simulator             Target
============== =========================== ===================== ==========================
coverage       tb_core, tb_top, loader,    Verilator 5.046       90 % of the lines of
               ctrl and boot unit benches  --coverage-line       rtl/\*.v
gatelevel      tb_core on the fmi_core     Verilator 5.046       every result equal to the
               netlist, load_mixed                               model, as in the RTL run
fourstate      tb_top with the monitor     Icarus 13             no X or Z on a listed
               release_xcheck                                    signal after its reset
============== =========================== ===================== ==========================

A check fails when a tool is missing, a build or a case fails, a run times
out, or its summary line is not found in the simulator output. The targets
``gatelevel-mutant`` and ``fourstate-planted`` run each check once on a bad
input and pass only when the check rejects it with the expected message.

2 Line Coverage
===============

2.1 Method
----------

The core and top testbenches are built by the build function of
tb/top/run.py with one option added (--coverage-line), so that their flags
stay those of CI. Every case of the CI set is run at both levels (15 core
cases and 9 pin-level cases), each writing its own coverage file, and every
case must pass its checker. The loader unit bench is run in its own coverage
mode, and the control unit benches tb_ctrl and tb_boot are built with the
sources of their script and --coverage-line. The files are merged with
verilator_coverage.

A line counts once, and it is hit when any instance of its module reaches
it. Two kinds of file are reported without a figure. Files without always or
initial blocks have no line points (fmi_core, fmi_engine, fmi_half apart from
two lines, fmi_rgmii_tx, fmi_top and fmi_clocks). fmi_top and fmi_clocks are
not in any testbench, because the testbenches drive the clocks of fmi_engine
directly. The functions of fmi_secded that build its check-bit tables are
called only from localparam values, which Verilator evaluates while it
elaborates, so their 48 lines can never be reached in a run. The total is
given with and without them, and the target is judged on the run-time lines.

2.2 Results
-----------

The figures per file are given in the following table.

==================== ====== ====== ======= =======================================
File                 Lines  Hit    Cover   Lines missed
==================== ====== ====== ======= =======================================
fmi_bank.v           73     73     100.0 %
fmi_boot.v           236    227    96.2 %  flash errors during an update, failed
                                           verify
fmi_cdc_event.v      20     20     100.0 %
fmi_cdc_gray.v       10     8      80.0 %  simulation-only Gray step report
fmi_cdc_handshake.v  22     22     100.0 %
fmi_cdc_sync.v       7      7      100.0 %
fmi_core_regs.v      112    112    100.0 %
fmi_crc32.v          8      8      100.0 %
fmi_ctrl.v           306    288    94.1 %  MDIO configuration writes, a command
                                           while MDIO is busy, PHY reset request,
                                           some refused or malformed flash frames
fmi_eth.v            21     17     81.0 %  global request during its release,
                                           state default
fmi_eth_rx.v         179    177    98.9 %  RX_ER inside a frame, full FIFO
fmi_eth_tx.v         156    150    96.2 %  UDP frame dropped with the link down
fmi_eth_txq.v        18     14     77.8 %  oversize transmit frame
fmi_frame_fifo.v     74     74     100.0 %
fmi_half.v           2      2      100.0 %
fmi_intake.v         295    293    99.3 %  extra word and lost word in one batch
fmi_intake_bases.v   20     20     100.0 %
fmi_lane.v           332    328    98.8 %  state defaults
fmi_lane_fifo.v      22     22     100.0 %
fmi_lane_ram.v       10     10     100.0 %
fmi_lane_rank.v      62     62     100.0 %
fmi_loader.v         269    268    99.6 %  state default
fmi_mdio.v           103    103    100.0 %
fmi_monitor.v        38     38     100.0 %
fmi_qspi.v           196    192    98.0 %  flash busy time-out
fmi_reg_bridge.v     102    84     82.4 %  bridge time-out, core reset in the
                                           issue state
fmi_reset.v          55     55     100.0 %
fmi_result.v         176    174    98.9 %  state default
fmi_rgmii_rx.v       4      4      100.0 %
fmi_secded.v         3      3      100.0 % 48 elaboration-time lines not counted
fmi_sram_io.v        4      4      100.0 %
fmi_tables.v         27     27     100.0 %
rtl/\*.v, run-time   2,962  2,886  97.4 %
rtl/\*.v, all lines  3,010  2,886  95.9 %
==================== ====== ====== ======= =======================================

The core and top testbenches alone reach 87.2 % of all lines (88.7 % of the
run-time lines), which is below the target. The control unit's flash, boot
and register bridge paths are exercised only by its unit benches, and with
them fmi_boot rises from 55.1 % to 96.2 %, fmi_ctrl from 63.1 % to 94.1 %
and fmi_qspi from 74.0 % to 98.0 %. No case was added to raise a figure.

3 Gate-Level Smoke Test
=======================

3.1 Method
----------

fmi_core is synthesized with ``synth_ecp5 -nowidelut -top fmi_core`` and
written with write_verilog into build/release/gate. The netlist holds every
core unit, its block RAM and the SRAM I/O cells, but not the Ethernet,
control and reset units. fmi_engine was not taken, because its testbench
needs the power-up timers shortened through parameters, and a netlist built
with them differs from the image.

The testbench is a copy of tb_core made at build time with its two backdoor
loads of the fmi_tables arrays removed, which the netlist does not have. The
smoke case is load_mixed (index through load frames, LOAD_CLOSE, then 400
mixed reads), checked by the run.py checker against the model. The same case
is then run on the RTL, and the two runs must both pass.

The cell models are chosen per cell type, as given in the following table.
cells_sim.v is used in place with NO_INCLUDES defined. Its DP16KD is a
blackbox, the DP16KD of tb/prims has no 1-bit mode, and Verilator rejects
the comparison with 1'bz in the yosys TRELLIS_IO, so these two come from
tb/release and are given to Verilator ahead of cells_sim.v, which makes the
cells_sim.v copies the dropped duplicates. The build fails if any other
module is duplicated.

=============== ====== ======================================================
Cell            Count  Model
=============== ====== ======================================================
LUT4            13,632 cells_sim.v
TRELLIS_FF      14,677 cells_sim.v
CCU2C           2,123  cells_sim.v
TRELLIS_DPR16X4 772    cells_sim.v
DP16KD          112    tb/release/dp16kd_gate.v (widths 1, 9 and 36 used)
TRELLIS_IO      144    tb/release/trellis_io_gate.v
IDDRX1F         144    tb/prims/ecp5_sim.v
ODDRX1F         50     tb/prims/ecp5_sim.v
=============== ====== ======================================================

The DP16KD model starts from zero contents and refuses a block with a
non-zero INITVAL, which none of the 112 blocks has. A read on one port in
the cycle of a write on the other returns the old word.

3.2 Results
-----------

The results are given in the following table.

========== ======= ============ =========== =========================
Run        Reads   Core cycles  Wall time   Result
========== ======= ============ =========== =========================
netlist    400     101,282      47.7 s      every result as the model
RTL        400     101,282      4.0 s       every result as the model
========== ======= ============ =========== =========================

The netlist build takes 272 s in Verilator. The host logs of the two runs,
which hold every frame from the card with its cycle, are identical. With one
expected result corrupted (``--mutate 3``) the netlist run fails on that
read.

4 Four-State Run
================

4.1 Method
----------

tb_top is built with Icarus by the build function of run.py, with the
shortened power-up timers that run.py passes to fmi_engine, and the module
release_xcheck as a second root. The host runs the load_mixed script. The
PLL locks rise at 2 us, and the rx domain leaves reset once RXC has been
stable and the link is up.

A domain counts as out of reset from the first rising edge of its clock
that finds its reset low. From then on, every listed signal of the domain is
sampled on each falling edge of its clock, and any X or Z bit is an unknown.
Data outputs are checked only while their enable or valid is high. The run
ends 100 us after the last domain leaves reset. The signals are given in the
following table.

====== ======================================================================
Domain Signals
====== ======================================================================
ctrl   mdc, mdio_oe, mdio_o (while driven), phy_reset_drive, flash_cs_n,
       flash_clk, flash_oe, flash_o (each lane while driven),
       programn_drive, status_led, ctrl_rx_valid and ready, ctrl_tx_valid
       and ready, ctrl_tx_last (while valid), rx_enable, reset_request,
       link_up
core   SRAM address, CE, WE, ADV/LD, OE and clock of both banks,
       core_rx_valid and ready, core_tx_valid and ready, both last flags
       (while valid), creg_valid, creg_ack, creg_status (while acknowledged),
       load_mode, index_valid, adm_valid, release_pulse, probe_req,
       credit_limit, disp_valid and ready, free_a and free_b, res_valid and
       ready, ld_valid and ready, reply_valid and ready, tbl_valid and
       rvalid, maintenance valid, ready and response valid of both banks,
       lanes_idle, intake_empty, result_empty, loader_busy, and in each half
       req_valid, req_ready, rsp_valid, ho_valid and ho_ready
tx     rgmii_txc, rgmii_tx_ctl, rgmii_txd (while TX_CTL is high), the core
       and ctrl transmit queue valid and ready
rx     rx_peer_valid, rx_arp_valid, rx_arp_ready
====== ======================================================================

4.2 Results
-----------

The resets ended at 2.060 us (ctrl), 2.088 us (tx), 2.115 us (core) and
210.770 us (rx). Up to 310.770 us, 1,845,770 samples were taken and none was
unknown. A copy of the RTL in which one status LED is driven as 1'bx failed
with 15,435 unknown samples, the first at 2.070 us.

5 Limits
========

The netlist run covers fmi_core only. The Ethernet, control and reset units,
fmi_engine and the PLL wrapper have not been simulated after synthesis. The
netlist run has no delays, so it shows the logic but not the timing, which
is left to place and route. The four-state run starts at power-up with every
register unknown and covers one power-up and the start of an index load. It
does not repeat a reset of one domain alone. Line coverage says nothing about
toggle, branch or expression coverage.
