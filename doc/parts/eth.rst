Ethernet MAC
============

.. Text for the specification, Ethernet unit. Section numbers follow the
.. place where it is pasted.

1 Design
--------

The Ethernet unit (fmi_eth) terminates the RGMII link at 1000 Mb/s and carries
UDP payloads between the wire and four word streams. The receiver checks every
frame, writes the payload of a frame for the card into the rx to core or rx to
ctrl frame FIFO and makes it visible only when its FCS has checked good. The
transmitter takes whole frames from the core to tx and ctrl to tx queues and
answers ARP requests. The four FIFOs are the clock crossings of the data path.
Pointers and configuration cross as held registers under a four-phase
handshake, and events cross as Gray counts.

Streams carry the UDP payload as 32-bit words with the first byte in bits
31..24. Every payload is a multiple of four bytes, so no word is padded.

2 Ports and Parameters
----------------------

The ports are listed in the following table. Every input is synchronous to
the clock named for its group.

===================== ===== ===== ============================================
Port                  Width Dir   Meaning
===================== ===== ===== ============================================
clk_rx                1     in    125 MHz from the rx PLL, fed from RXC
clk_tx                1     in    125 MHz from the tx PLL
clk_core              1     in    66.67 MHz
clk_ctrl              1     in    50 MHz
rst_rx, rst_tx        1     in    domain resets, synchronous, active high
rst_core, rst_ctrl    1     in    domain resets, synchronous, active high
rst_global            1     in    global reset, ctrl domain
rgmii_rxc             1     in    RXC pin, not used as a clock in this unit
rgmii_rxd, rx_ctl     4, 1  in    RGMII receive data and control
rgmii_txc             1     out   forwarded transmit clock
rgmii_txd, tx_ctl     4, 1  out   RGMII transmit data and control
core_rx_*             32+3        stream to core (data, last, valid, ready)
core_tx_*             32+3        stream from core
ctrl_rx_*             32+3        stream to ctrl
ctrl_tx_*             32+3        stream from ctrl
cfg_mac               48    in    card MAC address, ctrl domain
cfg_ip                32    in    card IPv4 address, ctrl domain
cfg_port              16    in    card UDP port, ctrl domain
link_up               1     in    PHY reports a 1000 Mb/s link, ctrl domain
ev_*                  1     out   event strobes, ctrl domain (section 3.3)
===================== ===== ===== ============================================

The FIFO depths are parameters, given in words of 33 bits (data and last) in
the following table.

=============== ======= ====== =========================================
Parameter       Default Words  FIFO
=============== ======= ====== =========================================
RX_CORE_ADDR_W  11      2,048  rx to core, 8 KiB
RX_CTRL_ADDR_W  9       512    rx to ctrl, 2 KiB
TX_CORE_ADDR_W  10      1,024  core to tx, 4 KiB
TX_CTRL_ADDR_W  9       512    ctrl to tx, 2 KiB
=============== ======= ====== =========================================

3 Receive
---------

3.1 Frame checks
~~~~~~~~~~~~~~~~

The receiver takes one byte per clk_rx cycle from the IDDRX1F cells. A frame
starts at the SFD (0xD5) after any number of preamble bytes and ends when
RX_DV falls. It is accepted for a stream only when all of the following hold:

* the FCS residue is good and RX_ER was never asserted with RX_DV,
* the frame is 64 to 1,518 bytes long, FCS included,
* the destination MAC is cfg_mac, the EtherType is 0x0800 and the first IPv4
  byte is 0x45 (no options),
* the IPv4 header checksum is good, the frame is not a fragment, the protocol
  is UDP and the destination address is cfg_ip,
* the UDP destination port is cfg_port, the UDP length is 16 to 1,480 and a
  multiple of four and equals the IPv4 total length less 20,
* the frame holds the whole UDP payload and its FCS,
* the first payload byte is a known frame type.

The UDP checksum is not checked. Padding after the UDP payload is ignored.

3.2 Classification
~~~~~~~~~~~~~~~~~~

The type byte routes the payload as shown in the following table.

================================ ===========
Type                             Stream
================================ ===========
0x10, 0x11, 0x12, 0x13, 0x30     rx to core
0x01, 0x02, 0x20                 rx to ctrl
any other                        dropped
================================ ===========

