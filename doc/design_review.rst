===========================
Design Review of the Engine
===========================

1 Findings
==========

The architecture was reviewed before design work by working concrete cases
through it and recomputing its budgets. A second review of the plan added
findings S1 to S4. Findings R17 to R19 are faults of the same plan that were
found later, by reading the sources and the routed reports. Each finding is listed in the following table with its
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
   * - R17
     - The rx PLL fed back from CLKOP, so its phase setting was cancelled
       by the loop. The IDDRX1F cells sampled at the RXC edge plus 0.9 ns of
       input buffer, 1.62 to 1.72 ns of fabric route and an uncompensated
       clock tree, past the end of the data window, which closes about
       1 ns after the RXC edge with the PHY in internal-delay mode.
     - serious
     - RXC clocks the capture cells and the receive logic through one DCCA.
       The PHY sends receive data edge-aligned (board strap). A DELAYF on
       each of RXD and RX_CTL is trained after every rx reset against the
       frames received (review of the changed plan, C1 to C3).
     - Training sequencer bench (unit-rx, launch offsets from -3.0 to
       +4.2 ns in 50 ps steps, trained tap within two positions of the
       prediction), pin-level bench sim-rx-window (cases inside the
       trainable range answered, cases outside not), sim-rx-sweep outside
       CI, and check_rx_timing.py on every routed seed of both images.
   * - R18
     - One write-enable register and one inverter drove the output enables
       of all 72 DQ pads of a bank. Register to pad was 14.01 ns on seed 2,
       which left -0.05 ns of setup at the SRAM on the specification's own
       figures.
     - serious
     - Every DQ pad has its own data and enable register, the enable
       driving the tristate input with no gate between.
     - check_sram_timing.py bounds data and enable to every DQ pad on every
       routed seed. Bank unit testbench.
   * - R19
     - Clearing MDIO_CONFIG bit 16, or writing a wrong PHY address or
       MDIO_SPEED, forced link_up low. Receive stopped and the card could
       not be reached until power was cycled.
     - serious
     - With polling off, link_up keeps its value. After a write to the MDIO
       setup the link is watched, and if no poll finds it within
       LINK_WATCH_CYCLES the last setup that found it is restored and the
       PHY is reset.
     - Control unit testbench tb_recovery, and the top-level case
       link_watch (a wrong PHY address written from the host, the card
       answers again with the setup restored and the index kept).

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
   * - RXC clocks the receive capture and logic through a DCCA, without a
       PLL, and the data delay is trained after every rx reset.
     - Findings R17 and C1 to C3.
   * - The SRAM capture phase is found at run time with the core PLL's
       dynamic phase steps, at every entry into load mode, after every
       global core reset and periodically in search mode.
     - With every term of the read budget the static window closes at
       -1.28 ns, and input delays shrink at the fast corner, where the most
       delay is needed. Findings C8 to C11.
   * - SRAM address and control leave from clk_sram registers.
     - Finding C7.
   * - The LOAD_CLOSE checksum also covers the search settings.
     - A load of the settings alone after a global reset validated an index
       whose results were all wrong (section 3).
   * - The update header and boot log moved to 0x7FE000, and the last flash
       sector holds the dual-boot jump table.
     - Finding C15.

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
   * - After a global reset, a load of TEXT_LENGTH alone and LOAD_CLOSE
       returned status 0 and set INDEX_VALID, and every result was wrong
       with a clean status, because the checksum covered lines and tables
       only.
     - The checksum folds in C(x), SENTINEL and TEXT_LENGTH. Setting writes
       are refused while the loader is busy, and an executed setting write
       clears INDEX_VALID.
     - Reading the sources. Top-level case settings_close at both levels.
   * - A self-test left its miscompares in the ECC counters (UNCORRECTABLE_A
       at 0x5000 after 4,096 lines).
     - Self-test reads are marked and kept out of the ECC counters, and
       counted in SELFTEST_ERRORS_A and SELFTEST_ERRORS_B.
     - Reading the sources. Top-level case selftest_counters.
   * - A core register write that was refused and met a core reset after
       issue was answered with status 0.
     - The register file answers a request taken before a core reset in the
       first cycle after it, with the real status.
     - Reading the interface document. Control unit testbench tb_recovery.
   * - A register access sent during a core PLL unlock was executed after
       the reset when the request sequence bit was 1.
     - A ready bit from the core side, cleared by the global core reset,
       makes the bridge refuse such an access at once.
     - Top-level case core_unlock. Control unit testbench tb_recovery for
       both values of the sequence bit.
   * - The load stream from the intake reached the loader's checksum
       enables over 12 ns of routing, the worst core path on three seeds.
     - A registered stage at the loader input, and the accumulators cleared
       on entry to the scan.
     - Routed reports of seeds 1 to 4.
   * - The Ethernet global reset request reached three synchronizers through
       a decode of the state register, so a glitch could be captured.
     - The request is a register.
     - check_crossings.py.
   * - The tx-domain advance of the ctrl-queue block RAM was on OCEA, timed
       by nextpnr against the other port's clock.
     - OCEA tied to a constant, as in the yosys mapping.
     - Reading the routed design.
   * - Synchronizer stages were placed apart, with up to 2.7 ns of route
       between the two registers on an 8 ns clock.
     - A pre-route script places each second stage beside its first, and
       the route flow bounds the stage route.
     - check_crossings.py.
   * - The calibration lines 0xFFFFE and 0xFFFFF lay inside the largest
       index that the text limit allowed.
     - The text limit is 33,554,367 bases, and LOAD_LINES to those lines is
       refused.
     - Reading the interface document. Loader unit testbench.
   * - The recalibration timer and the self-test compare reached the
       loader's enables across the device, and the core clock failed on
       routed seeds.
     - Both compares are registered one cycle ahead.
     - Routed reports and check_clocks.py.

