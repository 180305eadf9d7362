=====================================
vetchling-fmi Interface Specification
=====================================

1 Device Ports
==============

The device top (fmi_top) has the port groups given in the following table.
The balls are fixed by constraints/fmi_pins.lpf and the bank plan of the
Specification, section 8.

================= ===== ====== ========= ========== =========================================
Group             Balls Dir    Standard  Banks      Ports and clocking
================= ===== ====== ========= ========== =========================================
reference clock   1     in     LVCMOS25  6          clk_25m, 25 MHz oscillator on W2
SRAM A            98    out,   LVCMOS25  0, 6, 7    sram_a_addr[20:0], ce_n, we_n, adv_ld_n,
                        inout                       oe_n, sram_a_clk (133.33 MHz),
                                                    sram_a_dq[71:0]
SRAM B            98    out,   LVCMOS25  1, 2, 3    sram_b_*, as SRAM A
                        inout
RGMII             12    in,    LVCMOS25  4          rgmii_rxc, rgmii_rxd[3:0], rgmii_rx_ctl,
                        out                         rgmii_txc, rgmii_txd[3:0], rgmii_tx_ctl,
                                                    125 MHz DDR
PHY management    3     out,   LVCMOS25, 4, 8       phy_mdc, phy_mdio (pull-up), phy_reset_n
                        inout  LVCMOS33             (open drain, bank 8)
flash             5     out,   LVCMOS33  8          flash_cs_n, flash_dq[3:0], clock on CCLK
                        inout                       through USRMCLK
reconfiguration   1     inout  LVCMOS33  8          programn_out, pulled low to reconfigure
status            3     out    LVCMOS33  8          status_led[0] link, [1] INDEX_VALID,
                                                    [2] fault, active high
================= ===== ====== ========= ========== =========================================

The SRAM pins follow the slots and timing of the Specification, section 9.1,
the RGMII pins section 9.2, the flash pins section 9.3 and MDIO section 9.4.
While the core reset is asserted both SRAMs are deselected and the FPGA does
not drive DQ. The PHY reset is held for 10.5 ms after the global reset.
phy_reset_n and programn_out are pulled low or released and are not driven
high. phy_mdio is driven only while the master sends and is otherwise held
high by its pull-up.

2 Host Protocol on the Wire
===========================

2.1 Frames the card accepts
---------------------------

A received Ethernet frame is delivered to a stream only when all of the
following hold:

* the FCS residue is good and RX_ER was never asserted with RX_DV,
* the frame is 64 to 1,518 bytes long, FCS included,
* the destination MAC is the card's MAC, the EtherType is 0x0800 and the
  first IPv4 byte is 0x45 (no options),
* the IPv4 header checksum is good, the frame is not a fragment, the protocol
  is UDP and the destination address is the card's IPv4 address,
* the UDP destination port is the card's port, the UDP length is 16 to 1,480
  and a multiple of four and equals the IPv4 total length less 20,
* the frame holds the whole UDP payload and its FCS,
* the first payload byte is a known frame type (0x01, 0x02, 0x10 to 0x13,
  0x20 or 0x30).

The UDP checksum is not checked, and padding after the UDP payload is
ignored. An ARP request (opcode 1, Ethernet and IPv4 address sizes) for the
card's IPv4 address, sent to the broadcast or the card's MAC address, is
answered. One ARP request can wait for its reply at a time, and a request
that arrives meanwhile is counted in RX_FRAMES but not answered.

Every UDP frame sent by the card carries the card's MAC, IPv4 address and
port as its source and the learned peer as its destination, the source of the
last frame committed to a stream. It carries an IPv4 identification that
counts frames, the DF flag, TTL 64 and a UDP checksum of zero. Frames shorter
than 60 bytes are padded with zeros and at least 12 idle bytes separate
frames. While the link is down or no peer has been learned, frames are dropped
whole and counted in TX_DROP_LINK. After the global reset the card's address
is 02:46:4D:49:00:01, 192.168.1.10, port 7400.

2.2 Frames and replies
----------------------

The frame formats are given in the Specification, section 4. The reply to
each frame type and the statuses it can carry are given in the following
table.

