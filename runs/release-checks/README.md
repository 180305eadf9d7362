# Release checks: line coverage, netlist smoke test, four-state run

Commit: 8d2727d, whose RTL is that of 59261a6, with rtl/fmi_result.v modified
in the working tree by a timing fix still in progress. The final runs below
read blob 21b2622 of that file, unchanged from their start to their end.
Earlier runs, partly on blob 81a0a71, gave the same coverage and four-state
figures. The figures for fmi_result may change when the fix lands.

Tools: Verilator 5.046, Icarus 13.0, Yosys 0.69.

## 1 Runs

    make -C tb/release coverage JOBS=4
    make -C tb/release gatelevel
    make -C tb/release gatelevel-mutant
    make -C tb/release fourstate
    make -C tb/release fourstate-planted

Coverage ran every CI case of tb_core (15) and tb_top (9), the loader unit
bench and the ctrl unit benches tb_ctrl and tb_boot, all with
--coverage-line, and every one of the 27 passed its own checker. The netlist
run synthesized fmi_core and ran load_mixed (400 reads) on the netlist and
on the RTL. The four-state run was tb_top in Icarus with the monitor
release_xcheck. Lines from the reports:

    PASS top global_reset: 526881 core cycles, 99 s
    PASS unit ctrl tb_boot
    rtl/*.v                    3010   2886   95.9%             2962   2886   97.4%
    line coverage 97.4% meets the target of 90%

    synthesized fmi_core in 84 s: 2123 CCU2C, 112 DP16KD, 144 IDDRX1F, 13632 LUT4, 50 ODDRX1F, 772 TRELLIS_DPR16X4, 14677 TRELLIS_FF, 144 TRELLIS_IO
    built the netlist testbench in 272 s (DP16KD and TRELLIS_IO from tb/release, IDDRX1F and ODDRX1F from tb/prims, other cells from /usr/local/share/yosys/ecp5/cells_sim.v)
    PASS netlist: 400 reads, 400 results, 101282 core cycles, 47.7 s
    PASS rtl: 400 reads, 400 results, 101282 core cycles, 4.0 s
    host logs of the two runs are identical

    resets end at ctrl 2.060 us, core 2.115 us, tx 2.088 us, rx 210.770 us
    checked until 310.770 us: 1845770 samples, 0 unknown

## 2 Results

The three checks pass, with the figures in the following table.

| Check                 | Figure                                                        | Target                | Result |
|-----------------------|---------------------------------------------------------------|-----------------------|--------|
| line coverage         | 97.4 % of 2,962 run-time lines, 95.9 % of all 3,010 lines     | 90 %                  | met    |
| netlist smoke test    | 400 of 400 results equal to the model, 101,282 cycles as RTL  | results as in RTL     | met    |
| four-state run        | 0 unknown in 1,845,770 samples up to 310.770 us               | no unknown after reset| met    |

The netlist run in Verilator took 47.7 s against 4.0 s for the RTL, after a
272 s build. Its host log, which holds every frame from the card with its
cycle, is identical to that of the RTL run.

Each check was seen to fail once. With one expected result corrupted
(`--mutate 3`) the netlist run failed with

    read 3: expected status 0x0101 lines 111 [32595,32596) [0,0) [81107,81108), got status 0x0100 lines 111 [32595,32596) [0,0) [81107,81108)

and a copy of the RTL that drives one status LED as 1'bx failed the
four-state run with 15,435 unknown samples, the first
`XCHECK unknown status_led at 2070000 ps`. With verilator, iverilog or yosys
taken off the PATH, each script stopped with "not found" and exit code 1.

## 3 What failed first

The first coverage run merged only the core and top testbenches and reported
`line coverage 87.2% is below the target of 90%`. The control unit's flash,
boot and register bridge paths are driven only by its unit benches, so
tb_ctrl and tb_boot were added to the merge with their own sources and
flags. No case was added. The files that changed are given in the following
table.

| File             | Core and top only | With the unit benches |
|------------------|-------------------|-----------------------|
| fmi_boot.v       | 55.1 %            | 96.2 %                |
| fmi_ctrl.v       | 63.1 %            | 94.1 %                |
| fmi_qspi.v       | 74.0 %            | 98.0 %                |
| fmi_reg_bridge.v | 75.5 %            | 82.4 %                |
| fmi_mdio.v       | 86.4 %            | 100.0 %               |
| rtl/*.v, all     | 87.2 %            | 95.9 %                |

fmi_secded.v showed 3 of 51 lines hit. Its other 48 lines are the functions
that build the check-bit tables, called only from localparam values, which
Verilator evaluates while it elaborates. The script finds such functions in
the source and reports the total with and without them, and both figures
are above the target.

The first netlist build stopped on `Unsupported: tristate in top-level IO: 'T'`
at every TRELLIS_IO, because the yosys model compares T with 1'bz. The
DP16KD of cells_sim.v is only a blackbox, and the one in tb/prims has no
1-bit mode, which 32 of the 112 blocks use (the intake input buffer). Both
cells got a model in tb/release that is given to Verilator ahead of
cells_sim.v, and the build fails if any other module is defined twice.

## 4 Not checked

- The netlist run covers fmi_core only. fmi_engine, with the Ethernet,
  control and reset units, and fmi_top with its PLLs were not simulated
  after synthesis, because the top testbench needs the power-up timers
  shortened through parameters, which changes the netlist.
- The netlist has no delays, so the run shows the logic, not the timing.
- The four-state run covers power-up and the start of an index load. It
  does not repeat a reset of one domain alone, and it checks the listed
  signals only.
- The Ethernet unit bench was not merged into the coverage. It is run in
  Icarus, which gives no line coverage, and its Verilator build fails its
  core and ctrl reset steps. The lines it would add (RX_ER inside a frame,
  a full receive FIFO, an oversize transmit frame) stay missed.
- Missed lines that remain are state-machine defaults, the simulation-only
  Gray step report, the register bridge time-out, MDIO configuration writes
  and flash error paths of an update.
