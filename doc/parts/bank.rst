1 Bank Controller
=================

1.1 Design
----------

Each half of the device has one bank controller (``fmi_bank``). It grants one
line read per core cycle to the whole-read lane or the seed lane of its half,
drives the SRAM through the I/O cells of ``fmi_sram_io``, checks and corrects
both words of the line with ``fmi_secded_decode``, and returns the corrected
line with the superblock count of the request. In load mode the lanes are
closed and the loader reads and writes the bank through the maintenance port.

A line read moves through a fixed pipeline, so every response leaves exactly
``FMI_BANK_LATENCY`` core cycles after its grant and responses keep grant
order. The stages are given in the following table, counted in core clock
edges after the grant cycle.

===== ============================================================================
Edge  Stage
===== ============================================================================
1     issue registers, superblock address registered onto ``sb_addr``
2     ODDRX1F cells drive address and control for the whole core cycle
4     superblock count registered from ``sb_data``
5     IDDRX1F outputs hold word 0 and word 1 (capture clock, phase 1.64 ns)
6     core registers take both raw words
7     syndrome registers, one per word
8     corrected words, flags and events registered onto the response ports
===== ============================================================================

The resulting latencies are given in the following table.

===================== ===== ==================================================
Constant              Value Meaning
===================== ===== ==================================================
FMI_BANK_LATENCY      8     grant cycle to ``rsp_valid``
FMI_MNT_LATENCY       8     accepted maintenance read to ``mnt_rsp_valid``
===================== ===== ==================================================

1.2 Ports
---------

All ports are synchronous to ``clk_core`` except the SRAM pins and the two
SRAM clocks. ``rst`` is the core reset, synchronous and active high. The lane
ports are packed, with the whole-read lane at index 0 and the seed lane at
index 1. The ports are listed in the following table.

==================== ===== ====== ===================================================
Signal               Width Dir    Meaning
==================== ===== ====== ===================================================
clk_core             1     in     66.67 MHz core clock
clk_sram             1     in     133.33 MHz, phase-aligned with clk_core
clk_capture          1     in     66.67 MHz, clk_core delayed by the capture phase
rst                  1     in     core reset
load_mode            1     in     closes the lanes, opens the maintenance port
req_valid            2     in     request per lane
req_ready            2     out    grant per lane, combinational
req_line             40    in     line address, lane 1 in 39..20
req_symbol           4     in     symbol x, lane 1 in 3..2
req_tag              16    in     request tag, lane 1 in 15..8
rsp_valid            2     out    response per lane
rsp_tag              8     out    tag of the granted request
rsp_word0            64    out    corrected word 0 data
rsp_word1            64    out    corrected word 1 data
rsp_super            26    out    SB[{req_line[19:11], req_symbol}]
rsp_error            1     out    uncorrectable word or tag mismatch
sb_addr              11    out    superblock table address, registered
sb_data              26    in     superblock count, FMI_TABLE_LATENCY later
mnt_valid            1     in     maintenance command present
mnt_ready            1     out    command accepted, combinational
mnt_write            1     in     1 write one word, 0 read one line
mnt_addr             21    in     word address, bit 0 ignored on reads
mnt_wdata            72    in     raw word, check bits in 71..64
mnt_rsp_valid        1     out    maintenance read data
mnt_rsp_raw          144   out    raw word 1 in 143..72, word 0 in 71..0
mnt_rsp_data         128   out    corrected data, word 1 in 127..64
mnt_rsp_corrected    1     out    a single error was corrected in either word
mnt_rsp_error        1     out    uncorrectable word or tag mismatch
ev_corrected         1     out    one pulse per corrected word
ev_uncorrectable     1     out    one pulse per uncorrectable line
ev_line              1     out    one pulse per lane response
sram_addr            21    out    SRAM address
sram_ce_n            1     out    chip enable
sram_we_n            1     out    write enable
sram_adv_ld_n        1     out    0 load, 1 advance the burst
sram_oe_n            1     out    output enable, high while the FPGA drives DQ
sram_clk             1     out    forwarded SRAM clock
sram_dq              72    inout  data, check bits in 71..64
==================== ===== ====== ===================================================