============ ============ ================================== ================================
Frame        Reply        Sent                               Status and cause
============ ============ ================================== ================================
REG_READ     0x81, 12     after the register is read         0, 1 core in reset or bridge
             bytes                                           time-out, 2 bad address or
                                                             body
REG_WRITE    0x82, 8      after the write has executed, and  0, 1 refused in this mode, MDIO
             bytes        before a tx, global or PHY reset   busy, boot key refused, core
                          that it requests (section 3.2)     in reset, bridge time-out,
                                                             2 bad address, read-only, body
                                                             or key
LOAD_LINES   0x90, 8      after the last line is in both     0, 1 not in load mode, 2 bad
             bytes        banks                              header, body or value
LOAD_JUMP    0x91, 8      after the last entry is written    as LOAD_LINES
             bytes
LOAD_SUPER   0x92, 8      after the last entry is written    as LOAD_LINES
             bytes
LOAD_CLOSE   0x93, 24     after the scan, 15.3 ms at full    0, 1, 2 as LOAD_LINES,
             bytes after  size                               3 mismatch, 4 uncorrectable
             a scan, else                                    line
             8
FLASH        0xA0, 8      when the flash is done             0, 1 boot logic owns the flash,
             bytes and                                       2 bad operation, count, body,
             read data                                       page or region, 5 busy for 5 s
READ_BATCH   none         results in RESULT_BATCH frames, or none
                          RESULT_RESEED frames for reads
                          admitted with R of 1 or more
probe        RESULT_BATCH first result frame that opens      none
                          after the probe, a RESULT_BATCH
                          when it carries no record
other type   none         dropped, counted in RX_DROP_OTHER  none
============ ============ ================================== ================================

A frame of a known type that ends after its first word is answered with
status 2 and an arg of zero. A reply with a status other than 0 carries no effect of its frame,
except in three cases of the Specification, section 4.6. A load frame that
ends early keeps the lines or entries received before its end, a load frame
with surplus words writes its counted lines or entries, and a LOAD_JUMP or
LOAD_SUPER frame with an out-of-range entry skips that entry and writes the
rest. A REG_READ reply always holds a value word, zero when the
status is not 0.

2.3 Ordering
------------

The ordering rules seen by the host are the following:

* Result records leave in the order of the read records in the input stream,
  whatever the order in which the reads finish.
* RESULT_BATCH frame numbers count up by one per frame from zero after the
  core reset. A gap means a lost frame. In the update image RESULT_RESEED
  frames take their numbers from the same sequence.
* Every result frame holds records of one kind, short (32 bytes, in a
  RESULT_BATCH) or long (48 bytes, in a RESULT_RESEED), as given in the
  Specification, sections 4.3 and 4.4. A read's kind follows from the R
  latched when the card parsed it, long when R is not zero.
* When the kind changes between two reads, the second is not admitted until
  every read before it has been released and its frame sent. Its result and
  every later one therefore follow the last frame of the old kind.
* The admission limit in successive RESULT_BATCH frames never decreases
  except at the global reset.
* Load frames are executed one at a time in arrival order, each answered by
  exactly one reply. Register and flash frames are executed one at a time in
  arrival order, each answered by exactly one reply.
* A load reply and a result frame that are due together alternate, so
  neither starves the other.
* Replies of the control unit and frames of the core are sent in turn by the
  transmitter, and their order relative to each other is free.
* A pending ARP reply is sent before the next queued frame.

Frames lost on the link are not repeated by the card. The host repeats a
register, load or flash frame that has no reply. Load frames, flash frames
and register writes other than RESET are idempotent, and a repeated RESET
write repeats its reset. The host sends again the reads whose results it did
not receive.

3 Registers
===========

3.1 Access
----------

Registers are 32 bits wide at addresses that are multiples of four. Unused
bits read as zero and are ignored on write. Addresses 0x000 to 0x0FF belong
to the control unit and 0x100 to 0x1FF to the core. An undefined address, an
unaligned address, a write to a read-only register and an address above
0x1FF give status 2. In the tables R is read-only, W write-only (reads as 0),
RW read and write, and RC a counter that reads and that any write clears.

3.2 Control unit registers
--------------------------

The control unit registers are given in the following table. Every one
returns to its reset value at the global reset and is not touched by any
other reset.

