8 Control Unit
==============

8.1 Design
----------

The control unit (fmi_ctrl) runs on the 50 MHz ctrl clock. It takes REG_READ,
REG_WRITE and FLASH frames from the rx to ctrl stream, executes them one at a
time and sends each reply on the ctrl to tx stream. Registers at 0x000 to
0x0FF are its own. Registers at 0x100 to 0x1FF belong to the core and are
reached through the register bridge (fmi_reg_bridge). The unit also holds the
MDIO master (fmi_mdio), the quad SPI flash engine (fmi_qspi), the boot and
update logic (fmi_boot) and the clock and link monitor (fmi_monitor). Reset
generation (fmi_reset) is a separate module at the top level, because it
drives the reset of the control unit itself.

Both FPGA images are built from the same source. The parameter IMAGE is 0 in
the golden image and 1 in the update image, and only the boot logic differs.

The ports of fmi_ctrl are given in the following table. Every port is in the
ctrl domain except where the table says otherwise. Streams transfer when
valid and ready are both high.

======================== ===== ====== ==================================================
Signal                   Width Dir    Meaning
======================== ===== ====== ==================================================
clk_ctrl, rst_ctrl       2     in     ctrl clock and global reset
cmd_data, cmd_last       33    in     command frames, section 5.1
cmd_valid, cmd_ready     2     in/out
rep_data, rep_last       33    out    replies, section 5.1
rep_valid, rep_ready     2     out/in
clk_core, rst_core       2     in     core clock and core reset
rst_core_global          1     in     global reset in the core domain
creg_valid               1     out    core domain, one cycle per request
creg_write               1     out    core domain
creg_addr                8     out    core domain, register address minus 0x100
creg_wdata               32    out    core domain
creg_ack                 1     in     core domain, one cycle, one or more cycles later
creg_rdata, creg_status  34    in     core domain, valid with creg_ack
mdc                      1     out    MDIO clock
mdio_i, mdio_o, mdio_oe  3     in/out MDIO, open drain with a board pull-up
phy_rst_oe               1     out    pulls the PHY reset low while high
flash_cs_n, flash_clk    2     out    flash select (CSSPIN) and clock (to USRMCLK)
flash_dq_i               4     in     D0 to D3
flash_dq_o, flash_dq_oe  8     out    D0 to D3
programn_n               1     out    low to reconfigure, held until it happens
rxc_raw                  1     in     RXC pin before the rx PLL
pll_lock_core .. _rx     4     in     asynchronous PLL lock outputs
link_up                  1     out    PHY reports a 1000 Mb/s link
rx_enable                1     out    RXC stable and link up, to fmi_reset
reset_request            4     out    one-cycle requests: core, rx, tx, global
ev_rx_frame .. drop_link 7     in     one-cycle event strobes from the MAC
cfg_mac, cfg_ip          80    out    card MAC and IPv4 address
cfg_port                 16    out    card UDP port
index_valid, load_mode   2     in     core domain levels, synchronized inside
led_link, led_index      2     out    status lights, active high
led_mode, led_error      2     out    load mode, fault
======================== ===== ====== ==================================================

8.2 Register Access
-------------------

A REG_READ reply always carries a body word, which is zero when the status is
not 0. A REG_WRITE reply is the eight-byte header alone. A register address
must be a multiple of four. A frame of a known type that ends after its first
word is answered with status 2, and a frame of another type is dropped
without a reply. Writes to a read-only or undefined address, unaligned
addresses and addresses above 0x1FF give status 2.

The ctrl registers are given in the following table. Reset values apply after
the global reset.

========= ================ ====== ============ =========================================
Address   Name             Access Reset        Meaning
========= ================ ====== ============ =========================================
0x000     ID               R      0x464D4931   device identifier
0x004     IMAGE            R      IMAGE        bit 0 is 1 in the update image
0x008     STATUS           R      .            link and clock state, below
0x00C     RESET            W      .            reset requests, below
0x010     MAC_HIGH         RW     0x0246       MAC address bits 47..32
0x014     MAC_LOW          RW     0x4D490001   MAC address bits 31..0
0x018     IP               RW     0xC0A8010A   IPv4 address (192.168.1.10)
0x01C     UDP_PORT         RW     7400         UDP port
0x020     MDIO_COMMAND     RW     0            starts an MDIO access, below
0x024     MDIO_STATUS      R      0            31 busy, 30 no turnaround, 15..0 data
0x028     MDIO_CONFIG      RW     0x00010141   4..0 PHY address, 9..5 speed register,
                                               16 polling enabled