1.3 Arbitration
---------------

The arbiter is a work-conserving round robin. In a cycle in which the lanes
are open, a lane that requests alone is granted, and when both request the
lane not granted last is granted. A lane with no request therefore leaves
every cycle to the other, and two busy lanes alternate. The lanes are closed
while ``rst`` or ``load_mode`` is high and in the cycle after an accepted
maintenance write. After a core reset the whole-read lane wins the first tie.

1.4 Maintenance Port
--------------------

The maintenance port is open only in load mode and outside reset. A write
stores one raw 72-bit word per core cycle. A read fetches the line at
``mnt_addr[20:1]`` and returns it raw and decoded, with the same checks as a
lane read. Changing the direction of the DQ bus costs one idle core cycle, so
``mnt_ready`` is low for a write in the cycle after an accepted read (lane or
maintenance) and for a read in the cycle after an accepted write. Commands in
one direction are accepted on every cycle.

1.5 Error Correction
--------------------

Each word is decoded against the expected low address bits, ``{line[3:0], 0}``
for word 0 and ``{line[3:0], 1}`` for word 1, with the columns of the index
format. The decoder registers the syndrome and corrects in the next stage.
A syndrome equal to a data or check column is corrected. Any other non-zero
syndrome makes the word uncorrectable. The line is flagged on ``rsp_error``
(or ``mnt_rsp_error``) when either word is uncorrectable or when the
corrected tag in word 0 bits 63..48 differs from ``line[19:4]``. A flagged
line still carries its data, which the lanes must ignore.

The events count lane and maintenance reads alike. ``ev_corrected`` pulses
once per corrected word. When both words of a line are corrected, the second
pulse is held in an eight-bit backlog and leaves on a later cycle, so the
count stays exact unless more than 255 pulses are waiting.
``ev_uncorrectable`` pulses once per flagged line and ``ev_line`` once per
lane response.

1.6 Reset and Modes
-------------------

A core reset clears the pipeline valid bits, the arbiter, the backlog and the
DQ drive, so reads in flight give no response and the SRAM is deselected from
the next cycle. The SRAM contents are untouched. A request that is present in
the first cycle after the reset ends is granted in that cycle.

2 SRAM Timing Budget
====================

2.1 Slots
---------

Address and control leave through ODDRX1F cells on ``clk_core``, so each core
cycle carries two SRAM cycles with their own control values. The forwarded
clock is an ODDRX1F on ``clk_sram`` driving 0 then 1, which places its rising
edges 3.75 ns into each half of the core cycle, in the middle of the address
eye. Read data enters through IDDRX1F cells on ``clk_capture``. Write data and
its enable come from fabric registers on ``clk_core``, because the DQ cell
already holds the IDDRX1F and an ECP5 I/O cell has one clock. The control
values per half cycle are given in the following table.

============== ================== ==================
Operation      First half         Second half
============== ================== ==================
line read      load, read, A      advance
word write     deselect           load, write, A
idle           deselect           deselect
============== ================== ==================

A line is a two-word burst from an even address, so word 1 is read at the
address that the SRAM counter gives, which is A + 1 in both burst orders.
Write data is driven during the whole core cycle after the write command,
and the SRAM takes it two SRAM cycles after the command.

2.2 Figures
-----------

The figures used are given in the following table. SRAM and board figures are
assumed for a typical 133 MHz pipelined burst SRAM on a length-matched board.
ECP5 figures are the speed grade 7 delays of the Trellis timing database for
LVCMOS25, which nextpnr also uses.

