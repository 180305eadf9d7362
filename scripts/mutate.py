#!/usr/bin/env python3
# ============================================================================
# mutate.py : planted faults drawn, applied and checked
# ============================================================================

import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = "tests/cases/mutations/table.txt"
OPERATORS = "tests/cases/mutations/operators.txt"
LPF = "constraints/fmi_pins.lpf"
OUT = "build/mutation"

CANDIDATES = {
    "rtl/fmi_intake.v":    "unit-intake",
    "rtl/fmi_bank.v":      "unit-bank",
    "rtl/fmi_secded.v":    "unit-bank",
    "rtl/fmi_tables.v":    "unit-bank",
    "rtl/fmi_loader.v":    "unit-loader",
    "rtl/fmi_core_regs.v": "unit-loader",
    LPF:                   "pins",
}

CHECKS = {
    "unit-intake": ["make", "-C", "tb/unit/intake", "sim"],
    "unit-bank":   ["sh", "tb/unit/bank/run.sh"],
    "unit-loader": ["sh", "tb/unit/loader/run.sh", "verilator"],
    "pins":        [sys.executable, "scripts/check_pins.py", LPF, "--ports", "{ports}"],
}

COPIED = ["Makefile", "rtl", "tb", "constraints", "scripts", "model", "tests"]
FIELDS = ["id", "seed", "file", "line", "operator", "check", "status", "original", "mutated"]
STANDARDS = ["LVCMOS12", "LVCMOS15", "LVCMOS18", "LVCMOS25", "LVCMOS33"]
CHECK_SECONDS = 150

# Variables that would point a unit script at the working tree instead of
# the copy are removed from the environment of every check.
SCRUBBED = ["BUILD", "RTL", "OUT", "RTL_DIR", "RUN", "MAKEFLAGS", "MAKELEVEL", "MFLAGS"]


# ============================================================================
# Table and operator list
# ============================================================================
def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    return re.sub(r"\\(.)", lambda m: "\t" if m.group(1) == "t" else m.group(1), text)


def read_operators(path):
    operators = {}
    with open(path) as handle:
        for raw in handle:
            if not raw.strip() or raw.startswith("#"):
                continue
            fields = raw.split(None, 2)
            if len(fields) != 3 or fields[1] not in ("verilog", "constraints"):
                sys.exit("mutate: unparsed operator line: %s" % raw.strip())
            operators[fields[0]] = (fields[1], fields[2].strip())
    missing = set(operators) ^ set(MUTATORS)
    if missing:
        sys.exit("mutate: operator list and script disagree on %s" % ", ".join(sorted(missing)))
    return operators


def read_table(path):
    rows = []
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            if not raw.strip() or raw.startswith("#"):
                continue
            fields = raw.rstrip("\n").split("\t")
            if len(fields) != len(FIELDS):
                sys.exit("mutate: %s:%d: unparsed row" % (path, number))
            row = dict(zip(FIELDS, [unescape(field) for field in fields]))
            row["line"] = int(row["line"])
            rows.append(row)
    return rows


TABLE_HEADER = """\
# ============================================================================
# table.txt : planted faults, written by scripts/mutate.py draw
# ============================================================================
# Rows are only ever appended. A row that does not build or whose line is
# gone is marked dropped, and one shown to be equivalent is marked so; both
# stay listed. Fields are separated by tabs, and an empty mutated field
# deletes the line.
# %s
""" % "\t".join(FIELDS)


def append_rows(path, rows):
    fresh = not os.path.exists(path)
    with open(path, "a") as handle:
        if fresh:
            handle.write(TABLE_HEADER)
        for row in rows:
            handle.write("\t".join(escape(str(row[field])) for field in FIELDS) + "\n")


# ============================================================================
# Verilog scanning
# ============================================================================
SKIPPED = re.compile(r"\s*(`|\(\*|\.\w+\s*\(|\)|for\s*\(|(input|output|inout|module|endmodule|"
                     r"function|endfunction|task|endtask|integer|genvar|generate|endgenerate|"
                     r"always|initial|endcase|case|casez|default)\b)")