========= ================ ====== ============ =========================================
Address   Name             Access Reset        Content
========= ================ ====== ============ =========================================
0x000     ID               R      0x464D4931   device identifier
0x004     IMAGE            R      IMAGE        bit 0 update image, bit 1 reseeding
                                               built in. Reads 0 in the golden image
                                               and 3 in the update image
0x008     STATUS           R      live         link and clock state, below
0x00C     RESET            W      0            reset requests, below
0x010     MAC_HIGH         RW     0x0246       MAC address bits 47..32
0x014     MAC_LOW          RW     0x4D490001   MAC address bits 31..0
0x018     IP               RW     0xC0A8010A   IPv4 address (192.168.1.10)
0x01C     UDP_PORT         RW     7400         UDP port, bits 15..0
0x020     MDIO_COMMAND     RW     0            15..0 data, 20..16 register, 25..21
                                               PHY address, 26 write. A write starts
                                               an access, status 1 while busy
0x024     MDIO_STATUS      R      0            31 busy, 30 no turnaround, 15..0 data
0x028     MDIO_CONFIG      RW     0x00010141   4..0 PHY address, 9..5 speed register,
                                               16 polling enabled, restored by the
                                               link watchdog
0x02C     MDIO_SPEED       RW     0x88000800   31..16 speed mask, 15..0 speed match,
                                               restored by the link watchdog
0x030     PHY_STATUS       R      0            31..16 last BMSR, 15..0 last speed
                                               register
0x034     RXC_RATE         R      0            RXC edges per 50,000 ctrl cycles,
                                               8 kHz per count
0x038     RX_TRAINING      R      0            receive delay training, below
0x040     BOOT_STATUS      R      live         boot state, below
0x044     BOOT_CONTROL     W      0            RETRY or REBOOT key, below
0x048     BOOT_LENGTH      R      0            length field of the header as read,
                                               also when the header is invalid
0x04C     BOOT_CRC         R      0            CRC-32 computed over the image
0x050     FLASH_CONFIG     RW     1            bit 0 quad reads
0x080     RX_FRAMES        RC     0            frames committed and ARP requests
                                               answered
0x084     RX_CRC_ERRORS    RC     0            FCS wrong or RX_ER seen
0x088     RX_DROP_FIFO     RC     0            good frames dropped at a full FIFO
0x08C     RX_DROP_OTHER    RC     0            not for the card, bad header, length
                                               or type
0x090     TX_FRAMES        RC     0            frames sent whole, ARP replies included
0x094     TX_DISCARD_RESET RC     0            frames discarded or cut by a tx reset
0x098     TX_DROP_LINK     RC     0            frames dropped while the link is down
                                               or no peer is learned
========= ================ ====== ============ =========================================

A write to MDIO_CONFIG or MDIO_SPEED, and a PHY register write through
MDIO_COMMAND, starts the link watchdog of the Specification, section 5.10.4.
Unless a poll that begins after the write finds the link within 5.4 s, both
registers return to the last setup that found the link, with polling on, and
the PHY is reset for 10.5 ms. No register write can therefore leave the card
unreachable for longer than that and an auto-negotiation. While polling is
off, STATUS bit 0 keeps its last value.

The counters are 32 bits wide and wrap. A clearing write loads the count of
an event in the same cycle, so no event is lost. Every frame that reaches the
SFD and ends outside a receive reset counts in exactly one of the four
receive counters, and a frame cut by a receive reset counts in none. MAC, IP
and UDP port take effect for received and sent frames about 100 ns after the
write.

The STATUS bits are given in the following table.

===== ====================================================================
Bit   Meaning
===== ====================================================================
0     link_up, the PHY reports a 1000 Mb/s full-duplex link
1     RXC present
2     RXC stable, the rx reset may end
3..5  core, ctrl and tx PLL locked (tx shares the ctrl PLL)
6     receiver trained on a run of at least 6 positions, cleared on the
      first rx clock edge of the rx reset
7     INDEX_VALID from the core
8     load mode in force, from the core
9     PHY held in reset
===== ====================================================================

The fault light is on while STATUS bit 3, 4, 5 or 6 is clear, and after a
boot log write failure or a withheld hand-over (BOOT_STATUS bits 5 and 6).

