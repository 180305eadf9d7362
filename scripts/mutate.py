#!/usr/bin/env python3
# ============================================================================
# mutate.py : planted faults drawn, applied and checked
# ============================================================================

import argparse
import fnmatch
import glob
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = "tests/cases/mutations/table.txt"
OPERATORS = "tests/cases/mutations/operators.txt"
LPF = "constraints/fmi_pins.lpf"
OUT = "build/mutation"
TOP_CASES = "tests/cases/top"
LENGTHS = "tests/cases/mutations/lengths.json"

# ============================================================================
# Candidate files and checks
# ============================================================================
# Each area names the check that judges its rows. Top-level cases come from
# the CI set of their level. Stages joined by "+" run in order, and the
# first that fails catches the row. A core unit is judged by the core
# testbench and then by its unit testbench, which alone checks some timing
# (the result flush timer, for one). A pin-side unit is judged by its unit
# testbench first, because one pin-level case costs more than all of it.
AREAS = {
    # area          check
    "intake":       "sim-core:short_frames,n_and_invalid,lengths,core_reset+unit-intake",
    "bank":         "sim-core:load_mixed,ecc_double,address_faults,stalls+unit-bank",
    "lanes":        "sim-core:load_mixed,stalls,ecc_double,rep_limit+unit-lane",
    "result":       "sim-core:stalls,occupancy,core_reset,short_frames+unit-result",
    "loader":       "sim-core:load_mid_traffic,registers,invalid_index,settings_close+unit-loader",
    "core":         "sim-core:load_mixed,global_reset,stalls,ecc_single",
    "ethernet":     "unit-eth+sim-top:pin_errors",
    "crossings":    "unit-eth+sim-top:crc_errors",
    "ctrl":         "unit-ctrl+sim-top:link_down",
    "reset":        "unit-ctrl+sim-top:ctrl_unlock",
    "engine":       "sim-top:load_mixed",
    "clocks":       "unit-bank",
    "constraints":  "pins",
    "flow":         "flow-checks",
}

# Every rtl/*.v file must match exactly one pattern, so that a new file
# stops the draw until it is given an area.
FILES = [
    # pattern                        area          check if not the area's
    ("rtl/fmi_intake*.v",            "intake",     None),
    ("rtl/fmi_bank.v",               "bank",       None),
    ("rtl/fmi_sram_io.v",            "bank",       None),
    ("rtl/fmi_secded.v",             "bank",       None),
    ("rtl/fmi_tables.v",             "bank",       None),
    ("rtl/fmi_lane*.v",              "lanes",      None),
    ("rtl/fmi_result.v",             "result",     None),
    ("rtl/fmi_loader.v",             "loader",     None),
    ("rtl/fmi_core_regs.v",          "loader",     None),
    ("rtl/fmi_core.v",               "core",       None),
    ("rtl/fmi_half.v",               "core",       None),
    ("rtl/fmi_eth*.v",               "ethernet",   None),
    ("rtl/fmi_frame_fifo.v",         "ethernet",   None),
    ("rtl/fmi_crc32.v",              "ethernet",   None),
    ("rtl/fmi_rgmii_*.v",            "ethernet",   None),
    ("rtl/fmi_rx_train.v",           "ethernet",   None),
    ("rtl/fmi_cdc_*.v",              "crossings",  None),
    ("rtl/fmi_ctrl.v",               "ctrl",       None),
    ("rtl/fmi_reg_bridge.v",         "ctrl",       None),
    ("rtl/fmi_mdio.v",               "ctrl",       None),
    ("rtl/fmi_qspi.v",               "ctrl",       None),
    ("rtl/fmi_boot.v",               "ctrl",       None),
    ("rtl/fmi_monitor.v",            "ctrl",       None),
    ("rtl/fmi_reset.v",              "reset",      None),
    ("rtl/fmi_engine.v",             "engine",     None),
    ("rtl/fmi_clocks.v",             "clocks",     None),
    (LPF,                            "constraints", None),
    ("scripts/check_crossings.py",   "flow",       "flow-checks:crossings"),
    ("scripts/check_io_timing.py",   "flow",       "flow-checks:io_timing"),
    ("scripts/check_rx_timing.py",   "flow",       "flow-checks:rx_timing"),
    ("scripts/check_sram_timing.py", "flow",       "flow-checks:sram_timing"),
    ("scripts/check_same_pins.py",   "flow",       "flow-checks:same_pins"),
]

# No CI check judges these, so no row is drawn in them. Their faults go
# to the known issues with the reasons below.
EXCLUDED = [
    # file                   lines               reason
    ("rtl/fmi_top.v",        None,               "device wrapper, simulated by no CI testbench"),
    ("rtl/fmi_engine.v",     r"\s*parameter\b",  "parameter defaults, shortened in every simulation"),
    ("rtl/fmi_cdc_sync.v",   None,               "synthesized branch, replaced by the skew model in simulation"),
    ("scripts/floorplan.py", None,               "region placement, read by no CI check"),
    ("scripts/pnr.sh",       None,               "place and route options, read by no CI check"),
]
UNSIMULATED = {"ifdef FMI_CDC_SKEW"}

PINS = ("{python} scripts/check_pins.py %s --ports {ports} && "
        "{python} scripts/check_pins_cases.py --ports {ports}" % LPF)