DECLARATION = re.compile(r"\s*(reg|wire)\b")
PARAMETER = re.compile(r"\s*(localparam|parameter)\b")
SIZED = re.compile(r"(?<![\w$`])(\d+)?'([sS]?)([bBoOdDhH])([0-9a-fA-F_]+)(?![\w'])")
PLAIN = re.compile(r"(?<![\w$'.`])(\d+)(?![\w'.])")
LVALUE = re.compile(r"(?:assign\s+|wire\s+(?:\[[^\]]*\]\s*)?)?"
                    r"(?:[A-Za-z_]\w*(?:\s*\[[^\]]*\])*|\{[^}]*\})\s*(<=|=)(?!=)")
LITERAL = re.compile(r"~?(\d+|\d*'[sS]?[bBoOdDhH][0-9a-fA-F_]+)$")
BASES = {"b": 2, "o": 8, "d": 10, "h": 16}


# lines an operator may touch
def verilog_lines(text):
    in_comment = False
    for number, line in enumerate(text.split("\n"), 1):
        if in_comment:
            if "*/" in line:
                in_comment = False
            continue
        if "/*" in line:
            in_comment = "*/" not in line
            continue
        end = line.find("//")
        end = len(line) if end < 0 else end
        code = line[:end]
        if not code.strip() or '"' in code or "$" in code or SKIPPED.match(code):
            continue
        if DECLARATION.match(code) and not re.search(r"[^=!<>]=[^=]", code):
            continue
        yield number, line, end


def closing(code, start):
    pairs = {"(": ")", "[": "]", "{": "}"}
    stack = []
    for i in range(start, len(code)):
        if code[i] in pairs:
            stack.append(pairs[code[i]])
        elif stack and code[i] == stack[-1]:
            stack.pop()
            if not stack:
                return i
        elif code[i] in ")]}":
            return None
    return None


def depth_map(code, opening, closing_char):
    depth = 0
    levels = []
    for ch in code:
        if ch == closing_char:
            depth -= 1
        levels.append(depth)
        if ch == opening:
            depth += 1
    return levels


# statement after else, if and begin
def statement_start(code):
    i = len(code) - len(code.lstrip())
    while True:
        if re.match(r"(else|begin)\b", code[i:]):
            i += 4 if code.startswith("else", i) else 5
        elif re.match(r"if\s*\(", code[i:]):
            end = closing(code, code.index("(", i))
            if end is None:
                return None
            i = end + 1
        else:
            return i
        i += len(code[i:]) - len(code[i:].lstrip())


def assignment(code):
    start = statement_start(code)
    if start is None or PARAMETER.match(code):
        return None
    match = LVALUE.match(code, start)
    if not match:
        return None
    return match.start(1), match.end(1), match.group(1)


def operand_end(code, i):
    while i < len(code) and code[i] in "~!&|^- ":
        i += 1
    if i >= len(code):
        return None
    if code[i] in "({":
        end = closing(code, i)
        return None if end is None else end + 1
    match = re.match(r"[\w'`]+", code[i:])
    if not match:
        return None
    i += match.end()
    while i < len(code) and code[i] == "[":
        end = closing(code, i)
        if end is None:
            return None
        i = end + 1
    return i