RX_TRAINING shows the receive delay training of the Specification, section
9.2.1. It is updated after every training step and is up to date whenever a
read reaches the card, because reads arrive only through the receiver. Its
fields are given in the following table.

====== ============ ================================================================
Bits   Name         Meaning
====== ============ ================================================================
0      TRAINED      the taps sit at the centre of the longest passing run
1      NARROW       trained on a run of fewer than 6 positions, as with the PHY
                    receive delay strapped on
2      SWEEP_FAILED the last complete sweep found no passing position, cleared when
                    a training finishes
14..8  TAP          present DELAYF tap, 4 to 124
20..16 RUN          passing positions in the run trained on, 0 to 16
====== ============ ================================================================

After every rx reset, at power-up and at each link-up, the card trains its
receive delay on the frames it receives. Training waits for traffic, and up
to 36 frames can be lost (Specification, section 9.2.1). The host repeats a
frame that got no reply, as for any frame lost on the link.

A write to RESET requests a reset for each bit that is set, as given in the
following table. The core and rx resets start when the write executes, ahead
of its reply. The tx, global and PHY resets start after the reply, about 256
ctrl cycles (5.1 us) after the transmitter has sent it or dropped it on a link
that is down, so the reply is lost only when the link fails while it is sent.
When the transmitter does not finish the reply, because its clock has stopped,
these resets start about 65,536 ctrl cycles (1.31 ms) after the last reply
word was offered to the queue. Register and flash frames that arrive meanwhile
wait.

===== ====================================================================
Bit   Request
===== ====================================================================
0     core reset, 64 ctrl cycles
1     rx reset, 64 ctrl cycles
2     tx reset, 64 ctrl cycles
3     global reset, 64 ctrl cycles
4     PHY reset for 10.5 ms
===== ====================================================================

The BOOT_CONTROL keys are given in the following table. Any other value gives
status 2.

=========== ======== ======= ==================================================
Key         Name     Image   Action
=========== ======== ======= ==================================================
0x52455452  RETRY    golden  check the update again and hand over if valid,
                             ignoring the attempt limit. Status 1 in the
                             update image or while the boot logic is busy.
0x5245424F  REBOOT   update  reset the flash and drive PROGRAMN, which loads
                             the golden image. Status 1 in the golden image or
                             while the boot logic is busy.
=========== ======== ======= ==================================================

The BOOT_STATUS bits are given in the following table.

======= ====================================================================
Bit     Meaning
======= ====================================================================
0       boot logic busy
1       header valid
2       image CRC matches
3       log confirmed
4       hand-over started
5       header valid but hand-over withheld (CRC or attempt limit)
6       a boot log write failed or did not read back
14..8   attempt bits programmed
31      IMAGE
======= ====================================================================

3.3 Core registers
------------------

The core registers are given in the following table. The address is 0x100
plus the offset. The last two columns give the effect of the core reset
alone and of the global reset, which asserts the core reset as well.

====== ====== ==================== ====== ======= ============ ===================
Offset Addr   Name                 Access Reset   Core reset   Content
====== ====== ==================== ====== ======= ============ ===================
0x00   0x100  CORE_STATUS          R      0       see below    below
0x04   0x104  MODE_REQUEST         RW     0       kept         bit 0, 1 load mode,
                                                               0 search mode
0x08   0x108  CONTROL              W      0       none         bit 0 self-test
                                                               start, bit 1
                                                               counter clear
0x10   0x110  C_A                  RW     0       kept         C(A), 26 bits
0x14   0x114  C_C                  RW     0       kept         C(C), 26 bits
0x18   0x118  C_G                  RW     0       kept         C(G), 26 bits
0x1C   0x11C  C_T                  RW     0       kept         C(T), 26 bits
0x20   0x120  SENTINEL             RW     0       kept         25 bits
0x24   0x124  TEXT_LENGTH          RW     0       kept         n, 25 bits
0x28   0x128  REP_LIMIT            RW     64      kept         26 bits
0x2C   0x12C  RESEED               RW     0       kept         update image only,
                                                               bits 2..0 R, bits
                                                               12..8 read 5, below
0x30   0x130  CHECKSUM_A_LO        R      0       cleared      bank A checksum,
                                                               bits 31..0
