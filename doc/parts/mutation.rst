11 Planted-Fault Check
======================

11.1 Design
-----------

The planted-fault check shows that the project's checks catch real faults.
A fault is a one-line change to a copy of the design or its constraints,
taken from a fixed list of operators. Faults are drawn by scripts/mutate.py
into a committed table, tests/cases/mutations/table.txt, before any of them
is run. The run copies the tree once for every row, applies the row's
change, and runs the check that the row names. A row passes only when that
check fails on its copy.

Each copy is made under build/mutation/<id>/ and holds the Makefile and the
folders rtl, tb, constraints, scripts, model and tests. The working tree is
never changed. An unmutated copy under build/mutation/baseline/ must build
and pass every check that the table uses, because a check that already fails
says nothing about a fault.

11.2 Operators
--------------

The operators are listed in tests/cases/mutations/operators.txt, and the
script refuses to run when that list and its own operators differ. They are
given in the following table.

==== =========== ==============================================================
Id   Applies to  Fault
==== =========== ==============================================================
V01  Verilog     swap == and !=
V02  Verilog     invert a relation (< and >=, > and <=)
V03  Verilog     swap && and ||
V04  Verilog     negate the condition of an if
V05  Verilog     add one to a constant
V06  Verilog     subtract one from a constant
V07  Verilog     hold an assigned signal at 0
V08  Verilog     hold an assigned signal at all ones
V09  Verilog     drop a term from a sum or a bitwise chain
C01  LPF         move a LOCATE to a ball that the pin plan leaves free
C02  LPF         change the IO_TYPE of a port
C03  LPF         drop a FREQUENCY statement
C04  LPF         drop a LOCATE or IOBUF statement
==== =========== ==============================================================

Verilog operators touch only code. Comments, strings, port and register
declarations, instance connections and for-loop headers are skipped, and
constants inside bit selects are left alone. A <= at the outer level of a
procedural statement is taken as an assignment and never inverted. C01
chooses from the 38 user I/O balls of the CABGA554 package that the pin plan
leaves free.

11.3 Candidate Files and Checks
-------------------------------

Lines are drawn from the files in the following table. Each has a unit
testbench or a check of its own, which is the check that must catch a fault
in it.

========================= ============ =============================================
File                      Check        Command, run in the copy
========================= ============ =============================================
rtl/fmi_intake.v          unit-intake  make -C tb/unit/intake sim
rtl/fmi_bank.v            unit-bank    sh tb/unit/bank/run.sh
rtl/fmi_secded.v          unit-bank    sh tb/unit/bank/run.sh
rtl/fmi_tables.v          unit-bank    sh tb/unit/bank/run.sh
rtl/fmi_loader.v          unit-loader  sh tb/unit/loader/run.sh verilator
rtl/fmi_core_regs.v       unit-loader  sh tb/unit/loader/run.sh verilator
constraints/fmi_pins.lpf  pins         python3 scripts/check_pins.py with the ports
========================= ============ =============================================

The port list for the pin check is the full synthesis netlist
build/synth/fmi_top.json when it exists. Otherwise fmi_top and fmi_clocks are
read with a black-box fmi_engine built from the instance in fmi_top, and the
result is written to build/mutation/ports.json. A different netlist can be
given with --ports.

11.4 Drawing
------------

A draw takes a count and a seed, and the same seed on the same table and
sources always gives the same rows. While the table has no constraints row,
the next row goes to the LPF. Otherwise the file is chosen at random from the
candidates. An operator is then chosen among those that apply to the file
type and have a site in it, then a line among the lines where it applies, and
then one of its variants on that line. A row equal to an earlier one is
drawn again. New rows are appended, and earlier rows are never rewritten
except for their status.

The fields of a table row are given in the following table. Fields are
separated by tabs.

