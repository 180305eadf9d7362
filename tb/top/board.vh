// ============================================================================
// board.vh : board and I/O delays of the SRAM timing budget
// ============================================================================

// Clock and address leave through ODDRX1F and LVCMOS25 (0.863 + 1.842 ns)
// and fly 1.0 ns. Read data flies 1.0 ns back and enters through the
// LVCMOS25 input buffer (0.857 to 0.940 ns).
`define SRAM_CLOCK_PATH     3705
`define SRAM_READ_LOOP      (`SRAM_CLOCK_PATH + 1000 + 940)
`define SRAM_READ_LOOP_MIN  (`SRAM_CLOCK_PATH + 1000 + 857)

// The read window may sit 1.225 ns late or 2.650 ns early on one board, and
// 8 % drift of the 10.24 ns loop moves it 0.819 ns more. With bank A 2.0 ns
// late and bank B 3.4 ns early, the start phase at +0.234 ns lies 0.714 ns
// ahead of the window of A and 0.537 ns behind that of B.
`define SRAM_LOOP_SHIFT_A   2000
`define SRAM_LOOP_SHIFT_B   (-3400)

// Write data leaves a fabric register 2.3 to 7.8 ns after the core edge and
// flies 1.0 ns, against the clock path above.
`define SRAM_WRITE_EARLY    (2300 + 1000 - `SRAM_CLOCK_PATH)
`define SRAM_WRITE_LATE     (7800 + 1000 - `SRAM_CLOCK_PATH)

// device figures, assumed for a 133 MHz part
`define SRAM_T_CO           4200
`define SRAM_T_DOH          1500
`define SRAM_T_SETUP        1500
`define SRAM_T_HOLD         500

// IDDRX1F setup and hold, speed grade 7
`define CAPTURE_SETUP       353
`define CAPTURE_HOLD        215
