#!/usr/bin/env python3
# ============================================================================
# mutants.py : broken lane copies that the testbench must reject
# ============================================================================
"""Build each planted fault into a copy of the lane RTL and run the testbench.

Every mutant goes through the runs of `make test` for its image until one
ends in FAIL. A mutant that no run rejects, that does not apply or that does
not build makes the script exit non-zero.

usage: mutants.py BUILD CASES [RTL_DIR]
"""
import concurrent.futures
import os
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
SOURCES = ["fmi_lane.v", "fmi_lane_rank.v", "fmi_lane_fifo.v", "fmi_lane_ram.v"]

# ---------------------------------------------------------------- runs ----
# case and options of each run in `make test`, per image
RUNS = {
    0: [
        ("mixed",    ""),
        ("mixed",    "+grant=50 +handoff=30 +result=40 +seed=3"),
        ("mixed",    "+reset_at=20000 +grant=80 +seed=9"),
        ("mixed",    "+full +seed=4"),
        ("plain",    ""),
        ("plain",    "+grant=60 +handoff=20 +result=30 +seed=5"),
        ("plain",    "+serial"),
        ("exact150", "+rate=95"),
    ],
    1: [
        ("mixed",           "+grant=70 +seed=6"),
        ("reseed_mixed",    ""),
        ("reseed_mixed",    "+grant=50 +handoff=30 +result=40 +seed=3"),
        ("reseed_mixed",    "+full +seed=4"),
        ("reseed_repeats",  ""),
        ("reseed_repeats",  "+grant=60 +handoff=20 +result=30 +seed=5"),
        ("reseed_repeats",  "+full +seed=8"),
        ("reseed_repeats",  "+serial"),
        ("reseed_repeats",  "+reset_at=15000 +grant=80 +seed=9"),
        ("reseed_rate",     "+rate=70"),
        ("reseed_exact150", "+rate=95"),
        ("reseed_sweep",    "+serial +sweep=23"),
        ("reseed_sweep",    "+sweep=61 +grant=90 +seed=12"),
    ],
}

# ---------------------------------------------------------------- faults ----
# name, file, original text, faulty text, RESEED of the build
MUTANTS = [
    ("bottom offset one short", "fmi_lane.v",
     "{1'b0, d1_bottom_less[4:0]} + 6'd1;",
     "{1'b0, d1_bottom_less[4:0]};", 0),
    ("seed 2 captured a step late", "fmi_lane.v",
     "d1_at_mark       <= d0_position == d0_mark;",
     "d1_at_mark       <= d0_position == d0_mark - 8'd1;", 0),
    ("repetitive limit inclusive", "fmi_lane.v",
     "size2 > rep_limit",
     "size2 >= rep_limit", 0),
    ("sentinel left in the T count", "fmi_lane_rank.v",
     "line_base1 - count_g1 - {15'd0, sentinel_below1};",
     "line_base1 - count_g1;", 0),
    ("first-line error dropped", "fmi_lane.v",
     "wire        step_error  = r6_error || (holding && held_error[r6_context]);",
     "wire        step_error  = r6_error;", 0),
    ("base read on the second line", "fmi_lane.v",
     "assign base_rd_en   = grant && !second && head_fetch;",
     "assign base_rd_en   = grant && head_fetch;", 0),

    # retry path
    ("seed 1 candidate on seed 0's REP bit", "fmi_lane.v",
     "wire        candidate1 = retries != 3'd0 && out_status[11];",
     "wire        candidate1 = retries != 3'd0 && out_status[7];", 1),
    ("seed 2 blocked by seed 0", "fmi_lane.v",
     "wire [2:0]  final2     = candidate2 && code_s1 == SEED_N ? BLOCKED : outcome2;",
     "wire [2:0]  final2     = candidate2 && code_s0 == SEED_N ? BLOCKED : outcome2;", 1),
    ("narrowed only below the limit", "fmi_lane.v",
     "else if (retried_size <= rep_limit)",
     "else if (retried_size < rep_limit)", 1),
    ("count of the other seed", "fmi_lane.v",
     "(ended_seed ? state_read[15:13] : state_read[9:7]) + 3'd1;",
     "(ended_seed ? state_read[9:7] : state_read[15:13]) + 3'd1;", 1),
    ("four bases per retry", "fmi_lane.v",
     "wire [7:0]  extension = {3'd0, count, 2'b00} + {5'd0, count};",
     "wire [7:0]  extension = {3'd0, count, 2'b00};", 1),
    ("seed 2 e from seed 1's count", "fmi_lane.v",
     "wire [4:0] extension2 = {count2, 2'b00} + {2'b00, count2};",
     "wire [4:0] extension2 = {count2, 2'b00} + {2'b00, count1};", 1),
    ("first symbol of the other seed", "fmi_lane.v",
     "due1 ? base_seed1 : base_seed2,",
     "due1 ? base_seed2 : base_seed1,", 1),
    ("later retries take the record's symbol", "fmi_lane.v",
     "count != 3'd0,",
     "1'b0,", 1),
    ("no fetch below a retry's stop", "fmi_lane.v",
     "d1_fetch         <= d0_retry || d0_position != d0_stop + 8'd1;",
     "d1_fetch         <= d0_position != d0_stop + 8'd1;", 1),
    ("failed retry written to the reseed store", "fmi_lane.v",
     "write_valid <= d1_valid && d1_retry && seed_end && code == SEED_FOUND;",
     "write_valid <= d1_valid && d1_retry && seed_end;", 1),
    ("original search written to the reseed store", "fmi_lane.v",
     "write_valid <= d1_valid && d1_retry && seed_end && code == SEED_FOUND;",
     "write_valid <= d1_valid && seed_end && code == SEED_FOUND;", 1),
    ("retry event for seed 2 only", "fmi_lane.v",
     "ev_retry_reg <= start_take && adm2_retry;",
     "ev_retry_reg <= start_take && adm2_seed;", 1),
    ("retry writes the interval store", "fmi_lane.v",
     "push           = !seed_end;\n                    interval_write = 1'b0;",
     "push           = !seed_end;", 1),
    ("retry writes the record store", "fmi_lane.v",
     ".write_enable  (accept),\n                .write_address (free_id),\n"
     "                .write_data    (record_write[RECORD_WIDTH-1:0]),",
     ".write_enable  (accept || retry_move),\n"
     "                .write_address (accept ? free_id : retry_context),\n"
     "                .write_data    (record_write[RECORD_WIDTH-1:0]),", 1),
    ("retry register cleared at the start, not at adm2", "fmi_lane.v",
     "else if (retry_move)\n                        pending <= 1'b0;",
     "else if (start_take && adm2_retry)\n                        pending <= 1'b0;", 1),
    # Only the retry start bound can see this one, because the extra stage
    # changes no result and no count.
    ("retry register one stage late", "fmi_lane.v",
     "assign retry_load = out_state == OUT_DECIDE && retry_due && !pending;\n\n"
     "                always @(posedge clk)\n"
     "                    if (rst)\n"
     "                        pending <= 1'b0;\n"
     "                    else if (retry_load)\n",
     "reg load_late;\n\n"
     "                always @(posedge clk)\n"
     "                    load_late <= !rst && retry_load;\n\n"
     "                assign retry_load = out_state == OUT_DECIDE && retry_due && !pending && !load_late;\n\n"
     "                always @(posedge clk)\n"
     "                    if (rst)\n"
     "                        pending <= 1'b0;\n"
     "                    else if (load_late)\n", 1),
]