0x02C     MDIO_SPEED       RW     0x88000800   31..16 speed mask, 15..0 speed match
0x030     PHY_STATUS       R      0            31..16 last BMSR, 15..0 last speed register
0x034     RXC_RATE         R      0            RXC edges per 50,000 ctrl cycles,
                                               8 kHz per count
0x040     BOOT_STATUS      R      .            boot state, section 8.6
0x044     BOOT_CONTROL     W      .            RETRY or REBOOT key, section 8.6
0x048     BOOT_LENGTH      R      0            image length from the header
0x04C     BOOT_CRC         R      0            CRC-32 computed over the image
0x050     FLASH_CONFIG     RW     1            bit 0 quad reads
0x080     RX_FRAMES        RC     0            ev_rx_frame count
0x084     RX_CRC_ERRORS    RC     0            ev_rx_crc_error count
0x088     RX_DROP_FIFO     RC     0            ev_rx_drop_fifo count
0x08C     RX_DROP_OTHER    RC     0            ev_rx_drop_other count
0x090     TX_FRAMES        RC     0            ev_tx_frame count
0x094     TX_DISCARD_RESET RC     0            ev_tx_discard_reset count
0x098     TX_DROP_LINK     RC     0            ev_tx_drop_link count
========= ================ ====== ============ =========================================

The counters are 32 bits wide and wrap. A write of any value clears a counter
(RC). MAC, IP and UDP port are held in the ctrl domain and change only when
written, and the Ethernet unit takes them as static values.

The STATUS bits are given in the following table.

===== ====================================================================
Bit   Meaning
===== ====================================================================
0     link_up
1     RXC present
2     RXC stable, the rx reset may end
3..6  core, ctrl, tx and rx PLL locked
7     INDEX_VALID from the core
8     load mode from the core
9     PHY held in reset
===== ====================================================================

A write to RESET requests a reset for each bit that is set, as given in the
following table. Section 8.9 describes the pulses.

===== ====================================================================
Bit   Request
===== ====================================================================
0     core reset pulse
1     rx reset pulse
2     tx reset pulse
3     global reset pulse
4     PHY reset for 10.5 ms
===== ====================================================================

The reply to a write that resets tx or the whole card can be lost. The host
then repeats the write, which does no harm.

8.3 Core Register Bridge
------------------------

A core register access is one request and one acknowledge. The ctrl side
stores the write flag, address and data, then toggles a request sequence bit.
The core side sees the toggle through a two-register synchronizer, copies the
request into its creg registers and raises creg_valid for one cycle. When
creg_ack arrives it captures creg_rdata and creg_status and sets its
acknowledge bit equal to the request bit, which the ctrl side sees through its
own synchronizer. The payload registers on each side hold still from the
toggle until the other side has used them.

The core side records a request as done in the cycle it issues it, and that
record is cleared only by the global reset, never by the core reset. A core
reset between issue and acknowledge therefore closes the request without a
second issue. The outcome of an access that meets a core reset is given in the
following table.

================================================= ======== ==================
Case                                              Executed Reply status
================================================= ======== ==================
request seen while rst_core is high               no       1, value 0
rst_core rises in the issue cycle                 no       1, value 0
core reset after issue, before creg_ack (write)   once     0
core reset after issue, before creg_ack (read)    once     1, value 0
request seen in the first cycle after rst_core    once     creg_status
no acknowledge within 65,535 ctrl cycles          unknown  1, value 0
================================================= ======== ==================

After a global reset the core side takes the current request bit as done
before it accepts anything, so a request that was open across the global
reset is closed as refused and never executed. A time-out leaves the request
open, and the next access waits until it is closed before it toggles the bit,
so the payload of an open request is never changed. Status values 0 to 3
from the core are passed to the host unchanged.