# ============================================================================
# Operators
# ============================================================================
# mutated copies of one line's code
def swap_equality(code):
    flip = {"==": "!=", "!=": "=="}
    return [code[:m.start()] + flip[m.group()] + code[m.end():]
            for m in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", code)]


def invert_relation(code):
    target = assignment(code)
    skip = target[0] if target and target[2] == "<=" else None
    parens = depth_map(code, "(", ")")
    declared = target is not None and target[2] == "=" or PARAMETER.match(code)
    out = []
    i = 0
    while i < len(code):
        pair = code[i:i + 2]
        if pair in ("<<", ">>"):
            i += 3 if code[i + 2:i + 3] in ("<", ">") else 2
            continue
        if pair in ("<=", ">="):
            ambiguous = pair == "<=" and parens[i] == 0 and not declared
            if i != skip and not ambiguous:
                out.append(code[:i] + (">" if pair == "<=" else "<") + code[i + 2:])
            i += 2
            continue
        if code[i] == "<":
            out.append(code[:i] + ">=" + code[i + 1:])
        elif code[i] == ">" and (i == 0 or code[i - 1] not in "-="):
            out.append(code[:i] + "<=" + code[i + 1:])
        i += 1
    return out


def swap_logic(code):
    flip = {"&&": "||", "||": "&&"}
    return [code[:m.start()] + flip[m.group()] + code[m.end():]
            for m in re.finditer(r"&&|\|\|", code)]


def negate_if(code):
    out = []
    for match in re.finditer(r"\bif\s*\(", code):
        start = match.end() - 1
        end = closing(code, start)
        if end is not None:
            out.append(code[:start + 1] + "!(" + code[start + 1:end] + ")" + code[end:])
    return out


def constant_sites(code, step):
    squares = depth_map(code, "[", "]")
    out = []
    for match in SIZED.finditer(code):
        if squares[match.start()] > 0:
            continue
        size, signed, base, digits = match.groups()
        radix = BASES[base.lower()]
        value = int(digits.replace("_", ""), radix) + step
        if value < 0 or (size and value >= 1 << int(size)):
            continue
        if radix == 10:
            text = str(value)
        else:
            width = len(digits.replace("_", ""))
            text = {2: "{:0{w}b}", 8: "{:0{w}o}", 16: "{:0{w}x}"}[radix].format(value, w=width)
            if digits.upper() == digits:
                text = text.upper()
        literal = "%s'%s%s%s" % (size or "", signed, base, text)
        out.append(code[:match.start()] + literal + code[match.end():])
    for match in PLAIN.finditer(code):
        if squares[match.start()] > 0:
            continue
        value = int(match.group(1)) + step
        if value >= 0:
            out.append(code[:match.start()] + str(value) + code[match.end():])
    return out


def stuck(code, value):
    target = assignment(code)
    if target is None or not code.rstrip().endswith(";"):
        return []
    right = code[target[1]:code.rstrip().rindex(";")].strip()
    if not right or LITERAL.match(right):
        return []
    if right.count("(") != right.count(")") or right.count("{") != right.count("}"):
        return []
    return [code[:target[1]] + " " + value + ";" + code[len(code.rstrip()):]]


def drop_term(code):
    out = []
    for i, ch in enumerate(code):
        if ch not in "+-^|&":
            continue
        before = code[i - 1] if i else ""
        after = code[i + 1] if i + 1 < len(code) else ""
        if (ch in "|&" and ch in (before, after)) or after in ":=>" or before == "~" or after == "~":
            continue
        j = i - 1
        while j >= 0 and code[j] == " ":
            j -= 1
        if j < 0 or not (code[j].isalnum() or code[j] in "_])}"):
            continue
        end = operand_end(code, i + 1)
        if end is None:
            continue
        out.append(code[:j + 1] + code[end:])
    return out


# LPF statements
LOCATE = re.compile(r'LOCATE COMP "([^"]+)" SITE "([A-Z0-9]+)";')
IOBUF = re.compile(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+)(.*);')


def move_locate(code, free_balls):
    match = LOCATE.match(code)
    if not match:
        return []
    return [code[:match.start(2)] + ball + code[match.end(2):] for ball in free_balls]


def change_standard(code, _):
    match = IOBUF.match(code)
    if not match:
        return []
    return [code[:match.start(2)] + standard + code[match.end(2):]
            for standard in STANDARDS if standard != match.group(2)]


def drop_frequency(code, _):
    return [""] if code.startswith("FREQUENCY ") else []


def drop_statement(code, _):
    return [""] if LOCATE.match(code) or IOBUF.match(code) else []


MUTATORS = {
    "V01": swap_equality,
    "V02": invert_relation,
    "V03": swap_logic,
    "V04": negate_if,
    "V05": lambda code: constant_sites(code, 1),
    "V06": lambda code: constant_sites(code, -1),
    "V07": lambda code: stuck(code, "0"),
    "V08": lambda code: stuck(code, "~0"),
    "V09": drop_term,
    "C01": move_locate,
    "C02": change_standard,
    "C03": drop_frequency,
    "C04": drop_statement,
}


def free_balls(root, lpf_text):
    sys.path.insert(0, os.path.join(root, "scripts"))
    import check_pins
    balls = check_pins.load_balls("LFE5U-85F", "CABGA554")
    used = {match.group(2) for match in LOCATE.finditer(lpf_text)}
    return sorted(ball for ball in balls if ball not in used)


def sites(root, path, operator):
    with open(os.path.join(root, path)) as handle:
        text = handle.read()
    found = {}
    if path.endswith(".v"):
        for number, line, end in verilog_lines(text):
            variants = [code + line[end:] for code in MUTATORS[operator](line[:end])]
            variants = sorted(set(v for v in variants if v != line))
            if variants:
                found[number] = (line, variants)
    else:
        balls = free_balls(root, text) if operator == "C01" else None
        for number, line in enumerate(text.split("\n"), 1):
            code = line.split("#", 1)[0].strip()
            if code:
                variants = MUTATORS[operator](code, balls)
                if variants:
                    found[number] = (line, variants)
    return found


# ============================================================================
# Draw
# ============================================================================
def draw(args):
    operators = read_operators(os.path.join(ROOT, OPERATORS))
    table = os.path.join(ROOT, args.table)
    rows = read_table(table)
    rng = random.Random(args.seed)
    files = sorted(CANDIDATES)
    if args.file and args.file not in CANDIDATES:
        sys.exit("mutate: %s is not a candidate file" % args.file)

    added = []
    while len(added) < args.count:
        taken = rows + added

        # file
        if args.file:
            path = args.file
        elif not any(row["file"] == LPF for row in taken):
            path = LPF
        else:
            path = rng.choice(files)
        kind = "constraints" if path == LPF else "verilog"
        choices = sorted(op for op, (target, _) in operators.items() if target == kind)

        # operator, line and variant
        row = None
        attempts = 0
        while choices and row is None and attempts < 1000:
            attempts += 1
            operator = rng.choice(choices)
            found = sites(ROOT, path, operator)
            if not found:
                choices.remove(operator)
                continue
            number = rng.choice(sorted(found))
            line, variants = found[number]
            mutated = rng.choice(variants)
            if any(r["file"] == path and r["line"] == number and r["mutated"] == mutated.strip()
                   for r in taken):
                continue
            row = {"id": "M%03d" % (len(taken) + 1), "seed": args.seed, "file": path,
                   "line": number, "operator": operator, "check": CANDIDATES[path],
                   "status": "drawn", "original": line.strip(), "mutated": mutated.strip()}
        if row is None:
            sys.exit("mutate: no operator applies to %s" % path)
        added.append(row)
        print("%s %s:%d %s %s" % (row["id"], path, number, operator, row["check"]))
        print("    - %s" % row["original"])
        print("    + %s" % row["mutated"])

    append_rows(table, added)


# ============================================================================
# Status marks
# ============================================================================
def mark(args):
    table = os.path.join(ROOT, args.table)
    if "\t" in args.reason or not args.reason.strip():
        sys.exit("mutate: the reason must be one line of text")
    with open(table) as handle:
        lines = handle.readlines()
    hits = 0
    for index, raw in enumerate(lines):
        fields = raw.rstrip("\n").split("\t")
        if not raw.startswith("#") and fields[0] == args.id:
            status = "%s: %s" % (args.command, args.reason.strip())
            fields[FIELDS.index("status")] = escape(status)
            lines[index] = "\t".join(fields) + "\n"
            hits += 1
    if hits != 1:
        sys.exit("mutate: no row %s" % args.id)
    with open(table, "w") as handle:
        handle.writelines(lines)
    if args.command == "equivalent":
        print("%s marked equivalent, draw another row for its file with --file" % args.id)
    else:
        print("%s dropped" % args.id)


# ============================================================================
# Run
# ============================================================================
def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    os.makedirs(destination)
    ignore = shutil.ignore_patterns("__pycache__", "*.pyc")
    for name in COPIED:
        source = os.path.join(ROOT, name)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(destination, name), ignore=ignore)
        else:
            shutil.copy2(source, destination)