0x34   0x134  CHECKSUM_A_HI        R      0       cleared      bits 63..32
0x38   0x138  CHECKSUM_B_LO        R      0       cleared      bank B checksum,
                                                               bits 31..0
0x3C   0x13C  CHECKSUM_B_HI        R      0       cleared      bits 63..32
0x40   0x140  SELFTEST_FAIL_ADDR_A R      0       cleared      first failing word
                                                               of bank A
0x44   0x144  SELFTEST_FAIL_ADDR_B R      0       cleared      first failing word
                                                               of bank B
0x48   0x148  CALIBRATION          R      0       kept         capture calibration
                                                               of both banks, below
0x50   0x150  SELFTEST_ERRORS_A    R      0       cleared      line reads of bank
                                                               A that failed the
                                                               last self-test
0x54   0x154  SELFTEST_ERRORS_B    R      0       cleared      the same for bank B
0x80   0x180  counters             R      0       cleared      20 counters to
                                                               0xCC, 22 to 0xD4 in
                                                               the update image,
                                                               below
====== ====== ==================== ====== ======= ============ ===================

C_A to TEXT_LENGTH are written only when load mode is in force, no change is
pending and no frame, scan or self-test is in progress (CORE_STATUS bit 4
clear), and give status 1 otherwise. An executed write to one of them clears
INDEX_VALID, because the LOAD_CLOSE checksum covers them. REP_LIMIT can be
written in any mode and takes effect for reads admitted after the write. It
resets to 64, the reference model's default, so a host that never writes it
gets the model's predictions. A write to CONTROL with bit 0 set gives status 1, and has no
effect on either bit, unless load mode is in force and no change is pending.

RESEED holds the number of retries R of reseeding (Specification, section
3.5) and exists in the update image only. It can be written in either mode
and takes effect for reads that the card parses after the write, as REP_LIMIT
does. A write of 0 to 4 to bits 2..0 is executed, and a write of 5 to 7 gives
status 2 and has no effect. Bits 12..8 always read 5, the bases added by one
retry. RESEED is kept through the core reset and returns to 0 at the global
reset, so a host that reseeds writes it again after a global reset. In the
golden image 0x12C, 0x1D0 and 0x1D4 are unassigned and give status 2. A host
that uses reseeding reads IMAGE after every connection and after any loss of
contact, because the card may come back on the golden image.
The checksum registers show the result of the last LOAD_CLOSE scan, and the
fail address and error registers that of the last self-test. A self-test
error is counted once per failing line read, up to five per line, and never in
CORRECTED_A to UNCORRECTABLE_B.

The bits of CORE_STATUS are given in the following table.

=== =============== ============================================================ ==========
Bit Name            Meaning                                                      Core reset
=== =============== ============================================================ ==========
0   LOAD_MODE       load mode in force                                           kept
1   INDEX_VALID     the index passed its last LOAD_CLOSE scan                    kept
2   MODE_PENDING    MODE_REQUEST differs from the mode in force                  kept
3   DRAINED         intake, all four lanes and the reorder buffer are empty now  live
4   LOADER_BUSY     a frame, scan or self-test is in progress                    live
5   SELFTEST_BUSY   a self-test was started and has not finished                 cleared
6   SELFTEST_DONE   the last self-test finished                                  cleared
7   SELFTEST_FAIL_A the last self-test found a fault in bank A                   cleared
8   SELFTEST_FAIL_B the last self-test found a fault in bank B                   cleared
=== =============== ============================================================ ==========

CALIBRATION shows the capture phase calibration of bank A in bits 14..0 and
that of bank B in bits 30..16. A calibration runs after configuration, after
every core global reset, on each entry into load mode and about once a
second in search mode (Specification, section 9.1.5). DONE is 0 while one
runs, and the lanes of a bank take no read until a calibration of that bank
has passed. The fields of each bank are given in the following table, with
16 added to the bit numbers for bank B.

====== ===== =================================================================
Bits   Name  Meaning
====== ===== =================================================================
0      DONE  the last calibration has finished
1      FAIL  its longest passing run was shorter than 7 positions, so the
             lanes stay closed and the phase is where the sweep started