================================= ========== =====================================
Figure                            Value      Source
================================= ========== =====================================
SRAM clock to output, tCO         4.2 ns max assumed
SRAM output hold, tDOH            1.5 ns min assumed
SRAM input setup, tS              1.5 ns     assumed
SRAM input hold, tH               0.5 ns     assumed
SRAM clock to low-Z, tCLZ         1.0 ns min assumed
SRAM clock to high-Z, tCHZ        3.0 ns max assumed
Board flight, each way            1.0 ns     assumed, equal for clock and signals
ODDRX1F clock to output           0.863 ns   Trellis database, speed 7
LVCMOS25 output buffer            1.842 ns   Trellis database, speed 7
LVCMOS25 tristate buffer          2.050 ns   Trellis database, speed 7, max
LVCMOS25 input buffer             0.857 to   Trellis database, speed 7
                                  0.940 ns
IDDRX1F setup, hold               0.353,     Trellis database, speed 7
                                  0.215 ns
IDDRX1F clock to output           0.318 ns   Trellis database, speed 7
Fabric register to DQ pad         2.3 to     assumed, to be read from the
                                  7.8 ns     routed design
Clock insertion at the I/O cells  equal      assumed for the cells of one half
================================= ========== =====================================

2.3 Address and Control
-----------------------

Clock and address pass through the same ODDRX1F and output buffer, 2.705 ns,
and the same flight, so they arrive together and the clock edge sits in the
middle of each 7.5 ns half cycle. Setup and hold at the SRAM are both
3.75 ns, against 1.5 ns and 0.5 ns, leaving 2.25 ns and 3.25 ns for pin skew.

2.4 Read Capture
----------------

Times are taken from the core edge that starts the ODDRX1F cycle of a read.
The SRAM sees its load edge at 3.75 + 2.705 + 1.0 = 7.455 ns. Word 0 is
driven two SRAM cycles later and is valid at the IDDRX1F input from
7.455 + 15 + 4.2 + 1.0 + 0.940 = 28.595 ns to
7.455 + 22.5 + 1.5 + 1.0 + 0.857 = 33.312 ns. With the cell setup and hold,
the rising capture edge must fall between 28.948 ns and 33.097 ns, that is
between -1.052 ns and +3.097 ns around the second following core edge. Word 1
follows 7.5 ns later and is taken on the falling capture edge with the same
margins.

The pipeline also needs the IDDRX1F outputs to change after that core edge,
so the capture phase must be positive. The phase is set to 1.641 ns (seven
fine steps of a 533.33 MHz VCO, 39.4 degrees of the core clock), which
leaves 2.69 ns of setup and 1.46 ns of hold at the capture cell.

2.5 Capture to Core Transfer
----------------------------

The IDDRX1F outputs change 1.641 + 0.318 = 1.959 ns after a core edge and are
taken by plain core registers at the next core edge. The transfer therefore
has the period minus the phase, 15 - 1.641 = 13.36 ns, less the 0.318 ns
clock to output, for routing and setup, and 1.959 ns of hold less the clock
skew between the two nets. nextpnr does not model the PLL phase, so the routed
delay of every ``read_first`` and ``read_second`` path into ``raw_word0`` and
``raw_word1`` must be checked against 13.04 ns, and the clock skew against
1.96 ns. No logic is placed on this path.

2.6 Write Slot
--------------

A write command is placed in the second half of its core cycle, so the SRAM
command edge is at 11.25 + 2.705 + 1.0 = 14.955 ns and the data is sampled at
29.955 ns. The data register is loaded at the 15 ns core edge and the data
reaches the SRAM between 18.3 ns and 23.8 ns, valid until 33.3 ns. Setup is
6.15 ns against 1.5 ns and hold 3.35 ns against 0.5 ns. A write in the first
half would be sampled at 22.455 ns, before the slowest data arrives, which is
why the second half is used.

2.7 Bus Turnaround
------------------