def execute(command, cwd, log, seconds=CHECK_SECONDS):
    env = {key: value for key, value in os.environ.items() if key not in SCRUBBED}
    env["TMPDIR"] = "/tmp"
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                   env=env, start_new_session=True)
        try:
            return process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            # A hung simulator sits below make or sh, so the whole group goes.
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "timeout"


def first_failure(log):
    with open(log, errors="replace") as handle:
        for line in handle:
            if re.search(r"(^|\s)(FAIL|ERROR)\b", line) and not line.startswith(("grep", "!")):
                return line.strip()[:100]
    return ""


# fmi_top ports, synthesized or stubbed
def make_ports(out):
    synthesized = os.path.join(ROOT, "build/synth/fmi_top.json")
    if os.path.exists(synthesized):
        return synthesized
    with open(os.path.join(ROOT, "rtl/fmi_top.v")) as handle:
        top = handle.read()
    instance = re.search(r"\bfmi_engine\s*#\s*\(.*?\)\s*\w+\s*\((.*?)\);", top, re.S)
    if not instance:
        sys.exit("mutate: no fmi_engine instance in rtl/fmi_top.v")
    names = re.findall(r"\.(\w+)\s*\(", instance.group(1))
    stub = os.path.join(out, "stub_engine.v")
    with open(stub, "w") as handle:
        handle.write("(* blackbox *)\nmodule fmi_engine #(parameter IMAGE = 0) (%s);\n" % ", ".join(names))
        handle.writelines("    inout %s;\n" % name for name in names)
        handle.write("endmodule\n")
    ports = os.path.join(out, "ports.json")
    script = ("read_verilog -Irtl rtl/fmi_top.v rtl/fmi_clocks.v %s; read_verilog -lib +/ecp5/cells_bb.v; "
              "hierarchy -top fmi_top; proc; write_json %s" % (stub, ports))
    if execute(["yosys", "-q", "-p", script], ROOT, os.path.join(out, "ports.log"), 120) != 0:
        sys.exit("mutate: port list failed, see %s/ports.log" % out)
    return ports