8..2   RUN   length of that run in phase steps of 0.234 ns, 64 when every
             position passed because the PLL did not move the phase
14..9  STEP  capture phase in steps from the start phase, or from the phase
             at the last core global reset, modulo 64
====== ===== =================================================================

A failed calibration is repeated on the next entry into load mode and at the
next period in search mode.

Every core counter is 32 bits wide and wraps, so the host takes differences
modulo 2^32. The steps of a retry count in STEPS_SEED_A or STEPS_SEED_B and
their lines in LINES_A or LINES_B. RESEEDS_A and RESEEDS_B count each retry
once, when it enters its seed lane's step loop, whether it completes or not.
The counters are cleared by the core reset and by a write of 1 to CONTROL
bit 1. A counter lags its event by two core cycles, and an event strobed in
the core cycle before the clearing write executes is lost. The counters are
given in the following table.

====== ====== ======================= ===============================================
Offset Addr   Name                    Event
====== ====== ======================= ===============================================
0x80   0x180  CORRECTED_A             corrected word in bank A, lane or scan read
0x84   0x184  CORRECTED_B             corrected word in bank B
0x88   0x188  UNCORRECTABLE_A         uncorrectable line in bank A, lane or scan
                                      read
0x8C   0x18C  UNCORRECTABLE_B         uncorrectable line in bank B
0x90   0x190  LINES_A                 line read from bank A by a lane
0x94   0x194  LINES_B                 line read from bank B by a lane
0x98   0x198  BATCH_DROP_LOAD         batch dropped, load mode requested or in force
0x9C   0x19C  BATCH_DROP_INVALID      batch dropped, INDEX_VALID clear
0xA0   0x1A0  BATCH_DROP_FULL         batch dropped, input buffer full
0xA4   0x1A4  FRAME_UNKNOWN           rx to core frame of unknown type or malformed
                                      batch
0xA8   0x1A8  RECORD_INVALID          INVALID read record
0xAC   0x1AC  READS_ADMITTED          read record admitted, INVALID included
0xB0   0x1B0  READS_RELEASED          result released in order
0xB4   0x1B4  RESULT_FRAMES           result frame completed, RESULT_BATCH or
                                      RESULT_RESEED
0xB8   0x1B8  REPLY_FRAMES            load reply frame completed
0xBC   0x1BC  LOAD_REFUSED            load frame refused, not in load mode
0xC0   0x1C0  STEPS_WHOLE_A           step taken, whole-read lane A, the step that
                                      read an uncorrectable line included
0xC4   0x1C4  STEPS_SEED_A            step taken, seed lane A, the step that
                                      read an uncorrectable line included
0xC8   0x1C8  STEPS_WHOLE_B           step taken, whole-read lane B, the step that
                                      read an uncorrectable line included
0xCC   0x1CC  STEPS_SEED_B            step taken, seed lane B, the step that
                                      read an uncorrectable line included
0xD0   0x1D0  RESEEDS_A               retry started in seed lane A, update image only
0xD4   0x1D4  RESEEDS_B               retry started in seed lane B, update image only
====== ====== ======================= ===============================================

4 Requests That Meet
====================

4.1 Shared resources and modes
------------------------------