Payload words are written while the frame arrives. At the end of the frame
the write side either commits them, which makes the frame visible to the
reader, or rolls the write pointer back to the last committed frame. The
source MAC, IPv4 address and UDP port of every committed frame become the
learned peer, which the transmitter uses as the destination of every UDP
frame. A frame that meets a full FIFO is dropped whole.

An ARP request (opcode 1, Ethernet and IPv4 address sizes) for cfg_ip, sent to
the broadcast or the card's MAC address, is answered. One request can wait
for its reply at a time, and a request that arrives meanwhile is counted as
received but not answered.

3.3 Events
~~~~~~~~~~

Every frame that reaches the SFD and ends outside a receive reset raises
exactly one of the receive events. The events are listed in the following
table.

=================== =====================================================
Strobe              Event
=================== =====================================================
ev_rx_frame         frame committed to a stream, or ARP request answered
ev_rx_crc_error     FCS wrong or RX_ER seen
ev_rx_drop_fifo     good frame dropped because its FIFO was full
ev_rx_drop_other    not for the card, bad header, bad length or type
ev_tx_frame         frame sent whole, ARP replies included
ev_tx_discard_reset frame discarded by a tx reset, including one cut on the wire
ev_tx_drop_link     frame dropped while link_up is low or no peer is learned
=================== =====================================================

Each strobe is one clk_ctrl cycle per event. Events are released at most one
per four source cycles and cross as 4-bit Gray counts, so a burst arrives
spread out but complete. A frame cut by a receive reset raises no event.

4 Transmit
----------

Each queue stores a frame behind one prefix word that holds its payload word
count, written when the last word is taken. The frame becomes visible to the
transmitter only then, so the transmitter knows the IPv4 and UDP lengths
before it starts. A frame longer than 368 words (the 1,472-byte UDP payload
of a 1,500-byte MTU) is discarded at the queue.

A pending ARP reply goes first. The core and ctrl queues are then served in
turn. The next queue is picked one cycle ahead from the prefix words that are
waiting, and every queue read is registered one cycle ahead, so a frame
starts one cycle after its prefix word becomes visible. Every UDP frame carries cfg_mac, cfg_ip and cfg_port as its source, the
learned peer as its destination, IPv4 identification counting frames, the DF
flag, TTL 64 and a UDP checksum of zero. The IPv4 header checksum is computed
before the preamble. Frames shorter than 60 bytes are padded with zeros, and
at least 12 idle bytes separate frames.

While link_up is low, and before a peer has been learned, queued frames are
read and dropped whole, one word every other cycle.

5 FIFO Sizes
------------

The transmit rate is set by results. 1.2 million records of 32 bytes per
second in frames of 45 records are 26,700 frames of 1,448 payload bytes per
second. On the wire each takes 1,514 byte times with preamble and gap, so
results use 40.4 MB/s, 32 % of the 125 MB/s link. The sizes follow from the
frame sizes, as given in the following table.

=========== ====== ==================================================================
FIFO        Size   Reason
=========== ====== ==================================================================
rx to core  8 KiB  five full frames. The intake drains 66.7 M words/s against the
                   link's 31.25 M, so the FIFO fills only while the intake stalls.
rx to ctrl  2 KiB  one full frame. Register and flash frames are acknowledged.
core to tx  4 KiB  two result frames of 363 words, so one is written while one is sent
                   (12.1 us on the wire against 37.5 us between frames).
ctrl to tx  2 KiB  one full reply.
=========== ====== ==================================================================

The four FIFOs take 8 block RAMs. The sizes first proposed (16, 8, 2 and
2 KiB) would take 14, more than the 10 that the requirements give the whole
unit, register bus included.

The two transmit queues are read at 125 MHz and use the block RAM output
register as their second read stage, which cuts the clock-to-out from 5.0 ns
to 0.8 ns. They are instantiated as DP16KD cells (two in 1,024 x 18 mode for
core to tx, one in 36-bit mode for ctrl to tx). The receive FIFOs are read at
66.67 and 50 MHz and are left to synthesis, which maps no output register.
A writer sees space while fewer than DEPTH - 3 words are used, against a
read pointer that is up to two cycles old.

6 Clock Crossings and Resets
----------------------------

6.1 Crossings
~~~~~~~~~~~~~