After a read in core cycle n the SRAM drives DQ from 23.5 ns and releases it
tCHZ after the edge that follows word 1, at 40.5 ns. Write data from a write
command in cycle n + 1 would reach the SRAM at 33.3 ns, so one idle core cycle
is needed, and from cycle n + 2 it arrives at 48.3 ns, 7.8 ns after release.
After a write in cycle m the FPGA releases DQ by 15 + 15 + 8.05 + 1.0 =
39.05 ns. A read in cycle m + 1 would see the SRAM drive from 38.5 ns, so one
idle core cycle is needed here too, and a read in cycle m + 2 starts
14.4 ns after release. The controller inserts exactly one idle cycle at each
change of direction. ``sram_oe_n`` is high while the FPGA drives the bus.

3 Shared Tables
===============

``fmi_tables`` holds the jump table and the superblock table in block RAM.
Every read port returns its data ``FMI_TABLE_LATENCY`` (2) cycles after the
address. The ports are listed in the following table.

=========== ===== ==== ========================================================
Signal      Width Dir  Meaning
=========== ===== ==== ========================================================
clk         1     in   core clock
rst         1     in   core reset, clears only the loader read valid
load_mode   1     in   opens the loader port
jump_addr   14    in   intake read address
jump_data   52    out  {top, bot}
sb_addr_a   11    in   bank A read address
sb_data_a   26    out  superblock count for bank A
sb_addr_b   11    in   bank B read address
sb_data_b   26    out  superblock count for bank B
tbl_valid   1     in   loader command, ignored outside load mode
tbl_write   1     in   1 write, 0 read
tbl_sel     1     in   0 jump table, 1 superblock table
tbl_addr    14    in   entry, bits 10..0 for the superblock table
tbl_wdata   52    in   entry, bits 25..0 for the superblock table
tbl_rvalid  1     out  loader read data valid
tbl_rdata   52    out  entry read, superblock counts zero-extended
=========== ===== ==== ========================================================

The jump table is 16,384 x 52 in 48 DP16KD blocks, in 2K x 9 true dual-port
mode as chosen by yosys, 8 blocks deep and 6 wide. This is the same block
count as 1K x 18 mode and halves the read multiplexer. Port A serves the
intake and port B the loader. The superblock table is 2,048 x 26 in 3 blocks
in 2K x 9 true dual-port mode, with port A for bank A and port B for bank B.
In load mode port B is switched to the loader, which is safe because the
banks issue no reads then. The two ports of a table never meet on one entry
in one cycle, so read-during-write behaviour is left undefined. A core reset
keeps both tables.

4 Results
=========

Both units were timed out of context with yosys ``synth_ecp5 -nowidelut``
and ``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context
--freq 89 --placer static``. Placement has no pads out of context, so the
bank was timed with a stand-in for ``fmi_sram_io`` that puts plain registers
in place of the I/O cells. The results are given in the following table.

============ ================ ============ ========== ======
Unit         Fmax clk_core    Logic cells  FF         EBR
============ ================ ============ ========== ======
fmi_bank     136.18 MHz       628          1366       0
fmi_tables   113.96 MHz       676          165        51
============ ================ ============ ========== ======

One ``fmi_sram_io`` with a PLL on the SRAM A pins packs with
``nextpnr-ecp5 --pack-only`` into 72 IOLOGIC and 25 SIOLOGIC cells. The same
block with an ODDRX1F added on each DQ pin fails with "IOLOGIC has conflicting
clocks", which is the fault that the fabric write registers avoid.

The unit testbenches cover arbitration with one idle lane and with both lanes
busy, random traffic against a cycle-exact scoreboard, every single-bit error
in either word and in both words, every double error, every address error on
the five coded bits, XOR and stuck-at faults on every SRAM address pin, a tag
mismatch, maintenance writes and reads with bus turnaround, mode changes and a
core reset in mid-traffic. Their SRAM model applies the figures of section 2.2
to its read window, write window and bus ownership, and passes for capture
phases from 0 to 3.09 ns and fails at 3.11 ns. An address error on the coded
bits together with one data bit error is beyond SECDED and is miscorrected in
about 55 % of cases.
