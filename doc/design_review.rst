===========================
Design Review of the Engine
===========================

1 Findings
==========

The architecture was reviewed before design work by working concrete cases
through it and recomputing its budgets. A second review of the plan added
findings S1 to S4. Each finding is listed in the following table with its
failing case, severity, the fix and the test or run that covers it. A test
named here that does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A batch of exact 150-base reads leaves the seed lanes idle. Fixed
       alternation gives a whole-read lane one line every second cycle,
       66.7 M lines/s in all against 85 M.
     - serious
     - Work-conserving round robin in the bank controller.
     - Bank unit arbiter case (a lone lane gets 200 of 200 cycles), which
       a fixed-alternation copy fails. Rate run on 5,000 exact 150-base
       reads of the full index (132.95 M lines/s, whole-read lane on 99.8 %
       of bank cycles), and the rate harness self-check, in which a
       fixed-alternation copy falls to 65.62 M lines/s.
   * - R2
     - IDDRX1F on the capture clock and ODDRX1F on core in one DQ cell do
       not pack.
     - serious
     - DQ outputs and enable from fabric registers on core, IDDRX1F alone
       on capture, writes one word per core cycle in load mode.
     - Bank unit pack test (passes, and fails with an output DDR cell
       added), the CI pack step on the whole design, and the write slot of
       the SRAM timing budget.
   * - R3
     - RXC on W25 put a PHY pin on SRAM B's edge.
     - serious
     - RXC and all RGMII and MDIO pins on bank 4, PHY reset on bank 8.
     - Pin check in make pins with planted bad plans (RXC on W25 is
       rejected). The routed RXC-to-PLL delay is read by the route flow on
       every seed (1.617 to 1.715 ns).
   * - R4
     - The RXC activity toggle was held by the rx reset it controls, so
       the reset never ended.
     - serious
     - Toggle on raw RXC, never reset. The rx PLL is never reset from the
       rx domain reset.
     - Top-level cases rxc_stop (RXC stopped in mid-frame and restarted)
       and power_up (RXC absent from power-up), and the control unit
       testbench's RXC stop, restart and power-up cases.
   * - R5
     - Load mode could start with reads in flight, mixing old and new
       lines under valid ECC.
     - serious
     - Mode change completes only when intake, contexts and reorder buffer
       are empty. Settings and load frames refused in search mode.
       REP_LIMIT latched per read.
     - Top-level case load_mid_traffic (in-flight reads keep their old-index
       results, early load frames and a C(A) write refused) and core case
       rep_limit. Loader unit drain cases.
   * - R6
     - Searches could run on an invalid index after a global reset,
       self-test or interrupted load.
     - serious
     - INDEX_VALID, set only by a matching load-close checksum over both
       banks and both tables.
     - Top-level cases invalid_index (power-up, interrupted load, wrong
       checksum) and selftest. Loader unit checksum and interrupted-load
       cases.
   * - R7
     - Address bits folded into SECDED let multi-bit address faults pass.
     - serious
     - 16-bit tag of line bits 19..4 in word 0, five low address bits on
       independent even-weight columns.
     - Top-level case address_faults (stuck, bridged and three-bit
       corruptions, every affected read flagged) and ecc_double. Bank unit
       address-fault cases (all 31 coded-bit errors, upper bits, random
       masks, stuck pins). Model tests of all 31 address errors.
   * - R8
     - A well-formed bad update image made the card boot-loop.
     - serious
     - Boot log with attempt and confirm bits.
     - Control unit boot testbench: a bad well-formed image is tried three
       times, then golden stays; an update interrupted after each of its
       seven writes stays on golden.
   * - R9
     - Seed bounds were ambiguous for L mod 3 = 2.
     - minor
     - k = floor(L/3), seeds [0,k), [k,2k), [2k,L).
     - Top-level case lengths (every length 75 to 150 with changes at the
       seed edges), the lane unit mixed case and the model tests.
   * - R10
     - The superblock table in 3 blocks had one read port.
     - minor
     - 2,048 x 26 bits in true dual-port mode.
     - Synthesis of the tables (three superblock blocks, one port per
       half) and the bank unit table test.
   * - R11
     - The free-space credit counted admitted reads twice.
     - minor
     - Cumulative admission limit.
     - Top-level case occupancy (host at the limit, 256 reads admitted and
       unreleased). Superseded by S1.
   * - R12
     - The input path was sized from the slowest read.
     - minor
     - Intake sized for 1.2 million reads/s.
     - Intake unit rate figure (9 cycles per 75-base read against 55) and
       the exact 75-base rate run (1.81 M reads/s).
   * - R13
     - A 2-bit record cannot carry N.
     - minor
     - A list of non-ACGT positions in each read record.
     - Top-level case n_and_invalid, intake unit N cases at every seed
       edge.
   * - R14
     - The flash select was named by the slave-SPI ball.
     - minor
     - Chip select on AA2 (CSSPIN), D0 to D3 on AE2, AD2, AF2, AE1.
     - Pin check with a planted bad plan (AB2 for the select is
       rejected).
   * - R15
     - A tx reset dropped committed results uncounted.
     - minor
     - Count the discarded frames.
     - Top-level case tx_reset and the Ethernet unit tx reset case (five
       discards counted, equal to the frames missing from the wire).
   * - R16
     - A core reset could replay a register write.
     - minor
     - Sequence bit outside the core reset.
     - Control unit testbench: a core reset between issue and acknowledge of
       a counter-clear write executes it once, for both values of the
       sequence bit. It cannot be reached from the pins, because the
       control unit runs one register access at a time.
   * - S1
     - Reads lost on the link, batches dropped whole and reads cleared by
       a core reset consumed host credit for good, and the link hung.
     - serious
     - The host's running total in every batch and probe. Limit is the
       latest total less the words still buffered, plus the buffer size.
     - Intake unit credit cases (lost batches, probes, wrap), the Murphi
       messages model, and the top-level host, which probes and repeats
       lost batches in crc_errors and link_down.
   * - S2
     - A write pointer that jumps by a whole frame, synchronized as Gray
       code, can be caught torn.
     - serious
     - Committed and post-reset pointers held in a register and passed
       with a request/acknowledge handshake.
     - Ethernet unit crossing test (291 torn values through a plain Gray
       synchronizer with the skew model, none through the handshake).
   * - S3
     - The 256-slot window was also the host's send window, leaving 196 us
       for the host turnaround at the peak read rate.
     - serious
     - A 64 KiB input buffer ahead of admission, credit granted against
       its free space.
     - Intake unit buffer-full case (16,384 words accepted, one more
       dropped) and the rate runs, in which the host never waits on the
       reorder buffer.
   * - S4
     - One power cycle without the host made the golden image refuse a
       good update for good.
     - serious
     - One confirmation validates the image until its header is erased.
       Before that, three attempts. The golden image has a RETRY command.
     - Control unit boot testbench: a confirmed update boots in five power
       cycles with the host off, an unconfirmed one gets three attempts,
       RETRY boots it again.