Wherever two requests can meet on one address or resource, the outcome is
given in the following table. Where the order is free, either outcome can be
seen and the host must not depend on it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - two lanes of a half request the bank in one cycle
     - work-conserving round robin. A lone request is granted every cycle, and of two the lane not granted last wins. After a core reset the whole-read lane wins the first tie.
   * - several lanes and the intake finish results in one cycle
     - round robin from the writer after the one granted last, one per cycle. Release order is still admission order.
   * - admission into a slot in the cycle its release is seen
     - allowed, and the admission never meets the fetch of that slot
   * - setting write (C_A to TEXT_LENGTH) in search mode, while a change of mode is pending or while a frame, scan or self-test is in progress
     - status 1, no effect
   * - setting write after a LOAD_CLOSE that matched
     - executed, INDEX_VALID cleared until a LOAD_CLOSE matches again
   * - MODE_REQUEST write while a change is pending
     - executed. Writing the mode in force cancels the pending change, and batches dropped meanwhile stay dropped.
   * - REP_LIMIT write with reads in flight
     - executed. Reads admitted before the write keep the old limit.
   * - RESEED write with reads in flight (update image)
     - executed. Every read keeps the R latched when the card parsed it, also while it is held at a change of kind. Reads sent after the reply get the new R. A read sent earlier but still in the input buffer when the write executes gets the new R as well, so the order is free for reads in flight, and a host that needs the old R for reads already sent waits for their results before it writes.
   * - reads of both kinds in flight, a RESEED write between zero and a non-zero value (update image)
     - the first read of the new kind is held before admission until every earlier read has been released and the frame that carries it has been sent, so no frame mixes kinds. The hold lasts as long as the slowest earlier read, and reads behind it wait in the input buffer. A change between two non-zero values of R needs no hold.
   * - probe while the reads in flight have long records (update image)
     - answered by the first result frame that opens, a RESULT_RESEED when it carries records and a RESULT_BATCH when it carries none
   * - RESEED write of 5 to 7
     - status 2, no effect
   * - load frame while a change to load mode is pending (drain)
     - status 1, nothing written, LOAD_REFUSED counts it
   * - load frame while a change to search mode is pending
     - a frame already taken when the change was requested is executed, and search mode comes into force when the loader is next idle. A frame that waits behind it, or behind a scan or a self-test, is refused with status 1 and counted in LOAD_REFUSED.
   * - read batch and a load request in flight together
     - a batch whose last word is checked after the request has taken effect is dropped whole and counted in BATCH_DROP_LOAD, with T_latest updated. Reads kept before that are searched and released before load mode comes into force.
   * - read batch while INDEX_VALID is clear
     - dropped whole, counted in BATCH_DROP_INVALID, T_latest updated
   * - probe in load mode or with INDEX_VALID clear
     - honoured, a RESULT_BATCH follows
   * - probe and a result frame
     - the probe is answered by the first result frame that opens after it arrives. A frame already being sent does not answer it, and probes that arrive before the answering frame opens share it.
   * - load reply and result frame due together
     - they alternate
   * - LOAD_CLOSE while load frames are still arriving
     - frames execute in arrival order. The scan covers every frame ahead of the LOAD_CLOSE, and frames behind it wait until its reply is sent. Each of them then clears INDEX_VALID, and a later LOAD_CLOSE must match again. A frame lost on the link shows as status 3.
   * - MODE_REQUEST to search during a LOAD_CLOSE scan
     - executed. Search mode comes into force when the scan ends, with INDEX_VALID set if it matched.
   * - self-test start outside load mode or while a change is pending
     - status 1, no effect
   * - self-test start during a load frame
     - held until the frame ends, and no new frame is accepted while it is held
   * - self-test start during a LOAD_CLOSE scan
     - the scan finishes and is answered with its own status, but INDEX_VALID stays clear
   * - counter clear and a counter event in one cycle
     - core counters lose an event strobed in the cycle before the clear executes. Control unit counters lose none.
   * - MDIO_COMMAND write while an MDIO access runs
     - status 1, no effect
   * - MDIO_CONFIG, MDIO_SPEED or PHY register write that loses the link
     - executed. After 5.4 s without a good poll both registers return to the last setup that found the link and the PHY is reset.
   * - FLASH frame while the boot logic owns the flash
     - status 1, no effect
   * - RETRY or REBOOT while the boot logic is busy
     - status 1, no effect
   * - MAC, IP or UDP_PORT write with frames in flight
     - frames on the wire during the change are checked or addressed with the old or the new value, and the order is free
   * - frames from two hosts
     - every frame that the card sends goes to the source of the last frame committed to a stream, so a reply or a result can go to the other host. The order is free.
   * - MODE_REQUEST to search during a self-test
     - executed. Search mode comes into force when the self-test ends, with INDEX_VALID clear.
   * - CHECKSUM_A_LO and CHECKSUM_A_HI (or those of bank B) read while a scan ends
     - the two halves can belong to different scans. The LOAD_CLOSE reply carries both checksums whole.
   * - counter read while it counts
     - the value of one cycle is returned, so the differences of successive reads count every event once
   * - PHY_STATUS read during a poll
     - the BMSR half can be one poll newer than the speed register half
   * - load frame while the banks calibrate after the change to load mode
     - LOAD_LINES waits until the calibration has finished and is then executed and answered. Frames behind it wait in the rx to core FIFO.
   * - LOAD_LINES to line 0xFFFFE or 0xFFFFF
     - refused with status 2, because every calibration writes its patterns into these lines (Specification, section 9.1.5). The text length limit of Specification section 2.1 keeps every index below them.
   * - calibration in search mode with reads in flight
     - the lanes of that bank stop until the calibration has finished, and no read is lost. After a failed calibration they stay stopped, and the results of their reads wait, until a later calibration passes.
   * - frames while the receiver trains its delay
     - a frame that passes is delivered, and one that fails is dropped and counted, up to 36 frames per training (section 3.2)
   * - MDIO_COMMAND write while a poll runs
     - status 0. The access starts when the poll has ended, and MDIO_STATUS bit 31 stays set until it has finished.
   * - MDIO_CONFIG or MDIO_SPEED write while a poll runs
     - executed. The poll in progress finishes with either setup and sets STATUS bit 0, but only a poll that begins after the write can stop the link watchdog.
   * - MDIO access while the PHY is held in reset
     - executed. A read gets no turnaround and sets MDIO_STATUS bit 30.
   * - FLASH frame after a reply with status 5
     - the flash may still be busy, and a busy flash ignores every command except the status read. The frame can then be answered with status 0 and no effect, so the host reads the area back after a status 5.

