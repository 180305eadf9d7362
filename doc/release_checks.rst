==============
Release Checks
==============

1 Design
========

Three checks are run on the design at a release, beside the rate runs and
place and route. The testbenches must execute 90 % of the RTL's lines, the
smoke case must pass on the synthesized netlist of the device top, and a
four-state run must show no unknown control output once the power-up resets
have ended, also while one domain is reset alone. Each check is run on the
golden image and on the update image (IMAGE = 1), which reseeds.
``make release-checks`` runs the make targets of tb/release, which write
only under build/release, side by side under one make of 12 jobs
(CHECK_JOBS). The checks are given in the following table.

================ ============================= ================ ==============================
Check            Testbench                     Simulator        Target
================ ============================= ================ ==============================
coverage         tb_core and tb_top of both    Verilator 5.046  90 % of the run-time lines of
                 images, golden cases of the   --coverage-line  rtl/\*.v from tb_core and
                 sets ci and coverage, update                   tb_top alone, for each image
                 cases of the sets ci and                       and for both together
                 update-all
gatelevel        tb_gate on fmi_top as         Verilator 5.046  every result equal to the
                 synthesized for the device,                    model, host logs of netlist
                 and on its RTL                                 and RTL identical
gatelevel-update as gatelevel, with IMAGE = 1  Verilator 5.046  as gatelevel
                 and reseed_mixed at R = 4
fourstate        tb_top with the monitor       Icarus 13        no X or Z on a listed signal
                 release_xcheck, resets_each                    after power-up
fourstate-update as fourstate, on the update   Icarus 13        as fourstate, and retries in
                 image, reseed_resets_each                      flight at every reset
================ ============================= ================ ==============================

A check fails when a tool is missing, a build or a case fails, a run times
out, or a summary line is missing or cannot be parsed. The targets
``gatelevel-planted``, ``gatelevel-update-planted``, ``fourstate-planted``
and ``fourstate-update-planted`` run a check once on a bad input and pass
only when the check rejects it with the expected message.

2 Line Coverage
===============

2.1 Method
----------

The core and top testbenches are built by the build function of
tb/top/run.py with one option added (--coverage-line), so that their flags
stay those of CI. Every case of the sets ci and coverage is run at both
levels, each writing its own coverage file, and every case must pass its
checker. The unit benches are run as well: the loader bench in its own
coverage mode, every bench of the control unit script built with its
sources and --coverage-line, and the Ethernet bench through its Verilator
target with COVERAGE=1. The files are merged twice with verilator_coverage,
once for the top-level testbenches alone and once with the unit benches.
The target is judged on the first.

The update image is built as run.py builds it (ENGINE_IMAGE 1 at the pins,
CORE_RESEED at core level) and runs every case of the sets ci and
update-all at both levels. The files of each image are also merged alone,
for that image's own figure. A line belongs to an image unless its points
occur only in the other image's builds. The generate branches of
RESEED = 1 in fmi_lane, fmi_intake, fmi_result and fmi_core_regs are built
into the update image alone, and their lines are also reported on their own
as the reseeding lines. The golden image's own branches hold only
continuous assignments, which have no line points. The target must be met
by each image and by both images together.

A line counts once, and it is hit when any instance of its module reaches
it. Files without always or initial blocks have no line points (fmi_core,
fmi_engine, fmi_rgmii_tx, fmi_top). fmi_clocks, with the PLL model of tb/prims,
gives clk_core, clk_sram and the capture clocks in both testbenches, so its
lines are counted. The functions of
fmi_secded that build its check-bit tables are called only from localparam
values, which Verilator evaluates while it elaborates, so their 48 lines
can never be reached in a run. The total is given with and without them.

2.2 Cases at the pins
---------------------

The flash, boot, MDIO and register bridge paths of the control unit are
driven through the balls by the cases of the set coverage, which are given
in the following table. They are checked like every other case.

============= =================================================================
Case          Covers
============= =================================================================
flash_update  every FLASH operation and refusal (bad operation, count, body,
              page crossing, golden region, jump table sector, a block erase
              reaching it), an update in the order of the field update, quad
              and single-line reads, a header with a wrong image CRC withheld
              by RETRY, the attempt limit at power-up, RETRY with the limit
              lifted and the hand-over, flash frames and keys refused while
              the boot logic owns the flash, confirmation by the host and the
              hand-over at power-up without a flash write