4 Review of the Changed Plan
============================

The receive clocking, the SRAM I/O and the boot images were changed after the
faults R17 and R18 and the missing image build were found. The changed plan
was reviewed in the same way as the first, against the requirements alone,
before it was built. The findings are listed in the following table with
the fix and the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The receive and SRAM budgets assumed different fast corners. At the
       SRAM budget's 0.6 times the grade-7 delays, a fixed receive tap
       count put the earliest sample 0.385 ns before the window opens, and
       no fixed count closed both corners.
     - serious
     - One fast-corner factor, defined in the SRAM figures table and used
       by every budget. The receive delay is trained at run time.
     - check_rx_timing.py at both corners on every routed seed, and the
       training sequencer bench.
   * - C2
     - A tap count fixed in the RTL from one routed RXC delay left two taps
       of margin, less than the spread of that route between seeds and
       builds.
     - serious
     - Run-time training removes the routed delay from the setting. The
       route flow checks that the centre tap lies inside the trainable
       range on every seed of both images.
     - check_rx_timing.py on seeds 1 to 4 of the golden and update images.
   * - C3
     - The edge-aligned receive mode of the PHY had no owner. A host write
       over Ethernet could never arrive to set it, and a PHY reset would
       restore the strap value.
     - serious
     - The PHY receive delay is set off and the transmit delay on by board
       straps, stated with the pin plan. With a wrong strap no position
       passes at the slow corner, and the card shows the receiver untrained
       and lights the fault light.
     - Training sequencer bench and sim-rx-window, each with the strap
       wrong (launch offset -2.0 ns).
   * - C4
     - The pin-level receive bench passed with the tap count wrong by up to
       35 taps.
     - minor
     - The bench sweeps the launch offset in 50 ps steps and checks the
       trained tap against the prediction within two positions.
     - unit-rx (every offset from -3.0 to +4.2 ns) and sim-rx-sweep outside
       CI.
   * - C5
     - The tree-delay estimate used another IDDRX1F hold time than the
       budget, which moved the sample by more than the margin.
     - minor
     - One hold figure (0.215 ns) throughout, tree delay 2.285 +- 0.40 ns
       (assumed).
     - Specification section 9.2 and check_rx_timing.py.
   * - C6
     - Registers without a reset had no initial value and stayed unknown
       in the four-state run.
     - minor
     - Configuration initial values on the receive byte registers and the
       RXC divider. The SRAM step count is cleared by the global reset.
     - Four-state Icarus run.
   * - C7
     - The second-half SRAM command left on the falling clk_core edge, so
       the core clock duty cycle took 0.75 ns from the address eye and left
       -0.025 ns of setup.
     - serious
     - Address and control leave from clk_sram output registers, each fed
       by a clk_sram register that selects the half of the command. The
       eye is 0.875 ns setup and 1.875 ns hold.
     - check_sram_timing.py (address eye, command and toggle paths) on
       every routed seed, and the bank timed out of context.
   * - C8
     - After a core PLL relock the capture phase was unverified, and search
       could resume on a phase outside the window.
     - serious
     - A global core reset marks the calibration invalid. The lanes stay
       closed until a calibration passes, which runs at once. The index
       lines are kept, because a calibration writes only lines 0xFFFFE and
       0xFFFFF.
     - Bank unit testbench, lock loss with the PLL back at its phase and
       6 ns away, index lines read back intact.
   * - C9
     - The drift after calibration left out the SRAM's own output delay,
       which cut the margin from 0.40 to 0.064 ns.
     - moderate
     - The SRAM term is in the budget, and the banks calibrate again
       periodically in search mode.
     - Bank unit testbench, the read loop moved 0.9 ns later in search mode
       and recalibrated.
   * - C10
     - A core reset between a phase step and the update of the step count
       left the count one step off the PLL.
     - minor
     - The count moves in the cycle in which PHASESTEP falls, and a started
       step pulse finishes across a core reset.
     - Bank unit testbench, a core reset in each of 15 cycles around a step
       request.
   * - C11
     - The sweep count and its stated range differed by one position.
     - minor
     - Corrected.
     - Bank unit testbench, calibration windows at both ends of the budget.
   * - C12
     - The core clock margin was quoted for one seed, and nothing enforced
       the clock skew that hold must cover.
     - minor
     - check_clocks.py fails a hold slack below the assumed 0.30 ns skew
       and a core period above 14.325 ns (jitter and skew included).
     - check_clocks.py on every routed seed.
   * - C13
     - The USERCODE decimals of the plan were wrong, so the image check
       would have failed both images.
     - moderate
     - The identities are held once, in hexadecimal, by the image check,
       which also gives the packer options.
     - make images, check_image.py on both packed images.
   * - C14
     - A PROGRAMN or JTAG REFRESH from outside while the golden image runs
       loads the update slot without the golden image's checks.
     - moderate
     - Stated in the specification. Only the card drives PROGRAMN on this
       board.
     - None. It is a board rule.
   * - C15
     - The header and boot log sat in the last flash sector, where the
       dual-boot fall-back reads its jump table, and the card erases that
       sector.
     - moderate
     - Header and log moved to the sector at 0x7FE000. The last sector
       holds a jump table to 0x000000, and the card refuses to erase it.
     - Control unit testbench refusals for the last sector, and
       check_image.py on the flash image.
   * - C16
     - The update image was to be routed once, on one seed.
     - moderate
     - make images routes both images on the committed seed and three
       others with every route-flow check.
     - make images.