4.2 Resets and register accesses
--------------------------------

A core register access passes the register bridge (Specification, section
5.10.3). The outcome of an access that meets a reset is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Case
     - Executed
     - Reply status
   * - REG_WRITE or REG_READ of a core register while the core reset is asserted, alone, by the global reset or by a core PLL unlock
     - no
     - 1, value 0
   * - core reset rises in the issue cycle
     - no
     - 1, value 0
   * - core reset after issue, before acknowledge, write
     - once if its status is 0
     - status of the core, sent after the reset ends
   * - core reset after issue, before acknowledge, read
     - once
     - 1, value 0
   * - request seen in the first cycle after the core reset ends
     - once
     - status of the core
   * - global reset or core PLL unlock with a request open
     - no
     - 1, value 0, or no reply when the ctrl side is reset
   * - no acknowledge within 65,535 ctrl cycles
     - unknown
     - 1, value 0

After a time-out the next core access waits until the open request is closed,
so the payload of an open request is never changed and no request is
executed twice. A write that meets a core reset after issue is answered with
the status the core gave it at issue, so a refused write (status 1 or 2)
never reports status 0. Control unit registers are not touched by the core,
rx or tx resets.

No port accepts a transfer while the logic behind it is in reset, and every
port accepts one in the first cycle after its reset ends. What each reset
alone does is given in the Specification, section 7.4.

4.3 Resets and frames in progress
---------------------------------

A reset that meets a frame, a scan, a self-test or an external access has the
outcome given in the following table, as the host sees it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - core reset with read batches buffered or reads admitted
     - those reads get no result and cost no credit. Result frame numbers start again at zero, and the host sends the reads again.
   * - core reset during a load frame
     - no reply. Lines and entries written before the reset stay, and the frame can be sent again.
   * - core reset during a LOAD_CLOSE scan
     - no reply, INDEX_VALID stays clear, and the LOAD_CLOSE is sent again
   * - core reset during a self-test
     - no SELFTEST_DONE, SELFTEST_BUSY cleared, the banks hold a partial background and INDEX_VALID stays clear
   * - core reset during a calibration
     - the calibration starts again when the reset ends, and the bank ports stay closed until it has finished
   * - rx reset while a frame arrives
     - the frame is lost and counted nowhere. The receiver then trains its delay again, and the frames that follow meet the training as in section 4.1.
   * - tx reset while a frame is sent or queued
     - the frame is cut on the wire or discarded and counted in TX_DISCARD_RESET, and a lost result frame leaves a gap in the frame numbers
   * - global reset during a FLASH program or erase
     - no reply. The flash finishes the operation on its own, and the boot check waits until the flash is no longer busy.
   * - PHY reset (RESET bit 4 or the link watchdog) during an MDIO access
     - the access runs to its end against the PHY in reset, as in section 4.1