mdio_bridge   control registers and their refusals, host MDIO reads and writes,
              a command while busy, an absent PHY, a vendor speed register, a
              PHY reset by request, a core read and a core write refused while
              the core PLL is unlocked (the write not executed), a core read
              refused during a core reset, then reads against the model
resets_each   a core, an rx and a tx reset alone, each meeting reads in flight,
              then a global reset and a new index load (also the case of the
              four-state run, section 4)
============= =================================================================

2.3 Results
-----------

The figures per file are given in the following table, in run-time lines,
for each image's cases alone and for both images together. They come from
the coverage run of section 6 on e30636f, whose RTL is that of release 1.2:
107 cases, all passed. The golden image holds 3,487 of the 3,603 run-time
lines; the others are the reseeding branches, which the update image alone
holds, and all 116 of them are hit.

==================== ======= ============= ============= ============= ============= ==============================
File                 Lines   Golden        Update        Top-level     With unit     Lines missed at top level
                             image         image         testbenches   benches
==================== ======= ============= ============= ============= ============= ==============================
fmi_bank.v           235     99.1 %        99.1 %        99.1 %        99.1 %        state default
fmi_boot.v           236     81.8 %        58.1 %        96.2 %        96.2 %        flash errors in the boot
                                                                                     sequence
fmi_cdc_event.v      20      100.0 %       100.0 %       100.0 %       100.0 %
fmi_cdc_gray.v       10      80.0 %        80.0 %        80.0 %        80.0 %        simulation-only step report
fmi_cdc_handshake.v  22      100.0 %       100.0 %       100.0 %       100.0 %
fmi_cdc_sync.v       16      100.0 %       100.0 %       100.0 %       100.0 %
fmi_clocks.v         26      100.0 %       100.0 %       100.0 %       100.0 %
fmi_core_regs.v      124     99.1 %        99.2 %        99.2 %        100.0 %       read of SELFTEST_FAIL_ADDR_B
fmi_crc32.v          8       100.0 %       100.0 %       100.0 %       100.0 %
fmi_ctrl.v           332     96.7 %        96.4 %        97.6 %        99.7 %        frames the MAC never passes,
                                                                                     a flash frame behind a read
fmi_eth.v            27      85.2 %        85.2 %        85.2 %        85.2 %        global request during its
                                                                                     release, state default
fmi_eth_rx.v         179     98.9 %        98.9 %        98.9 %        100.0 %       RX_ER inside a frame, full FIFO
fmi_eth_tx.v         178     96.6 %        100.0 %       100.0 %       100.0 %
fmi_eth_txq.v        18      77.8 %        77.8 %        77.8 %        88.9 %        oversize transmit frame
fmi_frame_fifo.v     74      100.0 %       100.0 %       100.0 %       100.0 %
fmi_half.v           2       100.0 %       100.0 %       100.0 %       100.0 %
fmi_intake.v         309     99.3 %        99.4 %        99.4 %        99.4 %        extra and lost word in a batch
fmi_intake_bases.v   20      100.0 %       100.0 %       100.0 %       100.0 %
fmi_lane.v           469     92.5 %        98.7 %        98.7 %        98.7 %        state defaults
fmi_lane_fifo.v      22      100.0 %       100.0 %       100.0 %       100.0 %
fmi_lane_ram.v       10      100.0 %       100.0 %       100.0 %       100.0 %
fmi_lane_rank.v      62      100.0 %       100.0 %       100.0 %       100.0 %
fmi_loader.v         316     93.4 %        93.4 %        93.4 %        99.7 %        self-test faults in bank B,
                                                                                     malformed load frames
fmi_mdio.v           130     100.0 %       100.0 %       100.0 %       100.0 %
fmi_monitor.v        38      100.0 %       100.0 %       100.0 %       100.0 %
fmi_qspi.v           196     98.0 %        98.0 %        98.0 %        98.0 %        flash busy time-out
fmi_reg_bridge.v     106     83.0 %        83.0 %        83.0 %        87.7 %        bridge time-outs, core reset
                                                                                     in the issue cycle