2 Changes to the Architecture
=============================

The design departs from the architecture where a finding or a unit design
required it. Each departure is listed in the following table with its
reason.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Change
     - Reason
   * - Jump lookups are made by the intake at admission and carried in the
       read descriptor.
     - The lanes never read the jump table, so its second port serves the
       loader, and three lookups per read take under 1 % of the port.
   * - The admission limit counts record words of a 64 KiB input buffer
       against the host's running total.
     - Findings S1 and S3.
   * - Committed and post-reset FIFO pointers cross by handshake.
     - Finding S2.
   * - An uncorrectable line in the whole-read search ends the read.
     - No seed result could be trusted against a half-finished whole-read
       search, and the host repeats such a read.

3 Faults Found During Implementation
====================================

The following faults were found by tests and models while the units were
built, and fixed. Each is listed with the check that found it.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Fault
     - Fix
     - Found by
   * - The next record's fetch overwrote the result store output while the
       last word of the previous record was still being sent.
     - Fetch held until the word is taken.
     - Murphi pipeline model, now the back_to_back_records case.
   * - A frame cut on the wire after its last word was read was not counted.
     - Counted as a discard.
     - Ethernet unit testbench.
   * - The PHY may drive MDIO for 300 ns after its last bit, which met the
       next frame's drive.
     - MDIO released for two bit times after each frame.
     - Control unit testbench.
   * - A global reset during a flash erase sent commands to a busy flash.
     - The boot sequence polls the busy bit first.
     - Control unit boot testbench.
   * - CONTROL read back as a counter value.
     - CONTROL reads as zero.
     - Reading the register map against the RTL. The top-level case
       ecc_double checks it.
   * - An INVALID record was sized by its bases instead of its header length
       in the model's record builder.
     - The builder follows the header.
     - Model tests.
   * - The pin check ignored the clock FREQUENCY statements.
     - Both clock frequencies are checked.
     - Planted-fault check.
