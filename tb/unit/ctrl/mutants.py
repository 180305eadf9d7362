#!/usr/bin/env python3
# ============================================================================
# mutants.py : planted faults that the control testbenches must catch
# ============================================================================
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
RTL = os.path.normpath(os.path.join(HERE, "..", "..", "..", "rtl"))
BUILD = os.path.normpath(sys.argv[1] if len(sys.argv) > 1 else
                         os.path.join(HERE, "..", "..", "..", "build", "ctrl", "mutants"))

MUTANTS = [
    ("bridge_sequence_in_core_reset", "fmi_reg_bridge.v", [
        ("always @(posedge clk_core or posedge rst_core_global) begin\n        if (rst_core_global) begin\n            core_state   <= K_PRIME;",
         "always @(posedge clk_core or posedge rst_core) begin\n        if (rst_core) begin\n            core_state   <= K_IDLE;"),
    ]),
    ("boot_attempt_per_confirmed_boot", "fmi_boot.v", [
        ("if (header_valid && crc_good && confirmed) begin\n                        state <= S_RELEASE;",
         "if (header_valid && crc_good && confirmed && attempts < LIMIT) begin\n                        state <= S_MARK;"),
    ]),
    ("qspi_no_golden_guard", "fmi_qspi.v", [
        ("wire        allowed = address >= GOLDEN_END && address < FLASH_END;",
         "wire        allowed = address < FLASH_END;"),
    ]),
    ("monitor_no_stable_time", "fmi_monitor.v", [
        ("assign rxc_stable  = present_count == STABLE;",
         "assign rxc_stable  = rxc_present;"),
    ]),
    ("boot_no_busy_poll", "fmi_boot.v", [
        ("if (!host_flash_active)\n                        state <= S_READY;",
         "if (!host_flash_active)\n                        state <= next_after_claim;"),
    ]),
    ("command_ready_in_reset", "fmi_ctrl.v", [
        ("assign cmd_ready     = receiving && !rst_ctrl;",
         "assign cmd_ready     = receiving;"),
    ]),
]


def main():
    caught = 0
    for name, target, edits in MUTANTS:
        rtl = os.path.join(BUILD, name, "rtl")
        shutil.rmtree(os.path.join(BUILD, name), ignore_errors=True)
        shutil.copytree(RTL, rtl)
        path = os.path.join(rtl, target)
        with open(path) as handle:
            text = handle.read()
        for old, new in edits:
            if text.count(old) != 1:
                print(f"{name}: edit does not apply, the mutant is void")
                return 2
            text = text.replace(old, new)
        with open(path, "w") as handle:
            handle.write(text)

        run = subprocess.run([os.path.join(HERE, "run.sh"), rtl, os.path.join(BUILD, name)],
                             capture_output=True, text=True,
                             env=dict(os.environ, SIMULATORS="icarus"))
        # a mutant counts as caught by the benches, not by lint
        failures = [line for line in run.stdout.splitlines()
                    if "FAIL" in line and not line.startswith("lint")]
        if run.returncode != 0 and failures:
            caught += 1
            print(f"{name}: caught ({len(failures)} failing lines)")
            for line in failures[:4]:
                print("    " + line.strip())
        else:
            print(f"{name}: NOT caught")
    print(f"{caught} of {len(MUTANTS)} mutants caught")
    return 0 if caught == len(MUTANTS) else 1


if __name__ == "__main__":
    sys.exit(main())
