#!/usr/bin/env python3
# ============================================================================
# check_pins_cases.py : the pin check must reject each bad plan
# ============================================================================

import argparse
import os
import subprocess
import sys


def mutate(lines, port, replacement):
    kind = replacement.split()[0] if replacement else None
    out = []
    for line in lines:
        quoted = '"%s"' % port
        if quoted in line and (kind is None or line.startswith(kind)):
            if replacement:
                out.append(replacement + "\n")
            continue
        out.append(line)
    return out


def run_check(lpf, ports):
    result = subprocess.run([sys.executable, "scripts/check_pins.py", lpf, "--ports", ports],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True)
    parser.add_argument("--lpf", default="constraints/fmi_pins.lpf")
    parser.add_argument("--cases", default="tests/cases/pins/mutations.txt")
    parser.add_argument("--out", default="build/pins")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    with open(args.lpf) as handle:
        good = handle.readlines()

    code, text = run_check(args.lpf, args.ports)
    if code != 0:
        print(text)
        sys.exit("check_pins_cases: the committed plan fails its own check")

    failures = 0
    count = 0
    with open(args.cases) as handle:
        for raw in handle:
            if not raw.strip() or raw.startswith("#"):
                continue
            fields = [field.strip() for field in raw.split("|")]
            if len(fields) != 3:
                sys.exit("check_pins_cases: unparsed case line: %s" % raw.strip())
            port, replacement, reason = fields
            count += 1
            path = os.path.join(args.out, "case_%02d.lpf" % count)
            with open(path, "w") as handle_out:
                handle_out.writelines(mutate(good, port, replacement))
            code, text = run_check(path, args.ports)
            verdict = "rejected" if code == 1 else "ACCEPTED"
            print("check_pins_cases: case %d (%s) %s" % (count, reason, verdict))
            if code != 1:
                failures += 1
                print(text)
    if count == 0:
        sys.exit("check_pins_cases: no cases read")
    print("%d passed, %d failed" % (count - failures, failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