5 Review of the Field Upgrade Plan
==================================

The plan for reseeding in the update image was reviewed in the same way as
the first plan, against the requirements alone, before any of it was built.
The findings are listed in the following table with the fix and the test or
run that covers each. The reference model of the upgrade and its two Murphi
models are built, and the tests and models that already cover a finding are
named. The upgrade has since been built, and the tests and runs named here
were run on it (run record Release 1.1). The review also noted that the retries of seed 2 repeat steps of the
whole-read search, and that choice is weighed in the Field Upgrade, section
4.5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - A 100-base read from a copy of the dispersed family (3 % divergence)
       with substitutions at positions 30 and 80, REP_LIMIT 64, R = 1. Seed
       1 is its only exact seed, with about 366 occurrences. Its retry over
       positions 32 to 28 crosses the substitution and still completes in
       about 96 % of such reads, with about 3 occurrences away from the
       origin. The record replaced the original interval with it, so no slot
       held the origin.
     - serious
     - The original intervals stay in bytes 0 to 31 exactly as in the golden
       image, and the reseeded ones are added in bytes 32 to 47 of a 48-byte
       record sent in RESULT_RESEED frames. The model reports the narrowed
       intervals that exclude the origin, 211 of 525 at R = 4 on the mixed
       workload (run record Reseeding predicted on the mixed workload).
     - Model check that bytes 0 to 31 equal the prediction at R = 0 apart
       from lines (fmimodel check, tests/model/test_reseed.py), and the
       origin counts of the stats command (test_origin_counts and the run
       record above). The Murphi models reseed_messages and reseed_pipeline
       check that long records leave only in RESULT_RESEED frames of one
       kind. The top-level case reseed_mixed, at core and pin level in CI,
       compares every long record with the model.
   * - F2
     - A 75-base read at REP_LIMIT 64 and R = 1 whose seeds 0 and 1 are
       empty at their first step and whose seed 2, of size 300, is empty on
       its first retry. The seed lane reads 3 lines for two evaluations of 6
       cycles, so the stated floor of 5/6 line per cycle for a seed lane
       alone was false.
     - moderate
     - The bound is taken per read and counts the whole-read lines, at least
       1.13 lines per result-stage cycle with one candidate seed and 1.26
       with two (Field Upgrade, section 6.2). The 70 % test runs on a half
       fed through its whole-read lane.
     - Lane testbench case reseed_rate, repeats reads at REP_LIMIT 0 and
       R = 4 fed through the whole-read lane: the bank was requested in
       95.5 % of cycles, 100 % over the middle 80 % of reads. Rate run on
       5,000 repeats reads (run record Release 1.1). The bound itself is
       restated in finding G4.
   * - F3
     - A retry finish can wait behind 31 contexts in the done queue, 186
       cycles, which the delay of 5,216 cycles left out. With it a fully
       retried read is held for 6,704 cycles, or 127 reads, and the estimate
       becomes 238 of 256 slots rather than 210. A worst-case delay added to
       a mean occupancy is not a bound.
     - minor
     - The term is included and the figure is stated as an estimate. The
       rate runs report the largest occupancy.
     - Rate runs on the mixed and repeats workloads report the largest
       occupancy, and two fill-and-stall runs (run record Release 1.1). The
       planned one cannot fill the buffer (finding G2).
   * - F4
     - A 100-base read with an N at position 10 and seed 1 of size 3 at
       REP_LIMIT 64. Seed 1 is no candidate and rightly gets NONE, but the
       model check required BLOCKED whenever the neighbour holds an N.
     - minor
     - The check requires BLOCKED exactly for a candidate whose neighbour
       holds an N.
     - tests/model/test_reseed.py (test_n_in_neighbour_of_plain_seed, and
       the rule on mixed and repeats reads of small indexes) and fmimodel
       check. The model check was not run on the full workloads. The rate
       runs compare the RTL with the model on the full mixed and repeats
       workloads instead.
   * - F5
     - On IMAGE = 1, IMAGE reads 3, BOOT_STATUS bit 31 is set, 0x12C and
       0x1D0 are assigned and the boot logic differs. The registers case
       could not pass against its golden expected results.
     - minor
     - Cases that check records, replies and counters keep their expected
       results. The registers and flash_update cases and the boot cases of
       the control unit testbench get expected results for each image.
     - Every present case has expected results on the update image, the
       registers, flash_update and boot cases per image, and the update
       image's set of every present case runs in make full.
   * - F6
     - The plan changed facts stated in the Specification and the Interface
       Specification, such as the images differing only in boot logic, the
       worst case of 458 lines and the count of 20 core counters, without
       listing the edits. The outcomes EMPTY and ECC reused the names of
       status bits with another meaning.
     - minor
     - The document changes are listed (Field Upgrade, section 9), and the
       outcomes are renamed RETRY_EMPTY and RETRY_ECC.
     - None. The documents were brought to the list when the upgrade was
       built.
   * - F7
     - A distributed store 32 deep needs one LUT4 per bit to select between
       its halves, which the estimate left out. The new stores took 254
       sites per seed lane, not 184.
     - minor
     - The multiplexers are counted, and the reseed store is moved to two
       DP16KD per seed lane. The estimate is 1,720 LUT4 sites with margin
       against a budget of 2,874.
     - Unit table of both images (run record Release 1.1).
   * - F8
     - At R = 4 a host that masks each bound to 26 bits takes the interval
       of read[a - e, b) for that of the seed. Every hit of a NARROWED seed
       1 of a 100-base read with e = 5 is then placed 5 bases off.
     - minor
     - The claim is made for R = 0 only, where records are the golden
       image's bit for bit. At R of 1 or more the golden fields are kept and
       the reseeded ones arrive in frames of another type.
     - tests/model/test_reseed.py (test_zero_retries_bit_for_bit), and the
       R = 0 prediction of the mixed workload equal to the recorded one
       (run record Reseeding predicted on the mixed workload). The case
       load_mixed on both images is compared word for word, limit words
       and the split into frames included, at core level and at the pins,
       in CI.