A commit moves a FIFO's write pointer by a whole frame, and a read-side reset
moves the read pointer by many words. A Gray synchronizer would sample such
a jump torn (0 to 5 is Gray 000 to 111, and 100 can be caught), so every
pointer crosses as a held register under a four-phase handshake. The
destination captures the register two synchronizer stages after the request,
while it is stable. Gray synchronizers carry only event counts, which move by
one step per source cycle, and a simulation check reports any larger step.
The crossings are listed in the following table.

================ ================ ============================== ====================== ===================
From             To               Signals                        Method                 Routed delay bound
================ ================ ============================== ====================== ===================
rx               core, ctrl       committed pointer, frame count handshake              1 destination period
core, ctrl       rx               read pointer                   handshake              8 ns
core, ctrl       tx               committed pointer, frame count handshake              8 ns
tx               core, ctrl       read pointer                   handshake              1 destination period
ctrl             rx, tx           cfg_mac, cfg_ip, cfg_port      handshake              8 ns
rx               tx               learned peer                   handshake              8 ns
rx               tx               ARP request                    handshake, one slot    8 ns
ctrl             tx               link_up                        two registers          none
tx               core, ctrl       tx in reset                    two registers          none
ctrl             rx, tx, core     global reset request, taken    two registers each way none
rx, tx           ctrl             event counts                   4-bit Gray             8 ns bit skew
any              any              FIFO words in block RAM        ordered by the pointers none
================ ================ ============================== ====================== ===================

A handshake updates its destination about four destination and four source
cycles after a change, so a writer sees freed space and a reader sees a
committed frame a little over 100 ns late at most.

6.2 Resets
~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. A one-side
reset moves only its own pointer, forward, as given in the following table.

=========== =================================================================================
Reset       Effect
=========== =================================================================================
rst_rx      The receiver goes idle. The rx to core and rx to ctrl write pointers return to
            the last committed frame, so a partial frame is lost. A commit issued in the
            first reset cycle still completes. The learned peer is kept.
rst_core    The rx to core reader skips to the last committed frame it has seen, and the
            skipped frames are lost uncounted. The core to tx writer drops its open frame.
            A frame whose last word was taken is still committed.
rst_ctrl    As rst_core, for rx to ctrl and ctrl to tx.
rst_tx      The core to tx and ctrl to tx readers skip to the last committed frame they
            have seen, and every frame skipped or cut on the wire raises
            ev_tx_discard_reset. A pending ARP reply is dropped. core_tx_ready and
            ctrl_tx_ready are low while tx is in reset, two writer cycles late.
rst_global  Both sides of every FIFO and crossing are zeroed.
=========== =================================================================================

The read side of every FIFO drops its valid output in the first reset cycle
and moves its pointers one cycle later. A word taken in that cycle is
dropped with the rest.

Zeroing both sides is safe only if neither side runs while the other is
still zero. The ctrl domain therefore holds a global request until every
other domain reports that it has taken it, and only then releases it. A
domain whose clock has stopped (rx without RXC) delays the release until its
clock returns. The four-phase handshake never sees an event when one side
alone is zeroed, so the order in which domains take the request does not
matter.

7 RGMII Timing
--------------

7.1 Delay mode
~~~~~~~~~~~~~~

The PHY adds the RGMII clock delays in both directions (internal-delay mode,
set by MDIO or straps). The FPGA sends TXC edge-aligned with TXD from
ODDRX1F cells on clk_tx, and needs no 90 degree clock. Figures marked (a) in
the budgets below are assumed and must be replaced by the PHY and device
data sheet values.

7.2 Receive budget
~~~~~~~~~~~~~~~~~~

RXC reaches the rx PLL through fabric routing, and the PLL does not
compensate that route or the clock tree after it. The IDDRX1F cells therefore
sample at the RXC edge plus the route delay plus the tree delay plus the PLL
phase. The phase is chosen so that this sum is a whole number of 8 ns periods,
and the route delay is read from every routed run. The window is shared out
as shown in the following table.

=============================================== ==========
Item                                            ns
=============================================== ==========
data valid around each RXC edge at the pins     2.00 (a)
IDDRX1F setup plus hold                         -0.60 (a)
PLL phase step, half of 0.25 ns, both sides     -0.25
PLL output jitter                               -0.20 (a)
board skew RXD to RXC                           -0.20 (a)
route and tree delay spread over PVT, 8 % of 4  -0.64 (a)
margin                                          0.11
=============================================== ==========

The margin is small and depends on the route spread, which is the largest
term. The rx PLL should sit as close to the RXC pin as the floorplan allows.