8.4 Flash Access Frames
-----------------------

The FLASH frame (type 0x20) carries the operation in arg bits 26..24 and the
flash byte address in bits 23..0, with bits 31..27 zero. The count field is
the number of data words. The reply (0xA0) echoes seq and arg and carries the
status in its count field. The operations are given in the following table.

==== ============= ======= ===================================================
Op   Name          count   Action and reply body
==== ============= ======= ===================================================
0    READ          1..64   read count words from address, reply body count
                           words, first flash byte in bits 31..24
1    PROGRAM       1..64   body of count words programmed from address, which
                           must not cross a 256-byte page
2    ERASE_SECTOR  0       erase the 4 KiB sector holding address
3    ERASE_BLOCK   0       erase the 64 KiB block holding address
4    READ_ID       any     reply body one word, the first four bytes that
                           command 9Fh returns
==== ============= ======= ===================================================

PROGRAM and erase replies are sent when the flash has cleared its busy bit.
The status values are given in the following table.

====== ====================================================================
Status Meaning
====== ====================================================================
0      done
1      the boot logic owns the flash (power-on check, boot log write or
       hand-over in progress)
2      bad operation, count or body length, page crossing, or a program or
       erase outside 0x400000 to 0x7FFFFF
5      the flash stayed busy for 250,000,000 cycles (5 s)
====== ====================================================================

The address check is made in the flash engine itself, for host and boot
requests alike, so the golden region cannot be erased or programmed through
any path. The flash protection bits are expected to cover it as well.

The engine uses these commands: 06h write enable, 02h page program, 20h
sector erase, D8h block erase, 05h status poll, 9Fh identification, 6Bh quad
output read (or 0Bh fast read when FLASH_CONFIG bit 0 is clear), and 66h
with 99h for the reset before a hand-over. Quad reads assume that the quad
enable bit of the flash is set at board production. D2 and D3 are driven high
(write protect and hold inactive) during every single-line transfer, so the
single-line commands work with the bit clear.

8.5 Flash Map and Header
------------------------

The flash is at least 64 Mbit with three-byte addresses. The map is given in
the following table.

================== ============= ==========================================
Address            Size          Contents
================== ============= ==========================================
0x000000           4 MiB         golden image, never written by the card
0x400000           4 MiB - 4 KiB update image
0x7FF000           16 bytes      update header
0x7FF100           12 bytes      boot log
================== ============= ==========================================

The golden bitstream is packed with the update image address as its boot
address (ecppack --bootaddr 0x400000) and the update bitstream with boot
address 0. PROGRAMN then loads the update image from the golden image and the
golden image from the update image. This, and the fall-back to offset 0 when
the update bitstream fails its own CRC, are taken from the ECP5 sysCONFIG
usage guide and are assumed, not tested on hardware.

The header is given in the following table. Words are big-endian.

======= ================ ====================================================
Bytes   Field            Value
======= ================ ====================================================
0..3    magic            0x464D4955
4..7    length           image length in bytes, 1 to 0x3FF000
8..11   image CRC        CRC-32 of the image bytes
12..15  header CRC       CRC-32 of bytes 0 to 11
======= ================ ====================================================

CRC-32 is the reflected polynomial 0xEDB88320 with initial value 0xFFFFFFFF
and a final inversion, as in zlib. The boot log is given in the following
table. Log bits are only ever programmed from 1 to 0.

======= ================ ====================================================
Bytes   Field            Meaning
======= ================ ====================================================
0..3    confirm          confirmed when any bit is 0
4..11   attempt bits     one bit per hand-over before confirmation, taken
                         from bit 0 of byte 4 upwards
======= ================ ====================================================

8.6 Boot and Field Update
-------------------------

At power-on the golden image waits until the flash reports that it is not
busy, because a global reset does not reach the flash and an erase may still
be running. It then reads the header and the boot log, and when the header is
valid it computes the image CRC with quad reads. The header is
valid when its magic and header CRC match and its length is in range. The
golden image then hands over when the header is valid, the image CRC matches
and either of these holds:

* the log is confirmed, or
* fewer than three attempt bits are programmed and a free attempt bit remains.

In the second case it first programs the lowest free attempt bit and reads it
back, and it stops if the bit did not take. Before the hand-over it sends 66h
and 99h to return the flash to plain SPI read mode, waits 4,096 cycles
(82 µs) and then holds programn_n low. When the rule does not allow a
hand-over the golden image stays and serves the host. A confirmed image costs
no flash write at power-on.

The update image reads the log at power-on. If it is not confirmed, it
programs byte 0 of the log to 00h once its first reply has been accepted on
the reply stream, and reads it back.

One confirmation therefore keeps an image valid until its header sector is
erased, and a power cycle without the host no longer disables a good update.
Before its first confirmation an image gets three attempts. An image that
configures but has not yet met the host survives two power cycles without
it, while a well-formed image that cannot configure is tried three times in
a row and then left. Writing the RETRY key to BOOT_CONTROL in the golden image runs the
whole check again with the attempt limit lifted for that run. It spends one
attempt bit, so the 64 bits allow 61 retries before the header sector has to
be rewritten.

The BOOT_CONTROL keys are given in the following table. Any other value gives
status 2.

=========== ======== ======= ==================================================
Key         Name     Image   Action
=========== ======== ======= ==================================================
0x52455452  RETRY    golden  check the update again and hand over if valid,
                             ignoring the attempt limit. Status 1 in the
                             update image or while the boot logic is busy.
0x5245424F  REBOOT   update  reset the flash and drive PROGRAMN, which loads
                             the golden image. Status 1 in the golden image.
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

An update is written by the host in this order, and can be interrupted at any
point:

1. erase the header sector at 0x7FF000, which also erases the log,
2. erase the image area,
3. program the image,
4. program the 16-byte header.

Until step 4 is complete the header is blank or its CRC fails, so the golden
image stays. The card can be updated from either image. From the update
image, REBOOT then starts the golden image, which checks the new header.

8.7 MDIO
--------

The MDIO master uses clause 22 frames with a 32-bit preamble. MDC is the ctrl
clock divided by 24 (2.08 MHz). After the PHY reset ends, the master polls the
PHY every 65,536 ctrl cycles (1.3 ms), reading BMSR (register 1) and then the
speed register given in MDIO_CONFIG. link_up is set after a poll in which:

* the PHY drove the turnaround bit low in both reads,
* BMSR bit 2 (link status) and bit 5 (auto-negotiation complete) are set,
* the speed register ANDed with the speed mask equals the speed match.

The default speed check reads the 1000BASE-T status register (register 10)
and requires bit 11 (link partner 1000BASE-T full duplex) set and bit 15
(master-slave configuration fault) clear. This assumes that the PHY
advertises 1000BASE-T full duplex in register 9, as PHYs do after reset. A
PHY that reports the resolved speed in a vendor register is handled by
writing that register number, mask and match value. BMSR link status latches
low, so a link drop between two polls clears link_up for at least one poll
interval. A missing PHY reads as all ones with no turnaround and never sets
link_up.

A host access is started by a write to MDIO_COMMAND with bits 15..0 data,
20..16 register, 25..21 PHY address and 26 set for a write. It runs between
polls, and MDIO_STATUS bit 31 stays set until it is done. A write to
MDIO_COMMAND while busy gives status 1.

The PHY reset (phy_rst_oe high) is held for 524,288 ctrl cycles (10.5 ms)
after the global reset and after a request through RESET bit 4. Polling is
off during that time.

8.8 Clock and Link Monitor
--------------------------

A four-bit counter clocked by rxc_raw runs from configuration with no reset,
so it counts whenever RXC runs, whatever the state of the rx reset or the rx
PLL. Its bit 3 passes through a three-register synchronizer into the ctrl
domain, where every change is an RXC edge. RXC is absent after 64 ctrl cycles
(1.28 µs) without an edge, twenty times the normal edge spacing of 64 ns.
RXC is stable after 131,072 ctrl cycles (2.62 ms) of continuous presence. The
rx reset waits for both this and the rx PLL lock. The four PLL lock signals
pass through two-register synchronizers into STATUS.