5.1 Changes made while building the upgrade
-------------------------------------------

The plan changed in eight places while the upgrade was built: when R is
latched, the input buffer count during a hold, the cycles of the result
stage, the stores of the seed lane, the width of the result port, the
measured growth, the stimulus of the fill-and-stall run and the reads of the
worst-read run. The changes were reviewed against the requirements and the
plan alone, before the release runs. Changes 4, 5, 6 and 8 showed no fault
in the cases worked through them. The findings are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - With 255 slots unreleased and a read X parsed and held at a change of
       kind, a read Y parsed behind X would pass a free-slot test that counts
       only admitted reads, and its bases would overwrite the head read's
       slot while that read is still in retry.
     - serious if built so
     - The intake counts a slot from the start of parsing, not from
       admission, so a parsed and held read holds its slot and its bases
       (Specification, section 5.2.4). The input buffer count then leaves
       out the held read, and the limit still equals the buffer's free
       space (section 5.2.3).
     - Intake testbench case 18, a hold with 254 and 255 slots in use, every
       in-use slot's bases read back during the hold. The planted fault of
       a free-slot test that leaves out the held read is caught only by it.
   * - G2
     - The planned fill-and-stall run, one fully retried 150-base read ahead
       of 31 exact 75-base reads, reached 243 of 256 slots and 247 with one
       slow read per 64, because a slow read lives about 8,400 cycles and a
       read is admitted every 44 cycles.
     - moderate
     - The planned run stays in and is listed as failing its check. A second
       run puts 31 random 75-base reads, which end after a few steps in both
       lanes, behind each slow read.
     - Rate runs fillstall (listed miss) and fillstall with random reads.
   * - G3
     - A read held at a change of kind with R = 4 is admitted with R = 4
       after the host has written RESEED to 0 during the hold, against the
       rule that a write takes effect for reads admitted after it.
     - minor
     - R and REP_LIMIT are taken when the parser hands the read on, and a
       held read keeps them (Field Upgrade, sections 2.1, 4.4, 5 and 8.6.3;
       Interface Specification, section 4.1).
     - Top-level case reseed_change, RESEED written 0, 4 and 0 inside one
       hold.
   * - G4
     - With an evaluation of 6 cycles, a record of 7 and the result port's
       round robin of up to 4 more, the least line rate of a read with one
       candidate seed is 34 lines in 35 cycles, below the one line per
       cycle that section 6.2 of the Field Upgrade rests on.
     - minor
     - The bound is restated as 0.97 line per cycle with one candidate seed
       and 1.15 with two, still above the 0.6375 that the target needs, and
       the estimates of sections 3.2 and 6.3 are redone.
     - Lane testbench on the repeats workload at REP_LIMIT 0 and R = 4, bank
       requested in at least 70 % of cycles.