7.3 Transmit budget
~~~~~~~~~~~~~~~~~~~

With the PHY delaying TXC, the FPGA must hold TXD and TX_CTL within 0.5 ns of
TXC at its pins (edge-aligned transmit skew). The budget is given in the
following table.

=============================================== ==========
Item                                            ns
=============================================== ==========
allowed skew TXD to TXC at the pins             0.50 (a)
ODDRX1F output skew within bank 4               -0.25 (a)
board skew TXD to TXC                           -0.10 (a)
margin                                          0.15
=============================================== ==========

8 Out-of-Context Timing
-----------------------

The unit is placed and routed alone (make -C tb/unit/eth ooc) with fabric
registers standing in for the DDR cells, at 167 MHz with the static placer
on seeds 1 to 3 by default. rx and tx must reach 167 MHz, core 89 MHz and
ctrl 67 MHz on every seed. The paths removed to get there are listed in the
following table.

================================= ==================================================
Path before                       Change
================================= ==================================================
words to IPv4 checksum, three     one adder per pipeline stage, lengths registered
chained adders
queue valid to queue read enable  every queue read registered a cycle ahead, the next
through the transmit choice       queue picked a cycle ahead, one-hot transmit state
block RAM clock-to-out, 5.0 ns    output register of the block RAM (tx queues)
header and payload byte mux to    payload words carried in the header shift register
CRC and FCS                       and the FCS sent from the CRC register
header byte count decode to field one-hot byte position, per-byte address matches
capture enables (rx)              combined a byte later, IP length check split
frame verdict (rx)                outcome registered before the commit and events
FIFO fill and empty comparisons   space limit and next read pointer registered
discard count and event sums      counts registered before they are added
================================= ==================================================

The figures from the three default seeds and two more are given in the
following table, in MHz.

====== ======= ======= ======== ========
Seed   clk_rx  clk_tx  clk_core clk_ctrl
====== ======= ======= ======== ========
1      202.6   177.1   144.7    132.9
2      194.7   171.7   135.1    111.2
3      207.5   176.4   137.4    121.4
4      195.5   186.5   134.6    107.2
5      191.8   182.6   135.4    101.0
====== ======= ======= ======== ========

9 Verification
--------------

The unit testbench drives the RGMII pins from its own PHY model with frames
built by the reference model's frame helpers. RXC runs 100 ppm slow against
the other clocks, and the synchronizers in simulation resolve a bit that
changed within 1.5 ns of the sampling edge to the old or the new value at
random. Transmitted frames are checked in the testbench (preamble, FCS, IPv4
checksum, gap, addressing and payload) and afterwards byte for byte against
frames rebuilt by the reference model. The steps are listed in the following
table.

=========================================== ================================================================
Step                                        Checked
=========================================== ================================================================
every receive case, random back-pressure    12 frames delivered, 2 FCS errors, 15 other drops, 1 ARP reply
RX_ER in mid-frame                          one FCS error, nothing delivered
transmit from both streams                  10 frames of 1 to 368 words in order, 369 words discarded
receive FIFO full                           delivered plus FIFO drops equal frames sent
rx reset in mid-frame                       partial frame lost uncounted, frame in the first cycle after
tx reset in mid-frame                       discard count equals the frames missing from the wire
core reset in mid-traffic                   whole frames only, transfer in the first cycle after
ctrl reset in mid-traffic                   whole frames only, transfer in the first cycle after
link down                                   three frames dropped and counted, traffic resumes
global reset in mid-traffic                 frame without a peer dropped, traffic resumes
RXC stops and returns                       frames and ARP after the restart
=========================================== ================================================================

A directed test drives a Gray synchronizer and a handshake with unit steps
and with jumps from 0 to 5. With jumps the step check fires and the
synchronizer model produces torn values, while the handshake delivers none.
Three mutated copies of the unit (commit pointer through a Gray synchronizer,
IPv4 checksum constant, discard count) must each fail the testbench.

The testbench runs on Icarus with a behavioural DP16KD model for the transmit
queues. It also builds on Verilator 5.046 when C++ output splitting is turned
off (--output-split 0 --output-split-cfuncs 0), but there the core and ctrl
reset steps still fail, because stimulus around the reset pulses depends on
the order in which the simulator resumes processes. Icarus is the reference
until that is fixed.