fmi_reset.v          55      100.0 %       100.0 %       100.0 %       100.0 %
fmi_result.v         184     98.9 %        98.9 %        98.9 %        98.9 %        state default
fmi_rgmii_rx.v       13      100.0 %       100.0 %       100.0 %       100.0 %
fmi_rx_train.v       127     97.6 %        97.6 %        97.6 %        98.4 %        training on failing frames
fmi_secded.v         3       100.0 %       100.0 %       100.0 %       100.0 %       48 elaboration-time lines
fmi_sram_io.v        9       100.0 %       100.0 %       100.0 %       100.0 %
fmi_tables.v         27      100.0 %       100.0 %       100.0 %       100.0 %
rtl/\*.v, run-time   3,603   95.6 %        94.9 %        97.6 %        98.6 %
rtl/\*.v, all lines  3,651   94.3 %        93.7 %        96.3 %        97.3 %
==================== ======= ============= ============= ============= ============= ==============================

In the run on e4246ec, with the golden image alone, the top-level
testbenches reached 96.0 % (98.4 % with the unit benches), and without
flash_update and mdio_bridge 89.1 %
of the run-time lines. The two cases add 232 lines, in fmi_ctrl (99),
fmi_boot (63), fmi_qspi (47), fmi_mdio (14), fmi_eth_tx (6) and
fmi_reg_bridge (3). resets_each adds none.

The update image's paths of fmi_boot (confirmation, REBOOT) are reached at
the pins by the update image's cases; the flash errors inside the boot
sequence are reached by neither image nor by the control unit bench. Frames
that end after their first word or carry an unknown type are dropped by the
MAC before they reach the control unit. A core access during a core PLL
unlock is refused at once, so the bridge time-out is not reached from the
balls either.

3 Gate-Level Smoke Test
=======================

3.1 Method
----------

fmi_top is synthesized with the commands of the synth target of the top
Makefile (read_verilog of rtl/\*.v, its abc9 script, ``synth_ecp5 -nowidelut
-top fmi_top``), stopped like that target on an ABC failure, and written with
``write_verilog -noattr``. No parameter is changed, so the
PHY reset (10.5 ms), the RXC stable time (2.62 ms) and the MDIO poll
(1.3 ms) are those of the device, and the card first answers after about
13 ms of simulated time. The run is outside CI.

The testbench tb_gate holds the card at its balls with the 25 MHz
oscillator, both SRAM models, the RGMII PHY model with RXC 100 ppm slow,
the MDIO PHY, the flash, the board pull-ups and the host of tb/top. The same
testbench runs the netlist and the RTL of fmi_top, which takes its PLL and
clock buffer models from tb/prims, so both runs see the same stimulus. The
primitive models take their delays (ECP5_IO_DELAYS defined), because the
receive path relies on the clock insertion of the DCCA and the DELAYF taps,
as in the other top-level testbenches. The
smoke case is load_mixed with 400 reads (seed 11): the index through load
frames, LOAD_CLOSE, then the reads, checked by the run.py checker against
the model. The host logs of the two runs hold every frame from the card
with its host cycle and must be identical, line for line.

The update image is synthesized with the chparam command of the Makefile's
rule for the update netlist (``chparam -set IMAGE 1 fmi_top``) ahead of the
same script, and the run stops when that rule has none. Its RTL run sets
IMAGE through the define GATE_IMAGE. The flash of both runs starts with the
boot log of an unconfirmed attempt (GATE_BOOT_LOG), as in tb_top for that
image, so the card confirms its boot after the first reply. The smoke case
is reseed_mixed with 200 mixed and 200 repeats reads (seed 51) at R = 4 and
REP_LIMIT 1, in which the model predicts the outcomes NONE, NARROWED,
REPETITIVE, RETRY_EMPTY and BLOCKED, and the checker requires each of them.

The model of each cell type of the netlist is the first definition that is
not a blackbox in this order: tb/release, the yosys ECP5 library
(cells_sim.v with NO_INCLUDES), the yosys generic cells (simcells.v, for
the $_TBUF_ cells of three-state balls), then tb/prims. Only the files
that provide a cell are given to Verilator, in that order, and the build
fails if a cell has no model or if Verilator reports other duplicate
modules than the predicted ones. The models used for the netlist of commit
e4246ec are given in the following table. The netlist of commit fc7d12f has three
EHXPLLL, no DELAYF and no DCCA, because its rx clock comes from a PLL.