# A check's limit must outlast the watchdog of its testbench, so that a
# hung mutant is reported by the bench. tb_core and tb_top stop a case at
# three times its length measured on the unmutated copy (lengths.json,
# written by the lengths command), or at 4,000,000 core cycles when it is
# not listed. The result unit script kills a case after 1,800 s, so its
# limit is shorter and that kill is never a catch. The limits are five to
# ten times the longest clean run seen with make test's other stages beside
# them (unit-loader 87 s, unit-bank 171 s, unit-lane 175 s), so that a slower
# machine does not turn a caught mutant into a time-out.
CHECKS = {
    # name           command                                                 seconds
    "unit-intake":   (["make", "-C", "tb/unit/intake", "sim"],                   900),
    "unit-bank":     (["sh", "tb/unit/bank/run.sh"],                            1800),
    "unit-loader":   (["sh", "tb/unit/loader/run.sh", "verilator"],              900),
    "unit-lane":     (["make", "-C", "tb/unit/lane", "test"],                   1500),
    "unit-result":   (["bash", "tb/unit/result/run.sh", "icarus"],              1500),
    "unit-eth":      (["make", "-C", "tb/unit/eth", "sim", "cdc"],              1200),
    "unit-ctrl":     (["env", "SIMULATORS=icarus", "sh", "tb/unit/ctrl/run.sh"], 1500),
    "pins":          (["sh", "-c", PINS],                                        120),
    "sim-core":      (["{python}", "tb/top/run.py", "--level", "core", "--sim", "verilator",
                       "--build", "build/verif", "--jobs", "{jobs}", "--lengths", LENGTHS], 1500),
    "sim-top":       (["{python}", "tb/top/run.py", "--level", "top", "--sim", "verilator",
                       "--build", "build/verif", "--jobs", "{jobs}", "--lengths", LENGTHS], 1500),
    "flow-checks":   (["make", "flow-checks"],                                   300),
}
FLOW_CHECKS = ["crossings", "io_timing", "rx_timing", "sram_timing", "same_pins"]

# longest first, so that the slow rows do not trail the run
COST = {"sim-top": 5, "unit-bank": 4, "sim-core": 3, "unit-lane": 2, "unit-result": 2,
        "unit-eth": 2, "unit-loader": 2}

COPIED = ["Makefile", "rtl", "tb", "constraints", "scripts", "model", "tests"]
FIELDS = ["id", "seed", "file", "line", "operator", "check", "status", "original", "mutated"]
KINDS = ("verilog", "constraints", "flow")
STANDARDS = ["LVCMOS12", "LVCMOS15", "LVCMOS18", "LVCMOS25", "LVCMOS33"]
LINT = ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timing",
        "-Wno-DECLFILENAME", "-Wno-MULTITOP", "-Irtl", "--top-module", "fmi_top", "tb/lint.vlt",
        "tb/prims/ecp5_sim.v", "tb/prims/ecp5_dp16kd_sim.v"]

# Variables that would point a check at the working tree instead of the
# copy are removed from the environment of every check.
SCRUBBED = ["BUILD", "RTL", "OUT", "RTL_DIR", "RUN", "VRUN", "VERIF_BUILD", "CASES", "SIM_JOBS",
            "SIM_TOOL", "SIMULATORS", "JSON", "SEED", "SEEDS", "MAKEFLAGS", "MAKELEVEL", "MFLAGS",
            "PYTHONPATH"]


def stages(check):
    return check.split("+")


def check_parts(stage):
    name, _, cases = stage.partition(":")
    return name, [case for case in cases.split(",") if case]


def area_of(path):
    found = [(area, check) for pattern, area, check in FILES
             if fnmatch.fnmatch(path, pattern)]
    if len(found) != 1:
        return None, None
    area, check = found[0]
    return area, check or AREAS[area]


# The synchronizer is left out by its condition, not by name.
def excluded_file(path):
    return any(path == name and lines is None for name, lines, _ in EXCLUDED
               if name != "rtl/fmi_cdc_sync.v")


def excluded_line(path, code):
    return any(path == name and lines and re.match(lines, code) for name, lines, _ in EXCLUDED)


def candidates(root):
    files = sorted(os.path.relpath(path, root) for path in glob.glob(os.path.join(root, "rtl", "*.v")))
    files = [path for path in files if not excluded_file(path)]
    files += [pattern for pattern, _, _ in FILES if "*" not in pattern and not pattern.startswith("rtl/")]
    missing = [path for path in files if not os.path.exists(os.path.join(root, path))]
    unplaced = [path for path in files if area_of(path)[0] is None]
    if missing or unplaced:
        sys.exit("mutate: candidate files missing (%s) or in no single area (%s)"
                 % (", ".join(missing) or "none", ", ".join(unplaced) or "none"))
    return files