def run_mutant(number, mutant, build, cases, rtl):
    name, source, original, faulty, reseed = mutant
    label = f"mutant {number} ({name})"
    folder = os.path.join(build, f"mutant{number}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for name_of_file in SOURCES + ["fmi_defs.vh"]:
        shutil.copy(os.path.join(rtl, name_of_file), folder)
    path = os.path.join(folder, source)
    text = open(path).read()
    if text.count(original) != 1:
        return False, [f"{label}: original text not found once in {source}"]
    open(path, "w").write(text.replace(original, faulty))

    build_log = subprocess.run(
        ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-O2", f"-I{folder}", "--top-module", "tb_lane", f"-GRESEED={reseed}", "-Mdir",
         os.path.join(folder, "obj"), os.path.join(HERE, "tb_lane.sv")]
        + [os.path.join(folder, f) for f in SOURCES],
        capture_output=True, text=True)
    binary = os.path.join(folder, "obj", "Vtb_lane")
    if build_log.returncode != 0 or not os.path.exists(binary):
        return False, [f"{label}: does not build"]

    # first run that rejects it
    for case, options in RUNS[reseed]:
        command = [binary, f"+case={os.path.join(cases, case)}"] + options.split()
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=900)
            lines = run.stdout.splitlines()
        except subprocess.TimeoutExpired:
            lines = []
        verdict = [line for line in lines if line.startswith(("PASS", "FAIL"))]
        if verdict and verdict[-1].startswith("FAIL"):
            first_error = next((line for line in lines if line.startswith("ERROR")), "")
            return True, [f"{label}: caught by {case} {options}".rstrip() + f", {verdict[-1]}",
                          f"    {first_error[:150]}"]
        if not verdict or not verdict[-1].startswith("PASS"):
            return False, [f"{label}: no verdict from {case} {options}".rstrip()]
    return False, [f"{label}: NOT caught by {len(RUNS[reseed])} runs"]


def main():
    build, cases = sys.argv[1:3]
    rtl = sys.argv[3] if len(sys.argv) > 3 else os.path.join(ROOT, "rtl")
    start = time.time()
    # MUTANT_JOBS at a time, as the other units' sets run beside this one
    workers = max(1, min(len(MUTANTS), int(os.environ.get("MUTANT_JOBS") or
                                            os.cpu_count() or 1)))
    with concurrent.futures.ThreadPoolExecutor(workers) as pool:
        jobs = [pool.submit(run_mutant, number, mutant, build, cases, rtl)
                for number, mutant in enumerate(MUTANTS)]
        outcomes = [job.result() for job in jobs]

    failures = 0
    for caught, lines in outcomes:
        print("\n".join(lines))
        failures += 0 if caught else 1
    print(f"mutants: {len(MUTANTS)} in {time.time() - start:.0f} s, "
          + ("all caught" if failures == 0 else f"{failures} not caught"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