================ ====== =================================================
Cell             Count  Model
================ ====== =================================================
LUT4             19,497 cells_sim.v
TRELLIS_FF       21,053 cells_sim.v
CCU2C            3,080  cells_sim.v
TRELLIS_DPR16X4  772    cells_sim.v
DP16KD           121    tb/release/dp16kd_gate.v
TRELLIS_IO       144    tb/release/trellis_io_gate.v
$_TBUF_          7      simcells.v
IDDRX1F          149    tb/prims/ecp5_sim.v
ODDRX1F          56     tb/prims/ecp5_sim.v
DELAYF           5      tb/prims/ecp5_sim.v
EHXPLLL          2      tb/prims/ecp5_sim.v
DCCA             1      tb/prims/ecp5_sim.v
USRMCLK          1      tb/prims/ecp5_sim.v
================ ====== =================================================

The DP16KD of cells_sim.v is a blackbox and the one of tb/prims has no
1-bit mode, which the intake buffer uses. In the model of tb/release the read
word of the 36-bit mode leaves on both output groups through the port B
register, as in the tb/prims model, and a read on one port in the cycle of a
write on the other returns the old word. It starts from zero contents and
refuses a non-zero INITVAL and unequal port widths. The TRELLIS_IO model of
tb/release drives T as a plain enable, because Verilator rejects the
comparison with 1'bz of the yosys model once the pad reaches the testbench.

3.2 Planted fault
-----------------

``gatelevel-planted`` copies the netlist with the D input of the flip-flop
record_result[156] of the result unit tied to 0. The flip-flop holds bit 0
of the lines field of the record being sent. The copy is built and runs the
smoke case, which must fail on a result.

``gatelevel-update-planted`` ties to 0 the D input of bit 0 of
write_interval in the reseed write register of seed lane A. The bit is bit 0
of the bottom bound of a completed retry, so a retry with an odd bottom
leaves a wrong interval in the reseed store, for the next retry and for
the record. The planted runs start once their netlist is synthesized.

3.3 Results
-----------

The results of the release 1.2 run on e30636f are given in the following
table. The runs shared the machine with the coverage run, the four-state
runs and the unit-mutant sets, at a load average of 6 to 28 on 15 cores.

============ =========== ===== =========== ========= ===================================
Image        Run         Reads Core cycles Wall time Result
============ =========== ===== =========== ========= ===================================
golden       netlist     400   1,132,021   1,324 s   every result as the model
golden       RTL         400   1,132,021   342 s     every result as the model, host
                                                     logs and flash traffic of the two
                                                     runs identical
golden       planted     400   1,132,021   1,355 s   fails, lines one short in every read
             fault                                   with an odd count (read 1: 124
                                                     against 125)
update       netlist     400   1,135,903   1,348 s   400 long records as the model, one
                                                     program and one boot log write as
                                                     predicted
update       RTL         400   1,135,903   330 s     as the netlist, host logs and flash
                                                     traffic of the two runs identical
update       planted     400   1,135,572   1,388 s   fails on 18 reads, a reseeded bottom
             fault                                   one short or a later retry from the
                                                     wrong interval (read 87: bot
                                                     0x5066 against 0x5067)
============ =========== ===== =========== ========= ===================================

Synthesis took 376 s for the golden image and 387 s for the update image,
and the Verilator builds of their netlists 717 s and 852 s. The golden
netlist has 19,514 LUT4, 21,227 TRELLIS_FF and 121 DP16KD, the update
netlist 21,094 LUT4, 22,526 TRELLIS_FF and 128 DP16KD. The flash comparison
fails, as it must, on the netlist run's output with one program added.

4 Four-State Run
================

4.1 Method
----------

tb_top is built with Icarus by the build function of run.py, with the
shortened power-up timers and the module release_xcheck as a second root.
The host runs the case resets_each. The index is loaded, and then a core
reset, an rx reset and a tx reset are requested in turn through the RESET
register, each after the first result of 50 reads while those are still
searched and 50 more follow. Then a global reset meets 100 reads in flight,
and the index is loaded again. The run is checked against the model as
well.

On the update image the case is reseed_resets_each, the same sequence with
repeats reads at R = 4 and REP_LIMIT 0, so that every found seed 1 and 2 is
retried, and RESEED written again after the global reset. The checker fails
unless every core, rx and tx reset, the core reset within the global reset
included, meets reads that had their batch in the core before the reset
rose, were not yet released and had retries in the model.