========= ===================================================================
Field     Meaning
========= ===================================================================
id        M followed by three digits, never reused
seed      seed of the draw that added the row
file      file under the repository root
line      line number when drawn
operator  operator id
check     check that must fail
status    drawn, equivalent with its reason, or dropped with its reason
original  line text without its indentation
mutated   new text, or empty to delete the line
========= ===================================================================

11.5 Running
------------

The check is run with::

    python3 scripts/mutate.py run --jobs 3

Rows run in parallel in a pool of the given size. The unit-loader check
builds with two Verilator jobs, so three workers use about four cores. The
run prints one line per row and closes with a line N passed, N failed. It
exits with a non-zero status when any row or table rule fails. The verdicts
on a row are given in the following table.

=========================== ======= ==============================================
Verdict                     Counts  Cause
=========================== ======= ==============================================
caught                      passed  the check failed, first error line shown
caught, time-out            passed  the check ran past 150 s and was stopped
SURVIVED                    failed  the check passed on the faulty copy
line gone                   failed  the original text is no longer in the file
does not build              failed  yosys read_verilog rejects the changed file
no verdict, baseline fails  failed  the unmutated copy fails the same check
=========================== ======= ==============================================

Before the change is applied, the text of the row's line is compared with
the table. When it no longer matches at the recorded number but is found
exactly once elsewhere in the file, that line is used and its new number is
printed. A time-out counts as caught because the check cannot pass, and the
whole process group of the check is stopped so that no simulator is left
running.

The run also fails when the table has fewer than three live rows, when no
live row is in the constraints, or when a row names an unknown operator,
check or status.

11.6 Equivalent and Dropped Rows
--------------------------------

A surviving fault is a gap in the checks and stays in the table as a failed
row until a check is added that catches it. A fault that is shown to be
equivalent to the design is marked with its reason and stays listed, and
another row is then drawn for the same file::

    python3 scripts/mutate.py equivalent --id M008 --reason "..."
    python3 scripts/mutate.py draw --count 1 --seed 3 --file rtl/fmi_bank.v

An equivalent row is printed but not run or counted. The run fails while no
later drawn row exists for its file.

A row that does not build or whose line is gone is marked dropped with
``mutate.py dropped``. It is kept so that its id is not reused, and every run
applies it again and fails if it now builds and its line is present. A
dropped row is not counted.

11.7 Results
------------

The first table holds six rows drawn with seed 1 and one drawn with seed 2.
Row M006 negated the weight test in the column-table function of
fmi_secded_encode. The function then writes past its 512-bit result, and
yosys read_verilog aborts on it, so the row was dropped and M007 was drawn.
Icarus builds that copy, and the bank testbench fails 17 of its 32 checks on
it. The results of the run are given in the following table.

====== ======================== ======== =========== ==================================================
Row    Line                     Operator Check       Verdict
====== ======================== ======== =========== ==================================================
M001   fmi_pins.lpf:307         C02      pins        caught, bank 2 mixes 2.5 V and 1.2 V
M002   fmi_core_regs.v:123      V02      unit-loader caught, counter read answered as a bad address
M003   fmi_intake.v:250         V07      unit-intake caught, load word mismatch
M004   fmi_intake.v:490         V01      unit-intake caught, base read mismatch on port A
M005   fmi_loader.v:461         V01      unit-loader caught, time-out after 150 s
M006   fmi_secded.v:26          V04      unit-bank   dropped, does not build
M007   fmi_tables.v:92          V05      unit-bank   caught, loader table read-back fails
====== ======================== ======== =========== ==================================================

The run closed with 6 passed, 0 failed in about 3 minutes 10 seconds with
three workers, of which 150 s is the time-out of M005.

Two weaknesses were found outside the table. The loader testbench has no
watchdog, so a fault that stalls the loader is seen only through the
time-out of this run. The pin check does not read FREQUENCY statements, so
a C03 fault survives it. A trial table that dropped the rgmii_rxc
FREQUENCY statement showed this. Such a fault is caught only by place and
route, which is not part of this run.