def kind_of(path):
    if path == LPF:
        return "constraints"
    return "verilog" if path.endswith(".v") else "flow"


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
            if len(fields) != 3 or fields[1] not in KINDS:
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
            try:
                row["line"] = int(row["line"])
            except ValueError:
                sys.exit("mutate: %s:%d: line is not a number" % (path, number))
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
#
# No row is drawn in these, because no CI check judges them:
%s#
# %s
""" % ("".join("#   %-22s %s\n" % (name, reason) for name, _, reason in EXCLUDED), "\t".join(FIELDS))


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
DECLARATION = re.compile(r"\s*(reg|wire|real|realtime|time)\b")
PARAMETER = re.compile(r"\s*(localparam|parameter)\b")
SIZED = re.compile(r"(?<![\w$`])(\d+)?'([sS]?)([bBoOdDhH])([0-9a-fA-F_]+)(?![\w'])")
PLAIN = re.compile(r"(?<![\w$'.`])(\d+)(?![\w'.])")
LVALUE = re.compile(r"(?:assign\s+|wire\s+(?:\[[^\]]*\]\s*)?)?"
                    r"(?:[A-Za-z_]\w*(?:\s*\[[^\]]*\])*|\{[^}]*\})\s*(<=|=)(?!=)")
LITERAL = re.compile(r"~?(\d+|\d*'[sS]?[bBoOdDhH][0-9a-fA-F_]+)$")
BASES = {"b": 2, "o": 8, "d": 10, "h": 16}


# Code under these conditions exists only in simulation (checks and the
# synchronizer model), so it is no part of the design. The other branch of
# an unsimulated condition is never run by a testbench.
SIMULATION_ONLY = {"ifndef SYNTHESIS", "ifdef FMI_CDC_SKEW"}


# lines an operator may touch
def verilog_lines(text):
    in_comment = False
    conditions = []
    for number, line in enumerate(text.split("\n"), 1):
        if in_comment:
            if "*/" in line:
                in_comment = False
            continue
        if "/*" in line:
            in_comment = "*/" not in line
            continue
        directive = re.match(r"\s*`(ifdef|ifndef|else|endif)\b\s*(\w*)", line)
        if directive:
            word, name = directive.groups()
            if word in ("ifdef", "ifndef"):
                conditions.append(("%s %s" % (word, name) in SIMULATION_ONLY,
                                   "%s %s" % (word, name) in UNSIMULATED))
            elif word == "else" and conditions:
                conditions[-1] = (conditions[-1][1], False)
            elif conditions:
                conditions.pop()
            continue
        if any(skipped for skipped, _ in conditions):
            continue
        end = line.find("//")
        end = len(line) if end < 0 else end
        code = line[:end]
        if not code.strip() or '"' in code or "$" in code or SKIPPED.match(code):
            continue
        if DECLARATION.match(code) and not re.search(r"[^=!<>]=[^=]", code):
            continue
        yield number, line, end, code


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
    match = re.match(r"[\w'`.]+", code[i:])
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
# Python and shell scanning
# ============================================================================
# String contents are blanked with underscores, so that an operator never
# edits a message or a pattern and a quoted word stays one word.
def blank_strings(line):
    out = list(line)
    quote = None
    i = 0
    while i < len(line):
        ch = line[i]
        if quote:
            if ch == "\\":
                out[i] = "_"
                if i + 1 < len(line):
                    out[i + 1] = "_"
                i += 2
                continue
            if ch == quote:
                quote = None
            else:
                out[i] = "_"
        elif ch in "\"'":
            quote = ch
        i += 1
    return "".join(out)


FIGURE = re.compile(r"[A-Z][A-Z0-9_]*\s*=[^=]")
HARNESS = ("self_test", "main")


# Yields the code lines of a Python flow script inside its functions and
# module-level figures, leaving out the self-test and the command line.
def python_lines(text):
    function = None
    docstring = False
    depth = 0
    for number, line in enumerate(text.split("\n"), 1):
        stripped = line.strip()
        if docstring:
            docstring = '"""' not in stripped
            continue
        if stripped.startswith('"""'):
            docstring = stripped.count('"""') == 1
            continue
        masked = blank_strings(line)
        end = masked.find("#")
        end = len(line) if end < 0 else end
        code = masked[:end]
        if not code.strip():
            continue
        figure = depth > 0
        if line[0] not in " \t" and not figure:
            match = re.match(r"def\s+(\w+)", line)
            function = match.group(1) if match else None
            figure = FIGURE.match(code) is not None
            if not figure:
                continue
        if figure:
            depth = max(0, depth + code.count("(") + code.count("[") + code.count("{")
                        - code.count(")") - code.count("]") - code.count("}"))
        if function in HARNESS:
            continue
        yield number, line, end, code, figure


def shell_lines(text):
    for number, line in enumerate(text.split("\n"), 1):
        if line.lstrip().startswith("#") or not line.strip():
            continue
        masked = blank_strings(line)
        end = masked.find(" #")
        end = len(line) if end < 0 else end
        yield number, line, end, masked[:end], False