8.9 Reset Plan
--------------

Each reset is asserted asynchronously and released through a three-register
synchronizer on its own clock, so it ends on a clock edge of its domain. The
resets are given in the following table.

================= ================================================ ===========================
Reset             Asserted by                                      Released
================= ================================================ ===========================
rst_ctrl          configuration, ctrl PLL unlocked, RESET bit 3    3 ctrl edges after the
                                                                   cause ends
rst_core_global   rst_ctrl, core PLL unlocked                      3 core edges
rst_core          rst_core_global, RESET bit 0                     1 core edge after
                                                                   rst_core_global, or 3 core
                                                                   edges after a request ends
rst_rx            rst_ctrl, rx PLL unlocked, RXC absent or not     3 rx edges
                  yet stable, link_up low, RESET bit 1
rst_tx            rst_ctrl, tx PLL unlocked, RESET bit 2           3 tx edges
================= ================================================ ===========================

A request from RESET lasts 64 ctrl cycles (1.28 µs). The global request is
stretched by a counter with no reset of its own, because the reset it starts
clears the register that asked for it. A core reset request is synchronized
into the core domain and asserted on a core clock edge, so the core and the
bridge see it in the same cycle. The core reset is asserted asynchronously
only through the global reset. The rx PLL and the RXC counter are outside
every reset that the control unit drives, so the rx reset always ends once
RXC has returned for the stable time, the PHY reports a link and the rx PLL
has locked. The rx PLL is never reset from rst_rx.

While rst_ctrl is high, cmd_ready and rep_valid are low, and the first frame
word can be taken in the first cycle after rst_ctrl falls. Register settings
return to their reset values, the boot check runs again and the PHY is reset.
A core reset alone closes any open bridge request as described in section
8.3, and ctrl registers are unaffected. An rx or tx reset alone does not
touch the control unit.

8.10 Interface Timing
---------------------

The flash clock is the ctrl clock divided by two (25 MHz, 40 ns). The engine
changes D0 and CS on the edge that takes SCK low and samples input data on
the next edge that takes SCK low, one full SCK period after the flash
launched it. The budget is given in the following table. Figures marked A
are assumed and must be confirmed against the flash datasheet and the routed
design.

=================================================== ========= ==========
Item                                                ns        Source
=================================================== ========= ==========
write setup: half period                            20.0
  skew between CCLK and D0 outputs                  -5.0      A
  flash input setup                                 -3.0      A
  margin                                            12.0
read: full period from launching to sampling edge   40.0
  fabric to CCLK pin through USRMCLK                -10.0     A
  flash clock to output valid                       -8.0      A
  board, pad and route to the sampling register     -6.0      A
  register setup                                    -0.5
  margin                                            15.5
read hold: CCLK delay plus flash output hold        > 2.0     A
CS setup and hold around SCK                        20.0
CS high between commands                            100.0
=================================================== ========= ==========

MDC has a period of 480 ns against the 400 ns minimum. MDIO is changed on the
falling edge of MDC, 240 ns before the PHY samples it. The PHY drives read
data up to 300 ns after a rising edge of MDC. The master uses the value
synchronized two ctrl cycles before the next rising edge, 420 ns after the
launching edge, which leaves 120 ns. After every frame the master leaves the
line released for two bit times (960 ns), because the PHY may still drive the
last data bit for 300 ns. The MDIO pins are treated as asynchronous to the
ctrl clock and need no constraint.

8.11 Clock Crossings
--------------------

The crossings of the control unit are given in the following table. Routed
delays are from the out-of-context run and must be read again from the full
design.

====================== ============== =================================== =========================
Signal                 Path           Method                              Bound
====================== ============== =================================== =========================
request_seq            ctrl to core   two-register synchronizer
request payload        ctrl to core   held from toggle to acknowledge     1.3 ns routed, needs
                                                                          under 2 core cycles
ack_seq                core to ctrl   two-register synchronizer
reply payload          core to ctrl   held from acknowledge to the next   1.6 ns routed, needs
                                      toggle                              under 2 ctrl cycles