A domain is checked from the first rising edge of its clock that finds its
reset low. From then on every listed signal of the domain is sampled on each
falling edge of its clock, also while that domain or another is in reset
again, and any X or Z bit is an unknown. Data outputs are checked only while
their enable or valid is high. Every reset after power-up is reported as a
window with the other domains in reset meanwhile and the samples of all
domains taken within it. The run fails unless it holds a window of the core,
rx and tx resets alone and one of the global reset. The signals are given in
the following table.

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

The figures of the release 1.2 run on e30636f are given here. The resets
ended at 2.060 us (ctrl), 2.088 us (tx), 2.115 us (core) and 210.772 us (rx).
The golden image ran resets_each and passed against the model with 400 of
400 results. The reset windows after power-up are given in the following
table.

====== ============ ============ ====================== ========== ========
Domain Rise         Fall         Other domains in reset Samples    Unknown
====== ============ ============ ====================== ========== ========
core   3,828.900 us 3,830.205 us none                   8,128      0
rx     4,030.420 us 4,031.737 us none                   8,162      0
tx     4,161.760 us 4,163.080 us none                   8,228      0
ctrl   4,337.120 us 4,338.480 us core, tx, rx           8,320      0
tx     4,337.120 us 4,338.520 us ctrl, core, rx         8,574      0
core   4,337.120 us 4,338.540 us ctrl, tx, rx           8,675      0
rx     4,337.120 us 4,651.520 us ctrl, core, tx         1,940,251  0
====== ============ ============ ====================== ========== ========

Up to 8,406.240 us, 52,287,731 samples were taken and none was unknown, in
3,900 s on a shared machine. The tx reset and the global reset now start
after the reply to the RESET write that requests them, so their windows lie
later than the request by the reply and the 256-cycle margin.

The update image ran reseed_resets_each and passed against the model with
400 of 400 results, all in long records, with the outcomes NONE (664 seeds),
REPETITIVE (71), RETRY_EMPTY (52) and BLOCKED (13). Its resets ended at the
times of the golden image. The reset windows after power-up, with the reads
that each reset met between admission and release and that had retries in
the model, are given in the following table.

====== ============ ============ ====================== ========== ======= =======
Domain Rise         Fall         Other domains in reset Samples    Unknown Retried
====== ============ ============ ====================== ========== ======= =======
core   3,831.945 us 3,833.235 us none                   8,049      0       8
rx     4,080.820 us 4,082.137 us none                   8,162      0       18
tx     4,264.640 us 4,265.960 us none                   8,228      0       23
ctrl   4,448.640 us 4,450.000 us core, tx, rx           8,125      0
tx     4,448.640 us 4,450.040 us ctrl, core, rx         8,320      0       33
core   4,448.640 us 4,450.050 us ctrl, tx, rx           8,407      0       33
rx     4,448.640 us 4,763.043 us ctrl, core, tx         1,940,248  0       33
====== ============ ============ ====================== ========== ======= =======

Up to 8,522.220 us, 53,010,678 samples were taken and none was unknown, in
3,993 s. The copy of the RTL with one status LED driven as 1'bx failed on
both images with 15,436 unknown samples, the first at 2.070 us.

5 Limits
========

The netlist run has no delays, so it shows the logic but not the timing,
which is left to place and route. Verilator is two-state, so the netlist run
cannot show an unknown. The flip-flop models start at their reset value, as
the device does after configuration, and the block RAMs start at zero. The
four-state run covers the RTL only. Line coverage says nothing about toggle,
branch or expression coverage.

6 Runs
======

The figures of this document come from the release checks of release 1.2,
run with ``make -j10 -k release-checks mutants-full sims-full`` from a clean
clone of e30636f, which ran the make targets of section 1 side by side in
66 min 37 s. The coverage run used ``coverage.py --jobs 4``, the netlist runs
``gatelevel.py --jobs 4`` (the update image's with ``--image update --reads
200``), the planted netlist runs ``--reuse --planted`` once the netlist was
synthesized, and the four-state runs ``fourstate.py`` and ``fourstate.py
--image update``, each with its ``--planted`` copy.
