#!/usr/bin/env python3
# ============================================================================
# mutants.py : broken lane copies that the testbench must reject
# ============================================================================
"""Build each planted fault into a copy of the lane RTL and run the testbench.

Every mutant must end in FAIL. A mutant that passes, does not apply or does
not build makes the script exit non-zero.
"""
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
RTL = os.path.join(ROOT, "rtl")
SOURCES = ["fmi_lane.v", "fmi_lane_rank.v", "fmi_lane_fifo.v", "fmi_lane_ram.v"]

# name, file, original text, faulty text
MUTANTS = [
    ("bottom offset one short", "fmi_lane.v",
     "{1'b0, d1_bottom_less[4:0]} + 6'd1;",
     "{1'b0, d1_bottom_less[4:0]};"),
    ("seed 2 captured a step late", "fmi_lane.v",
     "d1_at_mark       <= d0_position == d0_mark;",
     "d1_at_mark       <= d0_position == d0_mark - 8'd1;"),
    ("repetitive limit inclusive", "fmi_lane.v",
     "size2 > rep_limit",
     "size2 >= rep_limit"),
    ("sentinel left in the T count", "fmi_lane_rank.v",
     "line_base1 - count_g1 - {15'd0, sentinel_below1};",
     "line_base1 - count_g1;"),
    ("first-line error dropped", "fmi_lane.v",
     "wire        step_error  = r6_error || (holding && held_error[r6_context]);",
     "wire        step_error  = r6_error;"),
    ("base read on the second line", "fmi_lane.v",
     "assign base_rd_en   = grant && !second && head_fetch;",
     "assign base_rd_en   = grant && head_fetch;"),
]


def main():
    build = sys.argv[1]
    case = sys.argv[2]
    failures = 0
    for number, (name, source, original, faulty) in enumerate(MUTANTS):
        folder = os.path.join(build, f"mutant{number}")
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for name_of_file in SOURCES + ["fmi_defs.vh"]:
            shutil.copy(os.path.join(RTL, name_of_file), folder)
        path = os.path.join(folder, source)
        text = open(path).read()
        if text.count(original) != 1:
            print(f"mutant {number} ({name}): original text not found once in {source}")
            failures += 1
            continue
        open(path, "w").write(text.replace(original, faulty))

        build_log = subprocess.run(
            ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-O2", f"-I{folder}", "--top-module", "tb_lane", "-Mdir",
             os.path.join(folder, "obj"), os.path.join(HERE, "tb_lane.sv")]
            + [os.path.join(folder, f) for f in SOURCES],
            capture_output=True, text=True)
        binary = os.path.join(folder, "obj", "Vtb_lane")
        if build_log.returncode != 0 or not os.path.exists(binary):
            print(f"mutant {number} ({name}): does not build")
            failures += 1
            continue

        run = subprocess.run([binary, f"+case={case}", "+grant=70", "+seed=11"],
                             capture_output=True, text=True, timeout=600)
        lines = run.stdout.splitlines()
        verdict = [line for line in lines if line.startswith(("PASS", "FAIL"))]
        first_error = next((line for line in lines if line.startswith("ERROR")), "")
        if verdict and verdict[-1].startswith("FAIL"):
            print(f"mutant {number} ({name}): caught, {verdict[-1]}")
            print(f"    {first_error[:150]}")
        else:
            print(f"mutant {number} ({name}): NOT caught ({verdict[-1] if verdict else 'no verdict'})")
            failures += 1

    print("mutants: all caught" if failures == 0 else f"mutants: {failures} not caught")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