# ============================================================================
# Operators
# ============================================================================
# Each operator takes one line's code (strings blanked outside Verilog) and
# returns the edits it can make as (start, end, replacement), or as (start,
# end, prefix, suffix) to wrap the original text of that span.
def swap_equality(code):
    flip = {"==": "!=", "!=": "=="}
    return [(m.start(), m.end(), flip[m.group()])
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
                out.append((i, i + 2, ">" if pair == "<=" else "<"))
            i += 2
            continue
        if code[i] == "<":
            out.append((i, i + 1, ">="))
        elif code[i] == ">" and (i == 0 or code[i - 1] not in "-="):
            out.append((i, i + 1, "<="))
        i += 1
    return out


def swap_logic(code):
    flip = {"&&": "||", "||": "&&"}
    return [(m.start(), m.end(), flip[m.group()]) for m in re.finditer(r"&&|\|\|", code)]


def negate_if(code):
    out = []
    for match in re.finditer(r"\bif\s*\(", code):
        start = match.end() - 1
        end = closing(code, start)
        if end is not None:
            out.append((start + 1, end, "!(", ")"))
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
        out.append((match.start(), match.end(), "%s'%s%s%s" % (size or "", signed, base, text)))
    for match in PLAIN.finditer(code):
        if squares[match.start()] > 0:
            continue
        value = int(match.group(1)) + step
        if value >= 0:
            out.append((match.start(), match.end(), str(value)))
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
    return [(target[1], len(code.rstrip()), " " + value + ";")]


def drop_term(code, characters="+-^|&"):
    out = []
    for i, ch in enumerate(code):
        if ch not in characters:
            continue
        before = code[i - 1] if i else ""
        after = code[i + 1] if i + 1 < len(code) else ""
        if (ch in "|&" and ch in (before, after)) or after in ":=>*" or before in "~*" or after == "~":
            continue
        j = i - 1
        while j >= 0 and code[j] == " ":
            j -= 1
        if j < 0 or not (code[j].isalnum() or code[j] in "_])}"):
            continue
        end = operand_end(code, i + 1)
        if end is None:
            continue
        out.append((j + 1, end, ""))
    return out


# LPF statements, whole lines
LOCATE = re.compile(r'LOCATE COMP "([^"]+)" SITE "([A-Z0-9]+)";')
IOBUF = re.compile(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+)(.*);')
FREQUENCY = re.compile(r'FREQUENCY (?:PORT|NET) "[^"]+" ([\d.]+) MHZ;')


def move_locate(code, free_balls):
    match = LOCATE.match(code)
    if not match:
        return []
    return [(match.start(2), match.end(2), ball) for ball in free_balls]


def change_standard(code, _):
    match = IOBUF.match(code)
    if not match:
        return []
    return [(match.start(2), match.end(2), standard)
            for standard in STANDARDS if standard != match.group(2)]


def drop_frequency(code, _):
    return [(0, len(code), "")] if code.startswith("FREQUENCY ") else []


def drop_statement(code, _):
    return [(0, len(code), "")] if LOCATE.match(code) or IOBUF.match(code) else []


def scale_frequency(code, _):
    match = FREQUENCY.match(code)
    if not match:
        return []
    value = float(match.group(1))
    return [(match.start(1), match.end(1), "%g" % (value * factor)) for factor in (2, 0.5)]


# flow scripts, Python and shell
NUMBER = re.compile(r"(?<![\w.])(\d+\.\d+|\d+)(?![\w.])")
RELATIONS = {"<": ">=", ">=": "<", ">": "<=", "<=": ">", "==": "!=", "!=": "=="}
SHELL_RELATIONS = {"-eq": "-ne", "-ne": "-eq", "-lt": "-ge", "-ge": "-lt", "-gt": "-le", "-le": "-gt"}


def scale_figure(code, figure, factor):
    if not figure:
        return []
    out = []
    for match in NUMBER.finditer(code):
        text = match.group(1)
        if "." in text:
            value = float(text) * factor
            decimals = len(text.split(".")[1])
            scaled = "%.*f" % (decimals, value)
            if float(scaled) != value:
                scaled = repr(value)
        else:
            scaled = str(int(text) * 2 if factor > 1 else int(text) // 2)
        if float(scaled) != float(text):
            out.append((match.start(), match.end(), scaled))
    return out


def invert_comparison(code, figure, shell):
    if shell:
        return [(m.start(), m.end(), SHELL_RELATIONS[m.group()])
                for m in re.finditer(r"(?<![\w-])-(eq|ne|lt|ge|gt|le)\b", code)]
    return [(m.start(), m.end(), RELATIONS[m.group()])
            for m in re.finditer(r"(?<![<>=!-])(<=|>=|==|!=|<|>)(?![<>=])", code)]


def swap_connective(code, shell):
    if shell:
        return swap_logic(code)
    flip = {"and": "or", "or": "and"}
    return [(m.start(), m.end(), flip[m.group()]) for m in re.finditer(r"\b(and|or)\b", code)]


def drop_figure_term(code, figure):
    return drop_term(code, "+-") if figure else []


def drop_option(code, shell):
    if not shell:
        return []
    out = []
    for match in re.finditer(r"(?<!\S)--[\w-]+(\s+(?!-|\\)\S+)?", code):
        end = match.end()
        while end < len(code) and code[end] == " " and code[end + 1:end + 2] != "\\":
            end += 1
        out.append((match.start(), end, ""))
    return out


def negate_condition(code, shell):
    if shell:
        match = re.match(r"(\s*(?:el)?if\s+)(\[)", code)
        return [(match.start(2), match.start(2), "! ")] if match else []
    match = re.match(r"\s*(?:el)?if\s+(.*):\s*$", code)
    if not match:
        return []
    return [(match.start(1), match.end(1), "not (", ")")]


MUTATORS = {
    "V01": lambda code, site: swap_equality(code),
    "V02": lambda code, site: invert_relation(code),
    "V03": lambda code, site: swap_logic(code),
    "V04": lambda code, site: negate_if(code),
    "V05": lambda code, site: constant_sites(code, 1),
    "V06": lambda code, site: constant_sites(code, -1),
    "V07": lambda code, site: stuck(code, "0"),
    "V08": lambda code, site: stuck(code, "~0"),
    "V09": lambda code, site: drop_term(code),
    "C01": lambda code, site: move_locate(code, site["balls"]),
    "C02": lambda code, site: change_standard(code, None),
    "C03": lambda code, site: drop_frequency(code, None),
    "C04": lambda code, site: drop_statement(code, None),
    "C05": lambda code, site: scale_frequency(code, None),
    "F01": lambda code, site: scale_figure(code, site["figure"], 2),
    "F02": lambda code, site: scale_figure(code, site["figure"], 0.5),
    "F03": lambda code, site: invert_comparison(code, site["figure"], site["shell"]),
    "F04": lambda code, site: swap_connective(code, site["shell"]),
    "F05": lambda code, site: drop_figure_term(code, site["figure"]),
    "F06": lambda code, site: drop_option(code, site["shell"]),
    "F07": lambda code, site: negate_condition(code, site["shell"]),
}


def free_balls(root, lpf_text):
    sys.path.insert(0, os.path.join(root, "scripts"))
    import check_pins
    balls = check_pins.load_balls("LFE5U-85F", "CABGA554")
    used = {match.group(2) for match in LOCATE.finditer(lpf_text)}
    return sorted(ball for ball in balls if ball not in used)


def scanned_lines(root, path, operator):
    with open(os.path.join(root, path)) as handle:
        text = handle.read()
    if path.endswith(".v"):
        for number, line, end, code in verilog_lines(text):
            if not excluded_line(path, code):
                yield number, line, end, code, {}
    elif path == LPF:
        balls = free_balls(root, text) if operator == "C01" else None
        for number, line in enumerate(text.split("\n"), 1):
            code = line.split("#", 1)[0].rstrip()
            start = len(code) - len(code.lstrip())
            if code.strip():
                yield number, line, len(code), code, {"balls": balls, "start": start}
    else:
        shell = path.endswith(".sh")
        scan = shell_lines if shell else python_lines
        for number, line, end, code, figure in scan(text):
            yield number, line, end, code, {"figure": figure, "shell": shell}


def sites(root, path, operator):
    found = {}
    for number, line, end, code, site in scanned_lines(root, path, operator):
        offset = site.get("start", 0)
        edits = MUTATORS[operator](code[offset:], site)
        variants = set()
        for edit in edits:
            start, stop = edit[0] + offset, edit[1] + offset
            text = edit[2] if len(edit) == 3 else edit[2] + line[start:stop] + edit[3]
            variant = line[:start] + text + line[stop:]
            if not line[:start].strip() and not text and not line[stop:end].strip():
                variant = ""
            if variant != line:
                variants.add(variant)
        if variants:
            found[number] = (line, sorted(variants))
    return found


def within(found, first, last):
    return {number: site for number, site in found.items()
            if number >= first and (last is None or number <= last)}


# ============================================================================
# Draw
# ============================================================================
# Each new row goes to the area with the fewest live rows, so that every
# area is covered before any gets a second row. Within the area the file,
# the operator and the line are drawn in that order.
def draw(args):
    operators = read_operators(os.path.join(ROOT, OPERATORS))
    table = os.path.join(ROOT, args.table)
    rows = read_table(table)
    rng = random.Random(args.seed)
    files = candidates(ROOT)
    if args.file and args.file not in files:
        sys.exit("mutate: %s is not a candidate file" % args.file)
    if args.area and args.area not in AREAS:
        sys.exit("mutate: no area %s" % args.area)
    first, last = 1, None
    if args.within:
        if not args.file or not re.fullmatch(r"\d+:\d+", args.within):
            sys.exit("mutate: --within takes FIRST:LAST and needs --file")
        first, last = map(int, args.within.split(":"))
    if args.check:
        problem = check_problem(args.check)
        if problem:
            sys.exit("mutate: --check %s" % problem)

    added = []
    while len(added) < args.count:
        taken = rows + added
        live = [row for row in taken if row["status"].startswith("drawn")]

        # area and file
        if args.file:
            choices = [args.file]
        else:
            count = {area: 0 for area in AREAS}
            for row in live:
                area = area_of(row["file"])[0]
                if area:
                    count[area] += 1
            areas = [args.area] if args.area else sorted(AREAS)
            fewest = min(count[area] for area in areas)
            area = rng.choice([area for area in areas if count[area] == fewest])
            choices = [path for path in files if area_of(path)[0] == area]

        # file, operator, line and variant
        row = None
        attempts = 0
        while choices and row is None and attempts < 1000:
            attempts += 1
            path = rng.choice(choices)
            kind = kind_of(path)
            usable = [op for op in sorted(operators) if operators[op][0] == kind]
            usable = [op for op in usable if within(sites(ROOT, path, op), first, last)]
            if not usable:
                choices.remove(path)
                continue
            operator = rng.choice(usable)
            found = within(sites(ROOT, path, operator), first, last)
            number = rng.choice(sorted(found))
            line, variants = found[number]
            mutated = rng.choice(variants)
            if any(r["file"] == path and r["line"] == number and r["mutated"] == mutated.strip()
                   for r in taken):
                continue
            row = {"id": "M%03d" % (len(taken) + 1), "seed": args.seed, "file": path,
                   "line": number, "operator": operator,
                   "check": args.check or area_of(path)[1],
                   "status": "drawn", "original": line.strip(), "mutated": mutated.strip()}
        if row is None:
            sys.exit("mutate: no operator applies to %s" % " or ".join(choices or [args.file or "the area"]))
        added.append(row)
        print("%s %s:%d %s %s" % (row["id"], row["file"], row["line"], row["operator"], row["check"]))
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
        print("%s marked equivalent, draw another row for its area with --area" % args.id)
    else:
        print("%s dropped" % args.id)


# ============================================================================
# Checks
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


def execute(command, cwd, log, seconds):
    env = {key: value for key, value in os.environ.items() if key not in SCRUBBED}
    env["TMPDIR"] = "/tmp"
    env["PYTHONPATH"] = os.path.join(cwd, "model")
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


def first_failure(text):
    for line in text.split("\n"):
        if re.search(r"(^|\s)(FAIL|ERROR)\b", line) and not line.startswith(("grep", "!")):
            return line.strip()[:100]
    return ""


# Only a testbench watchdog may turn a hang into a catch.
def verdict(code, text, seconds):
    if code == "timeout":
        return "NOT caught", "killed after %d s, no watchdog report" % seconds
    if "wall-clock time-out" in text or re.search(r"\] Error 124$", text, re.M):
        return "NOT caught", "time-out of a wrapper, no watchdog report"
    if re.search(r"run\.py: \w+ build of \w+ failed", text):
        return "does not build", "in the testbench"
    if code == 0:
        return "SURVIVED", ""
    return "caught", first_failure(text)


# fmi_top ports, with the engine stubbed
def make_ports(directory):
    with open(os.path.join(directory, "rtl/fmi_top.v")) as handle:
        top = handle.read()
    instance = re.search(r"\bfmi_engine\s*#\s*\(.*?\)\s*\w+\s*\((.*?)\);", top, re.S)
    if not instance:
        return None, "no fmi_engine instance in rtl/fmi_top.v"
    names = re.findall(r"\.(\w+)\s*\(", instance.group(1))
    stub = os.path.join(directory, "stub_engine.v")
    with open(stub, "w") as handle:
        handle.write("(* blackbox *)\nmodule fmi_engine #(parameter IMAGE = 0) (%s);\n" % ", ".join(names))
        handle.writelines("    inout %s;\n" % name for name in names)
        handle.write("endmodule\n")
    ports = os.path.join(directory, "ports.json")
    script = ("read_verilog -Irtl rtl/fmi_top.v rtl/fmi_clocks.v %s; read_verilog -lib +/ecp5/cells_bb.v; "
              "hierarchy -top fmi_top; proc; write_json %s" % (stub, ports))
    if execute(["yosys", "-q", "-p", script], directory, os.path.join(directory, "ports.log"), 120) != 0:
        return None, "port list failed, see %s/ports.log" % directory
    return ports, ""


def check_command(check, directory, width=4):
    name, cases = check_parts(check)
    if name == "flow-checks" and cases:
        return [sys.executable, "scripts/check_%s.py" % cases[0], "--self-test"], CHECKS[name][1]
    command, seconds = CHECKS[name]
    ports = ""
    if name == "pins":
        ports, problem = make_ports(directory)
        if ports is None:
            return ["sh", "-c", "echo 'FAIL %s'; exit 1" % problem], seconds
    jobs = str(min(width, len(cases) or width))
    command = [part.replace("{python}", sys.executable).replace("{ports}", ports).replace("{jobs}", jobs)
               for part in command]
    return command + cases, seconds


def ci_cases(level):
    names = set()
    for path in glob.glob(os.path.join(ROOT, TOP_CASES, "*.json")):
        with open(path) as handle:
            case = json.load(handle)
        if level in case.get("levels", ["core", "top"]) and \
                "ci" in case.get(level + "_sets", case.get("sets", [])):
            names.add(os.path.splitext(os.path.basename(path))[0])
    return names


def check_problem(check):
    for stage in stages(check):
        problem = stage_problem(stage)
        if problem:
            return problem
    return ""


def stage_problem(stage):
    name, cases = check_parts(stage)
    if name not in CHECKS:
        return "unknown check %s" % name
    if name in ("sim-core", "sim-top"):
        unknown = sorted(set(cases) - ci_cases(name[4:]))
        if unknown:
            return "%s: %s not in the CI set" % (stage, ", ".join(unknown))
    elif name == "flow-checks":
        if len(cases) > 1 or (cases and cases[0] not in FLOW_CHECKS):
            return "%s: one of %s expected" % (stage, ", ".join(FLOW_CHECKS))
    elif cases:
        return "%s takes no cases" % stage
    return ""


# The top-level checks of all rows are run once on the unmutated copy with
# the union of their cases.
def baseline_of(check):
    name, cases = check_parts(check)
    return name if name in ("sim-core", "sim-top") else check


def baseline_checks(rows):
    union = {}
    for stage in [stage for row in rows for stage in stages(row["check"])]:
        name, cases = check_parts(stage)
        key = baseline_of(stage)
        if key in ("sim-core", "sim-top"):
            if not cases or union.get(key, set()) is None:
                union[key] = None
            else:
                union.setdefault(key, set()).update(cases)
        else:
            union[key] = set()
    union.setdefault("sim-core", {"load_mixed"})
    out = {}
    for key, cases in union.items():
        out[key] = key if not cases else "%s:%s" % (key, ",".join(sorted(cases)))
    return out


# A Verilog row builds when Yosys reads its file and Verilator elaborates
# the whole design, warnings allowed.
def builds(directory, path, log, lint=True):
    if path == LPF:
        return True
    if path.endswith(".py"):
        return execute([sys.executable, "-m", "py_compile", path], directory, log, 60) == 0
    if path.endswith(".sh"):
        return execute(["bash", "-n", path], directory, log, 60) == 0
    if path.endswith(".v"):
        if execute(["yosys", "-q", "-p", "read_verilog -Irtl %s" % path], directory, log, 120) != 0:
            return False
    if not lint:
        return True
    sources = sorted(os.path.relpath(name, directory) for name in glob.glob(os.path.join(directory, "rtl", "*.v")))
    return execute(LINT + sources, directory, log + ".lint", 300) == 0


def baseline(out, key, check):
    directory = os.path.join(out, "baseline")
    log = os.path.join(directory, "%s.log" % re.sub(r"[^\w.-]", "_", key))
    started = time.time()
    if key == "lint":
        return key, builds(directory, "", log), log, time.time() - started
    if key.startswith("build:"):
        return key, builds(directory, key[6:], log, lint=False), log, time.time() - started
    command, seconds = check_command(check, directory, width=8)
    passed = execute(command, directory, log, seconds) == 0
    return key, passed, log, time.time() - started


# The checker of the top-level testbenches must itself fail when one
# expected result is corrupted, on outputs that it passes unchanged.
def checker_fault(out, level, case):
    directory = os.path.join(out, "baseline")
    command = [sys.executable, "tb/top/run.py", "--level", level, "--check-only",
               "--build", "build/verif", case]
    clean = os.path.join(directory, "checker-%s.log" % level)
    planted = os.path.join(directory, "checker-%s-mutate.log" % level)
    if execute(command, directory, clean, 120) != 0:
        return False, "run.py --check-only fails on the unchanged %s %s outputs" % (level, case)
    code = execute(command + ["--mutate", "3"], directory, planted, 120)
    with open(planted, errors="replace") as handle:
        text = handle.read()
    caught = code == 1 and re.search(r"^FAIL %s %s:" % (level, case), text, re.M) \
        and re.search(r"^\s+read \d+: expected ", text, re.M)
    if not caught:
        return False, "run.py --mutate 3 was not reported on %s %s, see %s" % (level, case, planted)
    return True, "run.py --mutate 3 fails %s %s as it must" % (level, case)


# ============================================================================
# Table rules
# ============================================================================
def table_problems(rows, operators):
    live = [row for row in rows if row["status"] == "drawn"]
    problems = []
    if len(live) < 3:
        problems.append("table: %d live rows, at least 3 are needed" % len(live))
    if not any(kind_of(row["file"]) != "verilog" for row in live):
        problems.append("table: no live row in the constraints or flow settings")
    for position, row in enumerate(rows):
        if row["operator"] not in operators or kind_of(row["file"]) != operators[row["operator"]][0]:
            problems.append("%s: operator %s does not apply to %s" % (row["id"], row["operator"], row["file"]))
        problem = check_problem(row["check"])
        if problem:
            problems.append("%s: %s" % (row["id"], problem))
        if not row["status"].startswith(("drawn", "equivalent", "dropped")):
            problems.append("%s: unknown status %s" % (row["id"], row["status"]))
        # Some files hold no fault that is not equivalent, so the row drawn
        # in place of an equivalent one may come from anywhere in its area.
        if row["status"].startswith("equivalent"):
            area = area_of(row["file"])[0]
            later = [r for r in live if area_of(r["file"])[0] == area and rows.index(r) > position]
            if not later:
                problems.append("%s: equivalent, but no later row was drawn in the %s area" % (row["id"], area))
    return problems


# A row whose line has moved is followed while its text stays unique in the
# file, so edits elsewhere in the file do not retire it.
def locate_line(lines, row):
    index = row["line"] - 1
    if index < len(lines) and lines[index].strip() == row["original"]:
        return index
    matches = [i for i, line in enumerate(lines) if line.strip() == row["original"]]
    return matches[0] if len(matches) == 1 else None


def mutant(out, row, keep):
    started = time.time()
    directory = os.path.join(out, row["id"])
    copy_tree(directory)
    path = os.path.join(directory, row["file"])
    if not os.path.exists(path):
        return "line gone", "(file gone)", time.time() - started
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = locate_line(lines, row)
    if index is None:
        return "line gone", "", time.time() - started
    line = lines[index]
    indent = line[:len(line) - len(line.lstrip())]
    lines[index] = indent + row["mutated"] if row["mutated"] else ""
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    moved = "" if index + 1 == row["line"] else " (now line %d)" % (index + 1)

    if not builds(directory, row["file"], os.path.join(directory, "build.log")):
        return "does not build", moved, time.time() - started
    if row["status"].startswith("dropped"):
        return "builds", moved, time.time() - started
    # A stage that passes hands the row to the next one.
    for number, stage in enumerate(stages(row["check"]), 1):
        log = os.path.join(directory, "check%d.log" % number)
        command, seconds = check_command(stage, directory)
        code = execute(command, directory, log, seconds)
        with open(log, errors="replace") as handle:
            outcome, note = verdict(code, handle.read(), seconds)
        if outcome != "SURVIVED":
            note = "%s: %s" % (check_parts(stage)[0], note)
            break
    if outcome == "caught" and not keep:
        shutil.rmtree(os.path.join(directory, "build"), ignore_errors=True)
    return outcome, (moved + " " + note).rstrip(), time.time() - started


# A crash in one job is reported against its row and ends no other.
def settled(future, failed):
    try:
        return future.result()
    except Exception as error:
        print("mutate: %s: %r" % (failed[0], error))
        return failed


def run(args):
    operators = read_operators(os.path.join(ROOT, OPERATORS))
    rows = read_table(os.path.join(ROOT, args.table))
    out = os.path.join(ROOT, OUT)
    os.makedirs(out, exist_ok=True)
    started = time.time()

    problems = table_problems(rows, operators)
    if problems:
        for problem in problems:
            print("FAIL " + problem)
        return 1
    live = [row for row in rows if row["status"] == "drawn"]
    dropped = [row for row in rows if row["status"].startswith("dropped")]
    if args.only:
        unknown = set(args.only) - {row["id"] for row in rows}
        if unknown:
            sys.exit("mutate: no rows %s" % ", ".join(sorted(unknown)))
        live = [row for row in live if row["id"] in args.only]
        dropped = [row for row in dropped if row["id"] in args.only]

    # The unmutated copy must build and pass every check used, or no
    # verdict on a mutant of it means anything.
    copy_tree(os.path.join(out, "baseline"))
    checks = baseline_checks(live)
    checks.update({"build:" + row["file"]: None for row in live + dropped})
    checks["lint"] = None
    # Within make test every check that a row names is also a stage of the
    # same run on the same tree (unit benches, core and pin cases, pins,
    # flow checks), and make test fails when one of them does. There the
    # clean runs of those stages stand as the baseline, and only the builds,
    # lint and one case at each level for the checker's own planted fault
    # run here.
    in_stages = {}
    if args.baseline_in_stages:
        for key in list(checks):
            if key in ("sim-core", "sim-top"):
                checks[key] = "%s:%s" % (key, sorted(check_parts(checks[key])[1] or ["load_mixed"])[0])
            elif key != "lint" and not key.startswith("build:"):
                in_stages[key] = checks.pop(key)
    cost = lambda check: max(COST.get(check_parts(stage)[0], 1) for stage in stages(check))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        clean = {key: pool.submit(baseline, out, key, check)
                 for key, check in sorted(checks.items(), key=lambda item: -cost(item[0]))}
        pending = {row["id"]: pool.submit(mutant, out, row, args.keep)
                   for row in sorted(live + dropped, key=lambda row: -cost(row["check"]))}
        clean = [settled(future, (key, False, "crashed", 0.0)) for key, future in clean.items()]
        verdicts = {key: settled(future, ("crashed", "", 0.0)) for key, future in pending.items()}

    broken = {key for key, passed, _, _ in clean if not passed}
    for key, passed, log, seconds in clean:
        print("baseline %-60s %s %4.0f s" % (checks[key] or key, "PASS" if passed else "FAIL", seconds))
        if not passed:
            problems.append("baseline %s fails on the unmutated copy, see %s" % (checks[key] or key, log))
    for key, check in sorted(in_stages.items()):
        print("baseline %-60s run as a stage of make test" % (check or key))

    # the checker's own planted fault
    for level in ("core", "top"):
        key = "sim-" + level
        if key in checks and key not in broken:
            case = sorted(check_parts(checks[key])[1] or ["load_mixed"])[0]
            passed, text = checker_fault(out, level, case)
            print("checker  %-60s %s" % (text, "PASS" if passed else "FAIL"))
            if not passed:
                problems.append(text)

    # verdicts
    passed = 0
    failed = len(problems)
    for row in rows:
        if args.only and row["id"] not in args.only:
            continue
        place = "%s:%d" % (row["file"], row["line"])
        seconds = ""
        if row["id"] in verdicts:
            verdict, note, spent = verdicts[row["id"]]
            seconds = "%4.0f s " % spent
        else:
            verdict, note = row["status"], ""

        # A dropped row still has to show why it left the table.
        if row in dropped:
            good = None if verdict in ("line gone", "does not build") else False
            verdict = "%s, %s" % (row["status"], "confirmed" if good is None else "but it " + verdict)
        elif row in live:
            used = {baseline_of(stage) for stage in stages(row["check"])}
            if verdict == "caught" and broken & (used | {"build:" + row["file"], "lint"}):
                verdict = "no verdict, baseline fails"
            good = verdict == "caught"
        else:
            good = None

        if good is not None:
            passed += good
            failed += not good
        print("%-5s %-34s %-4s %-58s %s%s%s" % (row["id"], place, row["operator"], row["check"], seconds,
                                              verdict, note))
    for problem in problems:
        print("FAIL " + problem)
    print("%d passed, %d failed, %.0f s" % (passed, failed, time.time() - started))
    return 1 if failed else 0


# ============================================================================
# Case lengths
# ============================================================================
# Core cycles of every top-level case that a clean run finished, by default
# that of the last unmutated copy, merged into the case limits of later runs.
def lengths(build):
    found = {"core": {}, "top": {}}
    cases = os.path.join(build or os.path.join(ROOT, OUT, "baseline", "build", "verif"), "cases")
    for level in found:
        for path in sorted(glob.glob(os.path.join(cases, level, "*", "sim.out"))):
            with open(path, errors="replace") as handle:
                match = re.search(r"^DONE cycles (\d+) errors 0 host_failed 0$", handle.read(), re.M)
            if match:
                found[level][os.path.basename(os.path.dirname(path))] = int(match.group(1))
    if not found["core"] and not found["top"]:
        sys.exit("mutate: no finished top-level case under %s" % cases)
    with open(os.path.join(ROOT, LENGTHS)) as handle:
        kept = json.load(handle)
    for level in found:
        print("%s: %d cases measured" % (level, len(found[level])))
        kept.setdefault(level, {}).update(found[level])
    with open(os.path.join(ROOT, LENGTHS), "w") as handle:
        json.dump(kept, handle, indent=4, sort_keys=True)
        handle.write("\n")


# ============================================================================
# Self-test
# ============================================================================
# Planted tables must break a table rule, good ones none, and recorded check
# outcomes must get their verdicts, a bare time-out never a catch.
SELF_TEST = "tests/cases/mutations/selftest"


def self_test():
    operators = read_operators(os.path.join(ROOT, OPERATORS))
    folder = os.path.join(ROOT, SELF_TEST)
    tables = sorted(glob.glob(os.path.join(folder, "*.txt")))
    ok = True
    if not any(os.path.basename(path).startswith("good") for path in tables) or \
            sum(os.path.basename(path).startswith("bad_") for path in tables) < 3:
        print("self-test FAIL  good and planted tables missing in %s" % SELF_TEST)
        ok = False

    # table rules
    for path in tables:
        try:
            problems = table_problems(read_table(path), operators)
        except SystemExit as error:
            problems = [str(error)]
        planted = os.path.basename(path).startswith("bad_")
        passed = bool(problems) == planted
        ok &= passed
        print("self-test %-26s %s  %s" % (os.path.basename(path), "PASS" if passed else "FAIL",
                                          problems[0] if problems else "no rule broken"))

    # verdicts
    try:
        with open(os.path.join(folder, "outcomes.json")) as handle:
            outcomes = json.load(handle)
    except (OSError, ValueError) as error:
        print("self-test outcomes.json FAIL  %s" % error)
        return False
    if not any(case["code"] == "timeout" for case in outcomes):
        print("self-test outcomes.json FAIL  no bare time-out among the outcomes")
        ok = False
    for case in outcomes:
        got = verdict(case["code"], case["log"], 60)[0]
        passed = got == case["verdict"]
        ok &= passed
        print("self-test %-26s %s  %s" % (case["name"], "PASS" if passed else "FAIL", got))
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=TABLE)
    commands = parser.add_subparsers(dest="command", required=True)

    drawing = commands.add_parser("draw")
    drawing.add_argument("--count", type=int, required=True)
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--area", help="draw only in this area")
    drawing.add_argument("--file", help="draw only in this candidate file")
    drawing.add_argument("--within", help="draw only in lines FIRST:LAST of --file, such as "
                         "a generate block of one image")
    drawing.add_argument("--check", help="judge the rows by this check, when only it builds "
                         "the drawn lines (the update image's, say)")

    for name in ("equivalent", "dropped"):
        marking = commands.add_parser(name)
        marking.add_argument("--id", required=True)
        marking.add_argument("--reason", required=True)

    running = commands.add_parser("run")
    running.add_argument("--jobs", type=int, default=3)
    running.add_argument("--only", nargs="+", help="run only these rows")
    running.add_argument("--keep", action="store_true", help="keep the build folders of caught rows")
    running.add_argument("--baseline-in-stages", action="store_true",
                         help="within make test: leave the clean runs of the checks to make "
                         "test's own stages, which run them on the same tree")

    commands.add_parser("self-test")
    measuring = commands.add_parser("lengths")
    measuring.add_argument("--build", help="build folder of tb/top/run.py")

    listing = commands.add_parser("sites")
    listing.add_argument("file")
    listing.add_argument("operator")

    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
    elif args.command in ("equivalent", "dropped"):
        mark(args)
    elif args.command == "lengths":
        lengths(args.build)
    elif args.command == "self-test":
        sys.exit(0 if self_test() else 1)
    elif args.command == "sites":
        read_operators(os.path.join(ROOT, OPERATORS))
        for number, (line, variants) in sorted(sites(ROOT, args.file, args.operator).items()):
            print("%d: %s" % (number, line.strip()))
            for variant in variants:
                print("    + %s" % variant.strip())
    else:
        sys.exit(run(args))


if __name__ == "__main__":
    main()