def check_command(name, ports):
    return [part.replace("{ports}", ports) for part in CHECKS[name]]


def builds(directory, path, log):
    if not path.endswith(".v"):
        return True
    return execute(["yosys", "-q", "-p", "read_verilog -Irtl %s" % path], directory, log, 120) == 0


def baseline(out, name, ports):
    directory = os.path.join(out, "baseline")
    log = os.path.join(directory, "%s.log" % re.sub(r"[^\w.-]", "_", name))
    if name.startswith("build:"):
        return name, builds(directory, name[6:], log), log
    return name, execute(check_command(name, ports), directory, log) == 0, log


# A row whose line has moved is followed while its text stays unique in the
# file, so edits elsewhere in the file do not retire it.
def locate_line(lines, row):
    index = row["line"] - 1
    if index < len(lines) and lines[index].strip() == row["original"]:
        return index
    matches = [i for i, line in enumerate(lines) if line.strip() == row["original"]]
    return matches[0] if len(matches) == 1 else None


def mutant(out, row, ports):
    directory = os.path.join(out, row["id"])
    copy_tree(directory)
    path = os.path.join(directory, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = locate_line(lines, row)
    if index is None:
        return "line gone", ""
    line = lines[index]
    indent = line[:len(line) - len(line.lstrip())]
    lines[index] = indent + row["mutated"] if row["mutated"] else ""
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    moved = "" if index + 1 == row["line"] else " (now line %d)" % (index + 1)

    if not builds(directory, row["file"], os.path.join(directory, "build.log")):
        return "does not build", moved
    if row["status"].startswith("dropped"):
        return "builds", moved
    log = os.path.join(directory, "check.log")
    code = execute(check_command(row["check"], ports), directory, log)
    if code == 0:
        return "SURVIVED", moved
    if code == "timeout":
        return "caught", moved + " time-out after %d s" % CHECK_SECONDS
    return "caught", moved + " " + first_failure(log)


def run(args):
    operators = read_operators(os.path.join(ROOT, OPERATORS))
    rows = read_table(os.path.join(ROOT, args.table))
    out = os.path.join(ROOT, OUT)
    os.makedirs(out, exist_ok=True)
    ports = os.path.abspath(args.ports) if args.ports else make_ports(out)

    # table rules
    live = [row for row in rows if row["status"] == "drawn"]
    dropped = [row for row in rows if row["status"].startswith("dropped")]
    problems = []
    if len(live) < 3:
        problems.append("table: %d live rows, at least 3 are needed" % len(live))
    if not any(row["file"] == LPF for row in live):
        problems.append("table: no live row in the constraints")
    for position, row in enumerate(rows):
        if row["operator"] not in operators or row["check"] not in CHECKS:
            problems.append("%s: unknown operator %s or check %s" % (row["id"], row["operator"], row["check"]))
        if not row["status"].startswith(("drawn", "equivalent", "dropped")):
            problems.append("%s: unknown status %s" % (row["id"], row["status"]))
        if row["status"].startswith("equivalent"):
            later = [r for r in live if r["file"] == row["file"] and rows.index(r) > position]
            if not later:
                problems.append("%s: equivalent, but no later row was drawn for %s" % (row["id"], row["file"]))

    # The unmutated copy must build and pass every check used, or no
    # verdict on a mutant of it means anything.
    copy_tree(os.path.join(out, "baseline"))
    needed = sorted({row["check"] for row in live} | {"build:" + row["file"] for row in live + dropped})
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        clean = [pool.submit(baseline, out, name, ports) for name in needed]
        pending = {row["id"]: pool.submit(mutant, out, row, ports) for row in live + dropped}
        clean = [future.result() for future in clean]
        verdicts = {key: future.result() for key, future in pending.items()}

    broken = {name for name, passed, _ in clean if not passed}
    for name, passed, log in clean:
        if not passed:
            problems.append("baseline %s fails on the unmutated copy, see %s" % (name, log))

    # verdicts
    passed = 0
    failed = len(problems)
    for row in rows:
        place = "%s:%d" % (row["file"], row["line"])
        if row["id"] in verdicts:
            verdict, note = verdicts[row["id"]]
        else:
            verdict, note = row["status"], ""

        # A dropped row still has to show why it left the table.
        if row in dropped:
            good = None if verdict in ("line gone", "does not build") else False
            verdict = "%s, %s" % (row["status"], "confirmed" if good is None else "but it " + verdict)
        elif row in live:
            if verdict == "caught" and (row["check"] in broken or "build:" + row["file"] in broken):
                verdict = "no verdict, baseline fails"
            good = verdict == "caught"
        else:
            good = None

        if good is not None:
            passed += good
            failed += not good
        print("%-5s %-30s %-4s %-12s %s%s" % (row["id"], place, row["operator"], row["check"],
                                             verdict, note))
    for problem in problems:
        print("FAIL " + problem)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=TABLE)
    commands = parser.add_subparsers(dest="command", required=True)

    drawing = commands.add_parser("draw")
    drawing.add_argument("--count", type=int, required=True)
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--file", help="draw only in this candidate file")

    for name in ("equivalent", "dropped"):
        marking = commands.add_parser(name)
        marking.add_argument("--id", required=True)
        marking.add_argument("--reason", required=True)

    running = commands.add_parser("run")
    running.add_argument("--ports", help="yosys JSON netlist of fmi_top")
    running.add_argument("--jobs", type=int, default=3)

    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
    elif args.command in ("equivalent", "dropped"):
        mark(args)
    else:
        sys.exit(run(args))


if __name__ == "__main__":
    main()