index_valid            core to ctrl   two-register synchronizer
load_mode              core to ctrl   two-register synchronizer
RXC counter bit 3      RXC to ctrl    three-register synchronizer, edge
                                      detect
PLL lock               PLL to ctrl    two-register synchronizers
mdio_i                 pin to ctrl    two-register synchronizer
flash_dq_i             pin to ctrl    sampled on the ctrl edge that       flash budget, 8.10
                                      lowers SCK
reset causes           ctrl to each   asynchronous assertion, release
                                      through three registers
core reset request     ctrl to core   two-register synchronizer, then
                                      one register
cfg_mac, _ip, _port    ctrl to rx, tx static between register writes      Ethernet unit
====================== ============== =================================== =========================

8.12 Verification
-----------------

Two testbenches in tb/unit/ctrl run under Icarus and under Verilator with a
QSPI flash model, a clause 22 PHY model and a core register model. tb_ctrl covers register access
with random stalls on both streams, event counters, the bridge on unrelated
clocks (50 MHz and 66.6 MHz), a core reset between issue and acknowledge on a
counter-clear write (twice, so the sequence bit takes both values), 48
requests swept across the end of a core reset, MDIO reads, writes and link
changes, flash access with every refusal of the golden region, RXC absent at
power-up, stopped in mid-traffic and restarted, each reset requested alone,
and a global reset in mid-frame followed by a frame in its first cycle.
tb_boot runs a golden and an update instance on one flash model. It covers a
blank flash, an update interrupted after each of its seven writes, a global
reset while the flash erases another block, five power
cycles of a confirmed update without the host, three unconfirmed boots
without the host and then the limit, a RETRY, a REBOOT, a well-formed image
that never configures and an image whose CRC fails. Every hand-over checks
that the flash was reset and deselected first.

The benches are run by ``tb/unit/ctrl/run.sh``. ``tb/unit/ctrl/mutants.py``
plants six faults in copies of the RTL and passes only when the benches
catch every one of them. The results are given in the following table.

============================ ==============================================
Run                          Result
============================ ==============================================
tb_ctrl, Icarus              215 checks passed, 0 failed
tb_ctrl, Verilator           215 checks passed, 0 failed
tb_boot, Icarus              105 checks passed, 0 failed, 16 hand-overs
tb_boot, Verilator           105 checks passed, 0 failed, 16 hand-overs
mutants (Icarus)             6 of 6 caught
Verilator lint -Wall         clean for fmi_ctrl and fmi_reset
============================ ==============================================

The planted faults are given in the following table.

=================================== =========================================
Fault                               Caught by
=================================== =========================================
sequence bit cleared by core reset  counter-clear write executed twice
attempt bit on every boot           confirmed update left after three power
                                    cycles without the host
golden region guard removed         refused commands reach the flash
no RXC stable time                  rx reset ends before the stable time
no busy poll before boot            commands sent while the flash erases
cmd_ready not gated by reset        transfer accepted during the global reset
=================================== =========================================

The first cycle after a core reset was met by 3 of the 48 swept requests, and
each was issued. The testbenches do not model the tx and rx domains, so the
rx and tx resets are checked only for their pulses and their independence.

8.13 Implementation
-------------------

``tb/unit/ctrl/ooc.sh`` synthesizes fmi_ctrl (golden image) and fmi_reset with
synth_ecp5 and places and routes each out of context with clock targets of
67 MHz for ctrl, 89 MHz for core and 167 MHz for rx, tx and RXC. The results
are given in the following table.

============= ========== ========== ======== ======== =====
Module        ctrl MHz   core MHz   LUT4     FF       EBR
============= ========== ========== ======== ======== =====
fmi_ctrl      93.9       296.1      3,050    1,796    1
fmi_reset     216.0      733.7      78       51       0
============= ========== ========== ======== ======== =====

The LUT4 figures include carry logic. fmi_reset also closes its rx and tx
synchronizers above 1 GHz, and the RXC counter in fmi_ctrl reaches 642 MHz
against 167 MHz.
