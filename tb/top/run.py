#!/usr/bin/env python3
# ============================================================================
# run.py : build, run and check the core and top testbenches
# ============================================================================
import argparse
import concurrent.futures
import dataclasses
from collections import Counter
import glob
import json
import os
import re
import shutil
import struct
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

import numpy as np  # noqa: E402

from fmimodel import frames, reseed, search  # noqa: E402
from fmimodel.genome import make_genome, text_of  # noqa: E402
from fmimodel.index import build_index, load_index, save_index  # noqa: E402
from fmimodel import images  # noqa: E402

import reconcile  # noqa: E402
import scenarios  # noqa: E402
from script import Script, expected_of  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "top")
CI_GENOME_BASES = 50_000
RESULT_SLOTS = 256
INPUT_WORDS = 16384
RATE_TARGET = 85e6
# Wall-time kill of one case unless the case gives its own. The longest CI
# case, top selftest_counters, took 223 s alone on an idle machine and 597 s
# with the CI stages on six cores, so an hour leaves room for a slower
# machine. A kill is a failure, never a pass.
WALL_SECONDS = 3600

# Synchronizers resolve a change this close to their edge either way at
# random, as in the Ethernet unit testbench.
CDC_SKEW_PS = 1500

SOURCES = {
    "core": ["tb/top/tb_core.sv", "tb/top/fmi_host.sv", "tb/top/port_monitors.sv",
             "tb/top/sram_capture.sv", "tb/models/sram_model.v"],
    "top": ["tb/top/tb_top.sv", "tb/top/fmi_host.sv", "tb/top/port_monitors.sv",
            "tb/top/sram_capture.sv", "tb/models/sram_model.v",
            "tb/models/rgmii_phy.v", "tb/models/mdio_phy.v", "tb/models/qspi_flash.v"],
}
TOPS = {"core": "tb_core", "top": "tb_top"}


# ------------------------------------------------------------------ indexes ----
_indexes = {}


def model_index(build, seed, bases=CI_GENOME_BASES):
    key = (bases, seed)
    if key not in _indexes:
        _indexes[key] = built_index(build, seed, bases)
    return _indexes[key]


def built_index(build, seed, bases):
    # Core-level and pin-level runs may share one build folder side by side,
    # so the index is written beside its folder and moved into place whole.
    folder = os.path.join(build, f"index-{bases}-{seed}")
    if not os.path.exists(os.path.join(folder, "settings.json")):
        print(f"building the model index of {bases} genome bases, seed {seed}")
        partial = f"{folder}.partial-{os.getpid()}"
        shutil.rmtree(partial, ignore_errors=True)
        genome, repeats = make_genome(bases, seed)
        index = build_index(text_of(genome))
        save_index(index, partial)
        np.save(os.path.join(partial, "genome.npy"), genome)
        with open(os.path.join(partial, "repeats.json"), "w") as handle:
            json.dump(repeats, handle)
        images.write_images(index, partial, {"genome_bases": bases, "seed": seed})
        try:
            os.rename(partial, folder)
        except OSError:
            # another run moved the same index into place first
            if not os.path.exists(os.path.join(folder, "settings.json")):
                raise
            shutil.rmtree(partial, ignore_errors=True)
    index = load_index(folder)
    genome = np.load(os.path.join(folder, "genome.npy"))
    with open(os.path.join(folder, "repeats.json")) as handle:
        repeats = json.load(handle)
    return folder, index, genome, repeats


# --------------------------------------------------------------- simulators ----
def clock_defines(rtl):
    # start phases of the capture clocks, against which the calibration is checked
    text = open(os.path.join(rtl, "fmi_clocks.v")).read()
    defines = {}
    for bank in "AB":
        match = re.search(rf"CAPTURE_STEPS_{bank}\s*=\s*(\d+)", text)
        if not match:
            raise SystemExit(f"run.py: CAPTURE_STEPS_{bank} not found in rtl/fmi_clocks.v")
        defines[f"CAPTURE_PHASE_{bank}"] = round(int(match.group(1)) * 1875 / 8)
    return defines


# Timers that the testbench shortens when the engine offers them, in
# ctrl cycles except the self-test, which counts word address bits.
SHORT_TIMERS = {"PHY_RESET_CYCLES": 2048, "MDIO_POLL_CYCLES": 2048, "LINK_WATCH_CYCLES": 32768,
                "RXC_STABLE_CYCLES": 2048, "SELFTEST_WORD_BITS": 13}


def engine_parameters(rtl):
    text = open(os.path.join(rtl, "fmi_engine.v")).read()
    found = [name for name in SHORT_TIMERS if re.search(rf"parameter\s+{name}\b", text)]
    return found, "".join(f",.{name}({SHORT_TIMERS[name]})" for name in found)


def phy_launch():
    """When the PHY model launches a receive nibble, in ps after its RXC edge."""
    text = open(os.path.join(ROOT, "tb", "models", "rgmii_phy.v")).read()
    match = re.search(r"parameter\s+RX_LAUNCH\s*=\s*(\d+)", text)
    if match:
        return int(match.group(1))
    delay = re.search(r"parameter\s+RX_DELAY\s*=\s*(\d+)", text)
    skew = re.search(r"parameter\s+RX_SKEW\s*=\s*(\d+)", text)
    if not (delay and skew):
        raise SystemExit("run.py: no receive launch timing in tb/models/rgmii_phy.v")
    return int(skew.group(1)) - int(delay.group(1))


def engine_has_rx_lock(rtl):
    """Whether fmi_engine still takes the lock of an rx PLL."""
    text = open(os.path.join(rtl, "fmi_engine.v")).read()
    return re.search(r"input\s+wire\s+lock_rx\b", text) is not None


# The benches take their core, sram and capture clocks from fmi_clocks.
def rtl_sources(rtl):
    files = sorted(glob.glob(os.path.join(rtl, "*.v")))
    return [f for f in files if os.path.basename(f) != "fmi_top.v"]


# A case that changes an RTL parameter gets a build of its own, so that the
# other cases keep the parameters of the device. Only the calibration period
# in search mode is offered.
CASE_PARAMETERS = {"recalibration_cycles": "RECALIBRATION_CYCLES"}


def case_parameters(case):
    return tuple(sorted((name, int(case[key])) for key, name in CASE_PARAMETERS.items()
                        if key in case))


def binary_folder(level, sim, build, image="golden", parameters=()):
    suffix = "" if image == "golden" else f"-{image}"
    suffix += "".join(f"-{name.lower()}-{value}" for name, value in parameters)
    return os.path.join(build, f"{level}-{sim}{suffix}")


def offers_parameter(rtl, module, name):
    text = open(os.path.join(rtl, f"{module}.v")).read()
    return re.search(rf"parameter\s+{name}\b", text) is not None


def compile_sim(level, sim, build, rtl, extra_defines=None, image="golden", build_jobs=2,
                parameters=()):
    out = binary_folder(level, sim, build, image, parameters)
    os.makedirs(out, exist_ok=True)
    defines = clock_defines(rtl)
    defines["FMI_CDC_SKEW"] = CDC_SKEW_PS
    defines["ECP5_IO_DELAYS"] = 1
    # case parameters reach fmi_core at core level and fmi_engine at the pins
    holder = "fmi_engine" if level == "top" else "fmi_core"
    for name, value in parameters:
        if not offers_parameter(rtl, holder, name):
            raise SystemExit(f"run.py: {holder} has no parameter {name}")
        defines[name] = value
    if level == "top":
        found, text = engine_parameters(rtl)
        print(f"shortened engine timers: {', '.join(found) if found else 'none offered'}")
        text += "".join(f",.{name}({value})" for name, value in parameters)
        if text:
            defines["ENGINE_PARAMETERS"] = text
        if engine_has_rx_lock(rtl):
            defines["ENGINE_LOCK_RX"] = 1
        defines["PHY_LAUNCH"] = phy_launch()
        defines["ENGINE_IMAGE"] = scenarios.IMAGES[image]["value"]
        defines["FLASH_BOOT_LOG"] = "96'h" + scenarios.IMAGES[image]["boot_log"].hex()
    elif image != "golden":
        # the core of the update image, which reseeds
        defines["CORE_RESEED"] = 1
    defines.update(extra_defines or {})
    sources = [os.path.join(ROOT, f) for f in SOURCES[level]]
    sources += sorted(glob.glob(os.path.join(ROOT, "tb", "prims", "*.v"))) + rtl_sources(rtl)
    define_args = [f"+define+{k}={v}" for k, v in sorted(defines.items())]
    log = os.path.join(out, "compile.log")
    shutil.rmtree(os.path.join(out, "obj"), ignore_errors=True)
    if sim == "verilator":
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   "--build-jobs", str(build_jobs), "-O3", "-MAKEFLAGS", "OPT_FAST=-O2", "--x-assign", "fast",
                   "--x-initial", "fast", "--top-module", TOPS[level], "-I" + rtl, "-I" + HERE,
                   "--Mdir", os.path.join(out, "obj"), "-o", "sim"] + define_args + sources
        binary = [os.path.join(out, "obj", "sim")]
    else:
        command = ["iverilog", "-g2012", "-o", os.path.join(out, "sim.vvp"),
                   "-s", TOPS[level], "-I", rtl, "-I", HERE]
        command += [f"-D{k}={v}" for k, v in sorted(defines.items())] + sources
        binary = ["vvp", "-n", os.path.join(out, "sim.vvp")]
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        print(open(log).read()[-4000:])
        raise SystemExit(f"run.py: {sim} build of {level} failed, see {log}")
    named = "".join(f", {name} {value}" for name, value in parameters)
    print(f"built {level} ({image} image{named}) with {sim} in {time.time() - started:.0f} s")
    return binary


# ---------------------------------------------------------------- scenarios ----
# A case runs on the update image only where its file lists update_sets,
# so that no case written for the golden image is run there by accident. A
# case named for that image alone and not written for it stops the run.
def load_cases(level, selection, names, image="golden", strict=True):
    cases = []
    for path in sorted(glob.glob(os.path.join(CASES, "*.json"))):
        with open(path) as handle:
            case = json.load(handle)
        case["name"] = os.path.splitext(os.path.basename(path))[0]
        if level not in case.get("levels", ["core", "top"]):
            continue
        if names and case["name"] not in names:
            continue
        if image == "golden":
            sets = case.get(f"{level}_sets", case.get("sets"))
        else:
            sets = case.get(f"{level}_{image}_sets", case.get(f"{image}_sets"))
        if sets is None:
            if names and strict and image != "golden":
                raise SystemExit(f"run.py: case {case['name']} has no expectations for "
                                 f"the {image} image (no {image}_sets)")
            if not (names and strict):
                continue
        if not names and selection not in sets:
            continue
        cases.append(case)
    if names and strict:
        missing = set(names) - {case["name"] for case in cases}
        if missing:
            raise SystemExit(f"run.py: no {level} case named {', '.join(sorted(missing))}")
    return cases


def build_case(level, case, build, folder, image="golden"):
    script = Script()
    index_folder, index, genome, repeats = model_index(
        build, case.get("index_seed", 1), case.get("genome_bases", CI_GENOME_BASES))
    ctx = scenarios.Context(level, index, genome, repeats, script, image=image)
    ctx.index_folder = index_folder
    ctx.case_name = case["name"]
    ctx.backdoor_index = level == "top" and case.get("backdoor_index", False)
    if case.get("second_index"):
        _, ctx.extra_index, ctx.extra_genome, _ = model_index(build, 2)
    builder = scenarios.BUILDERS[case["scenario"]]
    script.config(case.get("probe_cycles", 4000), case.get("loss_cycles", 30000),
                  case.get("call_cycles", 20000))
    if level == "top":
        # the card answers once the PHY reset, RXC stable time and link poll are over
        script.reg_read(scenarios.DEVICE_ID_REGISTER, value=scenarios.DEVICE_ID,
                        label="card answers after power-up", timeout=4_000_000)
        ctx.flash.first_reply()

    # reseeding settings of the case, on the update image only
    if image != "golden":
        ctx.read_kind = case.get("read_kind")
        ctx.case_rep_limit = case.get("rep_limit")
        ctx.rewrite_reseed = case.get("rewrite_reseed", False)
        ctx.required_outcomes = tuple(case.get("outcomes", ()))
        ctx.retries_in_flight = tuple(case.get("retries_in_flight", ()))
        if case.get("reseed"):
            scenarios.set_reseed(ctx, case["reseed"])
    elif case.get("reseed"):
        raise SystemExit(f"run.py: case {case['name']} reseeds, which the golden image cannot")
    builder(ctx, case)
    counter_seqs = {}
    for name in scenarios.COUNTER_NAMES + tuple(ctx.later_counters):
        counter_seqs[name] = script.reg_read(scenarios.counter_address(name),
                                             label=f"final {name}")
    if level == "top":
        for name, address in scenarios.CTRL_COUNTERS.items():
            counter_seqs[name] = script.reg_read(address, label=f"final {name}")
    script.end()
    script.write(os.path.join(folder, "script.txt"))
    with open(os.path.join(folder, "expected.txt"), "w") as handle:
        handle.write("# generated by tb/top/run.py: id status lines top0 bot0 top1 bot1 top2 bot2"
                     " [reseed words 8 to 11]\n")
        for read_id, result in sorted(script.reads.items()):
            slots = " ".join(f"{top} {bot}" for top, bot in result.slots)
            words = "".join(f" {word:08x}" for word in result.words or ())
            handle.write(f"{read_id} {result.status:04x} {result.lines} {slots}{words}\n")
    return ctx, counter_seqs


# ------------------------------------------------------------------ checker ----
KNOWN_OUTPUT = (
    re.compile(r"^NOTE "),
    re.compile(r"^DONE cycles \d+ errors \d+ host_failed \d+$"),
    re.compile(r"^- \S+:\d+: Verilog \$finish$"),
    re.compile(r"^- S i m u l a t i o n   R e p o r t"),
    re.compile(r"^- Verilator: "),
    re.compile(r"^\S+:\d+: \$finish called at \d+"),
    re.compile(r"^VCD info: "),
)


# The PHY model reports a frame that a tx reset cut in its preamble as an
# error. The top testbench counts such cuts itself, and only those pass.
PREAMBLE_ERROR = re.compile(r"^ERROR phy: transmit preamble of [0-7] bytes$")
PREAMBLE_CUT = re.compile(r"^NOTE tx frame cut in the preamble at \d+$")

FLASH_LOG = re.compile(r"^NOTE flash log (\d+) ([01]) ([0-9a-f]{24}) ([0-9a-f]{24})$")
FLASH_COUNTS = re.compile(r"^NOTE flash programs (\d+) erases (\d+) refused (\d+)$")
PROGRAMN_LOW = re.compile(r"^NOTE \d+ PROGRAMN driven low$")
FLASH_READS = (0, 4)


def words_of(result):
    words = getattr(result, "words", None)
    return None if words is None else tuple(words)


def same_result(got, want):
    return (got.status, got.lines, [tuple(s) for s in got.slots], words_of(got)) == \
        (want.status, want.lines, [tuple(s) for s in want.slots], words_of(want))


def describe(result):
    slots = " ".join(f"[{top},{bot})" for top, bot in result.slots)
    text = f"status {result.status:#06x} lines {result.lines} {slots}"
    words = words_of(result)
    if words is None:
        return text + ", 32-byte record"
    return text + " reseed " + " ".join(f"{word:08x}" for word in words)


# ------------------------------------------------------------ result frames ----
RESULT_TYPES = (frames.RESULT_BATCH, frames.RESULT_RESEED)
RECORD_BYTES = {frames.RESULT_BATCH: frames.RESULT_RECORD_BYTES,
                frames.RESULT_RESEED: frames.LONG_RECORD_BYTES}
RECORD_LIMIT = {frames.RESULT_BATCH: frames.RESULTS_PER_FRAME,
                frames.RESULT_RESEED: frames.LONG_RESULTS_PER_FRAME}
FRAME_NAMES = {frames.RESULT_BATCH: "RESULT_BATCH", frames.RESULT_RESEED: "RESULT_RESEED"}


def parse_result_frame(payload):
    """Header and records of either result frame. Record counts are checked
    by the caller, so that a frame above its limit is still read."""
    frame_type, count, seq, limit = struct.unpack_from(">BBHI", payload, 0)
    size = RECORD_BYTES[frame_type]
    if len(payload) != 8 + size * count:
        raise ValueError(f"{FRAME_NAMES[frame_type]} of {count} records has {len(payload)} "
                         f"bytes")
    records = []
    for r in range(count):
        fields = struct.unpack_from(">IHHIIIIII", payload, 8 + size * r)
        slots = [(fields[3], fields[4]), (fields[5], fields[6]), (fields[7], fields[8])]
        words = None
        if frame_type == frames.RESULT_RESEED:
            words = struct.unpack_from(">IIII", payload, 8 + size * r + 32)
        records.append(frames.LongRecord(fields[0], fields[1], fields[2], slots, words))
    return seq, limit, records


def frame_problems(frame_type, seq, count):
    name = FRAME_NAMES[frame_type]
    if count > RECORD_LIMIT[frame_type]:
        return [f"{name} {seq} holds {count} records, more than {RECORD_LIMIT[frame_type]}"]
    if frame_type == frames.RESULT_RESEED and count == 0:
        return [f"RESULT_RESEED {seq} without records"]
    return []


# Frames built here that the checker must refuse, and one it must take.
def frame_self_test():
    record = frames.result_record_bytes(7, search.Result(0x0080, 40, [(1, 2), (3, 4), (5, 6)]))
    words = struct.pack(">IIII", 1 << 26 | 9, 5 << 26 | 10, 0, 0)
    cases = [
        ("RESULT_RESEED of 30 records", frames.RESULT_RESEED, 30, record + words, None),
        ("RESULT_RESEED of 31 records", frames.RESULT_RESEED, 31, record + words,
         "holds 31 records, more than 30"),
        ("RESULT_RESEED without records", frames.RESULT_RESEED, 0, b"", "without records"),
        ("RESULT_BATCH of 46 records", frames.RESULT_BATCH, 46, record,
         "holds 46 records, more than 45"),
        ("RESULT_BATCH without records", frames.RESULT_BATCH, 0, b"", None),
    ]
    wrong = 0
    for label, frame_type, count, body, wanted in cases:
        payload = frames.header(frame_type, count, 3, 100) + body * count
        seq, _, records = parse_result_frame(payload)
        problems = frame_problems(frame_type, seq, len(records))
        good = not problems if wanted is None else any(wanted in p for p in problems)
        if frame_type == frames.RESULT_RESEED and count and tuple(records[0].words) != \
                struct.unpack(">IIII", words):
            good = False
        wrong += not good
        print(f"{'ok' if good else 'WRONG'} {label}: {problems[0] if problems else 'taken'}")
    print(f"frame self-test: {len(cases) - wrong} of {len(cases)} as expected")
    return 1 if wrong else 0


def outcome_counts(words_list):
    counts = [0] * len(reseed.OUTCOMES)
    for words in words_list:
        for column in (0, 2):
            code = (words[column] >> 26) & 7
            if code < len(counts):
                counts[code] += 1
    return counts


def format_outcomes(counts):
    return ", ".join(f"{name} {count}" for name, count in zip(reseed.OUTCOMES, counts))


def check_case(ctx, counter_seqs, stdout_text, log_path, mutate=None):
    failures = []
    notes = []

    # simulator output
    done = None
    bad_fcs = 0
    arp_replies = 0
    preamble_errors = 0
    preamble_cuts = 0
    log_changes = []
    flash_counts = None
    handovers = 0
    for line in stdout_text.splitlines():
        if not line.strip():
            continue
        if PREAMBLE_ERROR.match(line):
            preamble_errors += 1
            continue
        if line.startswith("ERROR"):
            failures.append(line)
            continue
        if PREAMBLE_CUT.match(line):
            preamble_cuts += 1
        if not any(pattern.match(line) for pattern in KNOWN_OUTPUT):
            failures.append(f"unparsed simulator output: {line}")
            continue
        match = re.match(r"^NOTE phy frames in \d+ cut \d+ out \d+ bad (\d+)", line)
        if match:
            bad_fcs = int(match.group(1))
        match = re.match(r"^NOTE ARP replies (\d+)$", line)
        if match:
            arp_replies = int(match.group(1))
        match = FLASH_LOG.match(line)
        if match:
            log_changes.append((int(match.group(2)), bytes.fromhex(match.group(3)),
                                bytes.fromhex(match.group(4))))
        match = FLASH_COUNTS.match(line)
        if match:
            flash_counts = tuple(int(value) for value in match.groups())
        if PROGRAMN_LOW.match(line):
            handovers += 1
        match = re.match(r"^DONE cycles (\d+) errors (\d+) host_failed (\d+)$", line)
        if match:
            done = [int(value) for value in match.groups()]
    if done is None:
        failures.append("simulation ended without a DONE line")
        done = [0, 0, 0]
    elif done[1] or done[2]:
        failures.append(f"testbench errors {done[1]}, host failed {done[2]}")

    expected = dict(ctx.script.reads)
    if mutate is not None and expected:
        victim = sorted(expected)[mutate % len(expected)]
        original = expected[victim]
        expected[victim] = dataclasses.replace(expected_of(original),
                                               status=original.status ^ 0x0001)
        notes.append(f"expected result of read {victim} mutated")

    # host log
    lost = set()
    host = reconcile.Host()
    replies = {}
    results = []
    result_seqs = []
    last_limit = None
    total_words = 0
    host_done = None
    phase_marks = {}
    batches = []
    last_kind = None
    empty_after_long = 0
    if not os.path.exists(log_path):
        failures.append("host log missing")
        return failures, notes, done[0], 0
    with open(log_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            tag = fields[0]
            try:
                if tag == "S":
                    total_words = int(fields[3])
                    batches.append([int(read_id) for read_id in fields[5:]])
                    host.batches.append({"seq": int(fields[2]), "cycle": int(fields[1]),
                                         "total": total_words, "ids": batches[-1]})
                elif tag in ("P", "B"):
                    total_words = int(fields[3])
                elif tag == "F":
                    count = int(fields[2])
                    words = [int(word, 16) for word in fields[3:]]
                    if len(words) != count:
                        failures.append(f"log line {number}: frame of {count} words cut")
                        continue
                    payload = b"".join(word.to_bytes(4, "big") for word in words)
                    frame_type = payload[0]
                    if host.first_reply is None:
                        host.first_reply = int(fields[1])
                    if frame_type in RESULT_TYPES:
                        seq, limit, records = parse_result_frame(payload)
                        failures += frame_problems(frame_type, seq, len(records))
                        result_seqs.append(seq)
                        last_limit = (limit, total_words)
                        host.frames.append({"seq": seq, "limit": limit, "cycle": int(fields[1]),
                                            "total": total_words, "type": frame_type,
                                            "ids": [record.id for record in records]})
                        if records:
                            last_kind = frame_type
                        elif last_kind == frames.RESULT_RESEED:
                            empty_after_long += 1
                        for record in records:
                            results.append((record, int(fields[1])))
                    elif frame_type & frames.REPLY:
                        reply = frames.parse_reply(payload)
                        replies.setdefault(reply.seq, []).append(reply)
                        host.replies.append((reply.type, reply.seq, int(fields[1])))
                    else:
                        failures.append(f"log line {number}: frame type {frame_type:#x}")
                elif tag == "L":
                    lost.add(int(fields[2]))
                elif tag == "X":
                    failures.append(f"host: {' '.join(fields[2:])} at cycle {fields[1]}")
                elif tag == "D":
                    host_done = [int(value) for value in fields[1:]]
                elif tag == "E":
                    if int(fields[2]) == 0:
                        phase_marks[int(fields[3])] = int(fields[1])
                elif tag in ("C", "R", "W"):
                    pass
                else:
                    failures.append(f"log line {number}: unparsed: {line.strip()}")
            except (ValueError, IndexError, struct.error) as error:
                failures.append(f"log line {number}: {error}")
    if host_done is None:
        failures.append("host log has no end line")

    # results, order and every lost read against its cause
    bench = reconcile.parse_bench(stdout_text.splitlines(), failures)
    # a scenario that only allows loss, without naming its resets, gets no
    # reset count check
    resets = None if ctx.allow_loss and not ctx.expected_resets else ctx.expected_resets
    settings = reconcile.Settings(
        level=ctx.level, expected_resets=resets, in_flight=ctx.in_flight,
        rx_counters=ctx.rx_counters,
        load_drops=ctx.drop_check is not None, tx_accounting=ctx.tx_accounting,
        first_rx=ctx.first_rx, first_tx=ctx.first_tx, first_access=ctx.first_accesses,
        no_reply=ctx.script.no_reply)
    checker = reconcile.Reconciler(host, bench, settings, {})
    checker.match()

    # A read sent again after a global reset cleared RESEED has the
    # expectation of its new admission.
    first_position = {}
    for position, (read_id, _) in enumerate(checker.positions):
        first_position.setdefault(read_id, position)

    def wanted(read_id, matched):
        if matched is not None and matched != first_position.get(read_id) and \
                read_id in ctx.resent:
            return expected_of(ctx.resent[read_id])
        return expected_of(expected[read_id])

    seen = {}
    mismatches = 0
    alternative_used = 0
    kind_errors = 0
    long_words = []
    model_words = []
    for (record, cycle), matched in zip(results, checker.record_positions):
        read_id = record.id
        if read_id not in expected:
            where = "dropped batch" if read_id in ctx.script.untracked_ids else "no read"
            failures.append(f"result for read {read_id} ({where}) at cycle {cycle}")
            continue
        got = record
        want = wanted(read_id, matched)
        if (words_of(got) is None) != (want.words is None):
            kind_errors += 1
            if kind_errors <= 10:
                failures.append(f"read {read_id}: {'32' if words_of(got) is None else '48'}-byte "
                                f"record at cycle {cycle}, but admitted with R "
                                f"{'0' if want.words is None else 'above 0'}")
        if read_id in seen:
            if matched is None and not ctx.allow_duplicates:
                failures.append(f"read {read_id}: extra result at cycle {cycle}")
            elif matched is None and describe(got) != describe(seen[read_id]):
                failures.append(f"read {read_id}: repeated result differs")
            elif matched is not None and not same_result(got, want):
                failures.append(f"read {read_id}: repeated result differs from its send, "
                                f"expected {describe(want)}, got {describe(got)}")
            continue
        seen[read_id] = got
        if words_of(got) is not None and want.words is not None:
            long_words.append(words_of(got))
            model_words.append(want.words)
        if matched is None:
            failures.append(f"read {read_id}: released out of order at cycle {cycle}")
        other = ctx.alternatives.get(read_id)
        if other is not None and read_id in lost and same_result(got, other):
            alternative_used += 1
        elif not same_result(got, want):
            mismatches += 1
            if mismatches <= 20:
                failures.append(f"read {read_id}: expected {describe(want)}, "
                                f"got {describe(got)}")
    if mismatches > 20:
        failures.append(f"{mismatches - 20} further result mismatches")
    if kind_errors > 10:
        failures.append(f"{kind_errors - 10} further records of the wrong kind")

    # reseed outcomes as sent, against the model's for the same reads
    kinds = Counter(frame["type"] for frame in host.frames if frame["ids"])
    if kinds[frames.RESULT_RESEED] or long_words:
        got_counts = outcome_counts(long_words)
        model_counts = outcome_counts(model_words)
        notes.append(f"{kinds[frames.RESULT_BATCH]} RESULT_BATCH and "
                     f"{kinds[frames.RESULT_RESEED]} RESULT_RESEED frames with records, "
                     f"{len(long_words)} long records")
        notes.append(f"outcomes sent: {format_outcomes(got_counts)}")
        if got_counts != model_counts:
            failures.append(f"outcomes sent differ from the model's {format_outcomes(model_counts)}")
        ctx.outcome_totals = got_counts
    for name in ctx.required_outcomes:
        if not long_words or outcome_counts(long_words)[reseed.OUTCOMES.index(name)] == 0:
            failures.append(f"no seed with outcome {name} in the case")
    if ctx.empty_after_long:
        notes.append(f"{empty_after_long} frames without records while the kind was long")
        if not empty_after_long:
            failures.append("no frame without records after long records, so the probe "
                            "with R above 0 and the buffer empty was not seen")
    missing = sorted(set(expected) - set(seen))
    if missing:
        failures.append(f"{len(missing)} results missing, first {missing[:10]}")
    if ctx.drop_check is not None:
        first_batch = {}
        for number, ids in enumerate(batches):
            for read_id in ids:
                first_batch.setdefault(read_id, number)
        dropped = {first_batch[read_id] for read_id in lost if read_id in first_batch}
        partial = [number for number in dropped if not set(batches[number]) <= lost]
        drop_summary = (len(dropped), partial)
    if alternative_used:
        notes.append(f"{alternative_used} reads repeated after a dropped batch took the new index")

    # replies
    values = {}
    for seq, call in ctx.script.calls.items():
        got = replies.get(seq)
        if not got:
            failures.append(f"no reply to {call['label']} (seq {seq})")
            continue
        for reply in got:
            if reply.type != call["type"] | frames.REPLY:
                failures.append(f"{call['label']}: reply type {reply.type:#x}")
            if reply.status != call["status"]:
                failures.append(f"{call['label']}: status {reply.status}, "
                                f"expected {call['status']}")
        values[seq] = got[-1].value
        want = call["value"]
        if call["type"] == frames.FLASH and call["status"] == 0 and \
                (call.get("flash_op") in FLASH_READS or want is not None):
            for reply in got:
                if want is None:
                    failures.append(f"{call['label']}: no expected body")
                elif reply.body != want:
                    failures.append(f"{call['label']}: body {reply.body.hex()}, flash model "
                                    f"holds {want.hex()}")
            continue
        if want is None:
            continue
        value = got[-1].value
        if isinstance(want, tuple) and call["type"] == frames.REG_READ:
            if value is None or value & want[1] != want[0]:
                failures.append(f"{call['label']}: value {value}, expected {want[0]:#x} "
                                f"under mask {want[1]:#x}")
        elif value != want:
            shown = value if not isinstance(value, int) else f"{value:#x}"
            failures.append(f"{call['label']}: value {shown}, expected {want}")

    if ctx.drop_check is not None:
        dropped_count, partial = drop_summary
        counted = values.get(ctx.drop_check)
        notes.append(f"{dropped_count} batches lost on the load request, {counted} counted")
        if partial:
            failures.append(f"batches {partial} lost only in part on the load request")
        if counted != dropped_count:
            failures.append(f"BATCH_DROP_LOAD {counted}, but {dropped_count} batches lost")

    for first, second, difference, label in ctx.pair_checks:
        if first in values and second in values and values[first] is not None \
                and values[second] is not None:
            if values[first] - values[second] != difference:
                failures.append(f"{label}: {values[first]} - {values[second]}, "
                                f"expected {difference}")

    for seq, low, high, label in ctx.bound_checks:
        ctx.sum_checks.append(([seq], low, high, label))
    for seqs, low, high, label in ctx.sum_checks:
        if any(values.get(seq) is None for seq in seqs):
            failures.append(f"{label}: not read")
            continue
        total = sum(values[seq] for seq in seqs)
        if low <= total <= high:
            notes.append(f"{label}: {total}, within {low} to {high}")
        else:
            failures.append(f"{label}: {total}, expected {low} to {high}")

    failures += check_flash(ctx, log_changes, flash_counts, handovers, notes)

    # checks of the case's own on the simulator output and the host log
    for check in ctx.output_checks:
        failures += check(stdout_text.splitlines(), host, results, notes)

    # counters
    counters = {name: values.get(seq) for name, seq in counter_seqs.items()}
    checker.counters = counters
    found, found_notes = checker.run_after_match()
    failures += found
    notes += found_notes
    failures += retries_in_flight(ctx, checker, notes)
    pairs = {"lines": ("lines_a", "lines_b"), "corrected": ("corrected_a", "corrected_b"),
             "uncorrectable": ("uncorrectable_a", "uncorrectable_b"),
             "steps_whole": ("steps_whole_a", "steps_whole_b"),
             "steps_seed": ("steps_seed_a", "steps_seed_b"),
             "reseeds": ("reseeds_a", "reseeds_b")}
    for key, want in ctx.expected_counters.items():
        a, b = pairs[key]
        if counters.get(a) is None or counters.get(b) is None:
            failures.append(f"counter {key} not read")
        elif counters[a] + counters[b] != want:
            failures.append(f"counter {key}: {counters[a]} + {counters[b]}, expected {want}")
        else:
            notes.append(f"counter {key} {counters[a]} + {counters[b]} as predicted")

    # line rate of each marked phase, from its first batch to its last result
    marks = sorted(phase_marks.items())
    for n, (number, start) in enumerate(marks):
        if number > len(ctx.phases) or "lines" not in ctx.phases[number - 1]:
            continue
        phase = ctx.phases[number - 1]
        end = marks[n + 1][1] if n + 1 < len(marks) else None
        arrivals = [cycle for _, cycle in results if cycle >= start and (end is None or cycle < end)]
        if not arrivals:
            failures.append(f"phase {phase['name']}: no results")
            continue
        cycles = max(arrivals) - start
        counted = (values.get(phase["lines_a"]) or 0) + (values.get(phase["lines_b"]) or 0)
        rate = counted / cycles * 66.67e6 if cycles else 0.0
        notes.append(f"phase {phase['name']}: {counted} lines counted, model {phase['lines']}, "
                     f"{cycles} cycles, {rate / 1e6:.1f} M lines/s at 66.67 MHz")
        if counted != phase["lines"]:
            failures.append(f"phase {phase['name']}: {counted} lines counted, "
                            f"model {phase['lines']}")
        if rate < RATE_TARGET:
            failures.append(f"phase {phase['name']}: {rate / 1e6:.1f} M lines/s "
                            f"below {RATE_TARGET / 1e6:.0f} M")

    # frames from the card, of which each tx reset may cut one
    if preamble_errors != preamble_cuts:
        failures.append(f"{preamble_errors} short preambles from the card, {preamble_cuts} "
                        f"of them cut by a tx reset")
    cuts = bad_fcs + preamble_cuts
    tx_resets = len(checker.windows["tx"])
    if cuts and not ctx.allow_bad_fcs and not tx_resets:
        failures.append(f"{bad_fcs} frames from the card with a bad FCS")
    elif cuts > max(tx_resets, 1 if ctx.allow_bad_fcs else 0):
        failures.append(f"{cuts} frames from the card cut or with a bad FCS, "
                        f"{tx_resets} tx resets")
    if ctx.arp_requests and arp_replies != ctx.arp_requests:
        failures.append(f"{arp_replies} ARP replies to {ctx.arp_requests} requests")
    # the final probe finds the input buffer empty
    if last_limit is not None:
        limit, words = last_limit
        if limit != (words + INPUT_WORDS) & 0xFFFFFFFF:
            failures.append(f"final admission limit {limit}, expected {words} + {INPUT_WORDS}")
    notes.append(f"{len(seen)} of {len(expected)} results, {len(lost)} repeated, "
                 f"{len(result_seqs)} result frames")
    return failures, notes, done[0], len(seen)


# Reads that started retries in the model and were between admission and
# release when a reset of the domain rose: their batch reached the core
# before the rise, and their result left the core after it or never.
def retries_in_flight(ctx, checker, notes):
    failures = []
    if not ctx.retries_in_flight:
        return failures
    taken = {}
    for frame_type, seq, _, first, last, flag in checker.bench.core_in:
        if frame_type == reconcile.READ_BATCH and seq in checker.batch_of_seq and flag == 0:
            taken.setdefault(checker.batch_of_seq[seq], last)
    for domain in ctx.retries_in_flight:
        windows = checker.windows.get(domain, [])
        if not windows:
            failures.append(f"no {domain} reset to meet retries in flight")
        for rise, _, _ in windows:
            count = 0
            for position, (read_id, number) in enumerate(checker.positions):
                if taken.get(number) is None or taken[number] >= rise:
                    continue
                frame = checker.matched.get(position)
                stamp = checker.stamps[frame] if frame is not None and \
                    frame < len(checker.stamps) else None
                if frame is not None and (stamp is None or stamp < rise):
                    continue
                if getattr(ctx.script.reads[read_id], "retries", 0):
                    count += 1
            if count:
                notes.append(f"{domain} reset at {rise} met {count} reads with retries")
            else:
                failures.append(f"no read with retries in flight when the {domain} reset "
                                f"rose at {rise}")
    return failures


# The flash model's log changes, program and erase counts and PROGRAMN pulses
# against the host's mirror of the flash, which holds every predicted write.
def check_flash(ctx, log_changes, flash_counts, handovers, notes):
    failures = []
    mirror = ctx.flash
    want = mirror.log_history
    if [new for _, _, new in log_changes] != [new for new, _, _ in want]:
        failures.append(f"boot log changes {[new.hex() for _, _, new in log_changes]}, "
                        f"expected {[new.hex() for new, _, _ in want]}")
        want = [(new, False, False) for _, _, new in log_changes]
    for (replied, old, new), (_, after_reply, erased) in zip(log_changes, want):
        if not erased and any(n & ~o for o, n in zip(old, new)):
            failures.append(f"boot log bit went from 0 to 1: {old.hex()} to {new.hex()}")
        if after_reply and not replied:
            failures.append(f"boot log written to {new.hex()} before the first reply")
    if flash_counts is None:
        if ctx.flash_report:
            failures.append("no flash program and erase counts from the testbench")
    elif flash_counts[:2] != (mirror.programs, mirror.erases):
        failures.append(f"flash programs {flash_counts[0]} erases {flash_counts[1]}, expected "
                        f"{mirror.programs} and {mirror.erases}")
    else:
        notes.append(f"flash programs {flash_counts[0]} erases {flash_counts[1]} as "
                     f"predicted, {len(log_changes)} boot log changes")
    if handovers != ctx.handovers:
        failures.append(f"PROGRAMN driven low {handovers} times, expected {ctx.handovers}")
    return failures


# A case on a bad input passes only when the named failure is reported and
# nothing else goes wrong beside it.
def expected_failure(wanted, failures, notes):
    caught = [failure for failure in failures if wanted in failure]
    summary = re.compile(r"^testbench errors \d+, host failed 0$")
    others = [failure for failure in failures
              if wanted not in failure and not summary.match(failure)]
    if not caught:
        return [f"expected a failure with '{wanted}', none reported"] + failures
    notes.append(f"failed as expected: {caught[0]}")
    return others


# With R = 0 the update image must send the golden image's result frames
# word for word, limit words and the split into frames included, at core
# level and at the pins.
def result_frames(log_path):
    found = []
    with open(log_path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "F" and len(fields) > 3 and \
                    int(fields[3], 16) >> 24 in RESULT_TYPES:
                found.append([int(word, 16) for word in fields[3:]])
    return found


def compare_images(level, build, selected):
    # only cases run on both images in this invocation are compared
    failed = []
    images_of = {}
    for image, case in selected:
        if case.get("same_on_images"):
            images_of.setdefault(case["name"], set()).add(image)
    names = {name for name, images in images_of.items() if images >= {"golden", "update"}}
    for name in sorted(names):
        logs = {image: os.path.join(build, "cases", level if image == "golden"
                                    else f"{level}-{image}", name, "host.log")
                for image in ("golden", "update")}
        missing = [image for image, path in logs.items() if not os.path.exists(path)]
        if missing:
            print(f"FAIL {level} {name}: no host log of the {', '.join(missing)} image to compare")
            failed.append(f"{level} {name} images")
            continue
        golden, update = result_frames(logs["golden"]), result_frames(logs["update"])
        unit = "result frames"
        differ = next((n for n, (a, b) in enumerate(zip(golden, update)) if a != b), None)
        if differ is None and len(golden) == len(update) and golden:
            print(f"PASS {level} {name} images: {len(golden)} {unit} identical on the "
                  f"golden and update images")
            continue
        print(f"FAIL {level} {name} images: {len(golden)} golden and {len(update)} update "
              f"{unit}, first difference at {differ}")
        failed.append(f"{level} {name} images")
    return failed


# --------------------------------------------------------------------- main ----
def main():
    parser = argparse.ArgumentParser(description="core and top testbench runner")
    parser.add_argument("--level", choices=("core", "top"), default="core")
    parser.add_argument("--sim", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--set", default="ci", help="case set when no case is named")
    parser.add_argument("--image", action="append", choices=sorted(scenarios.IMAGES),
                        help="image built into the top testbench, repeated to run the "
                        "cases of both side by side (default golden)")
    parser.add_argument("--update-set", help="case set for the update image, default --set")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "verif"))
    parser.add_argument("--mutate", type=int, help="corrupt one expected result")
    parser.add_argument("--no-compile", action="store_true")
    parser.add_argument("--check-only", action="store_true",
                        help="check the outputs of the last run again without simulating")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder")
    parser.add_argument("--define", action="append", default=[],
                        help="NAME=VALUE for the testbench, e.g. a capture phase in ps")
    parser.add_argument("--jobs", type=int, default=1, help="cases run side by side")
    parser.add_argument("--lengths", help="JSON of measured core cycles per level and case; "
                        "a listed case stops at three times its length")
    parser.add_argument("--frame-self-test", action="store_true",
                        help="check the result frame checks on built frames and stop")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    if args.frame_self_test:
        return frame_self_test()

    os.makedirs(args.build, exist_ok=True)
    index = model_index(args.build, 1)[1]
    print(f"CI index: genome {CI_GENOME_BASES} bases, seed 1, n = {index.n}, "
          f"{index.nlines} lines")
    images = list(args.image or ["golden"])
    selected = []
    for image in images:
        selection = args.update_set or args.set if image != "golden" else args.set
        selected += [(image, case) for case in
                     load_cases(args.level, selection, args.cases, image, len(images) == 1)]
    if not selected:
        raise SystemExit("run.py: no cases selected")

    # A case compared across the images brings its golden run along.
    for image, case in list(selected):
        if image != "golden" and case.get("same_on_images") and \
                ("golden", case["name"]) not in [(i, c["name"]) for i, c in selected]:
            selected.append(("golden", case))
            if "golden" not in images:
                images.append("golden")

    # one build for each image and set of case parameters
    builds = list(dict.fromkeys((image, case_parameters(case)) for image, case in selected))
    binaries = {}
    if args.no_compile or args.check_only:
        for image, parameters in builds:
            folder = binary_folder(args.level, args.sim, args.build, image, parameters)
            binaries[(image, parameters)] = (
                [os.path.join(folder, "obj", "sim")] if args.sim == "verilator"
                else ["vvp", "-n", os.path.join(folder, "sim.vvp")])
    else:
        defines = dict(item.split("=", 1) for item in args.define)
        rtl = os.path.abspath(args.rtl)
        # builds go side by side, one compiler job each when there are several
        jobs = 2 if len(builds) == 1 else 1
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(builds)) as pool:
            built = pool.map(lambda key: compile_sim(args.level, args.sim, args.build, rtl,
                                                     defines, key[0], jobs, key[1]), builds)
            binaries = dict(zip(builds, built))

    lengths = {}
    if args.lengths:
        with open(args.lengths) as handle:
            lengths = json.load(handle).get(args.level, {})

    prepared = []
    for image, case in selected:
        label = args.level if image == "golden" else f"{args.level}-{image}"
        folder = os.path.join(args.build, "cases", label, case["name"])
        os.makedirs(folder, exist_ok=True)
        ctx, counter_seqs = build_case(args.level, case, args.build, folder, image)
        ctx.flash_report = args.level == "top"
        log_path = os.path.join(folder, "host.log")
        if os.path.exists(log_path) and not args.check_only:
            os.remove(log_path)
        limit = 3 * lengths.get(case["name"], 0) or case.get("max_cycles", 4_000_000)
        command = binaries[(image, case_parameters(case))] + [
            f"+script={os.path.join(folder, 'script.txt')}", f"+log={log_path}",
            f"+max_cycles={limit}"]
        command += ctx.plusargs
        prepared.append((case, folder, ctx, counter_seqs, log_path, command))

    def simulate(item):
        case, folder, ctx, counter_seqs, log_path, command = item
        started = time.time()
        if args.check_only:
            with open(os.path.join(folder, "sim.out")) as handle:
                return handle.read(), 0, 0.0
        try:
            run = subprocess.run(command, capture_output=True, text=True,
                                 timeout=case.get("wall_seconds", WALL_SECONDS))
            output = run.stdout + run.stderr
            code = run.returncode
        except subprocess.TimeoutExpired as error:
            output = (error.stdout or b"").decode() if isinstance(error.stdout, bytes) \
                else (error.stdout or "")
            output += "\nERROR wall-clock time-out"
            code = -1
        return output, code, time.time() - started

    # Cases are independent runs of one binary, so they go side by side, the
    # longest scripts first (load frames make most of a long script), so that
    # no long case starts last. Results are reported in case order.
    def script_size(n):
        return os.path.getsize(os.path.join(prepared[n][1], "script.txt"))
    order = sorted(range(len(prepared)), key=lambda n: -script_size(n))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {n: pool.submit(simulate, prepared[n]) for n in order}
        outcomes = [futures[n].result() for n in range(len(prepared))]

    failed = []
    total_wall = 0.0
    for (case, folder, ctx, counter_seqs, log_path, command), (output, code, wall) in \
            zip(prepared, outcomes):
        label = args.level if ctx.image == "golden" else f"{args.level}-{ctx.image}"
        total_wall += wall
        if not args.check_only:
            with open(os.path.join(folder, "sim.out"), "w") as handle:
                handle.write(output)
        failures, notes, cycles, count = check_case(ctx, counter_seqs, output, log_path,
                                                    args.mutate)
        if code != 0:
            failures.append(f"simulator exit code {code}")
        if case.get("expect_failure"):
            failures = expected_failure(case["expect_failure"], failures, notes)
        verdict = "FAIL" if failures else "PASS"
        sim_us = cycles * 15e-3
        print(f"{verdict} {label} {case['name']}: {len(ctx.script.reads)} reads, "
              f"{cycles} core cycles ({sim_us:.0f} us), {wall:.1f} s")
        for note in ctx.notes + notes:
            print(f"    {note}")
        for failure in failures:
            print(f"    {failure}")
        if failures:
            failed.append(f"{label} {case['name']}")
    cases_failed = len(failed)
    compared = compare_images(args.level, args.build, selected)
    failed += compared
    totals = [getattr(ctx, "outcome_totals", None) for _, _, ctx, _, _, _ in prepared]
    totals = [counts for counts in totals if counts]
    if totals:
        print(f"reseed outcomes sent in the set: "
              f"{format_outcomes([sum(column) for column in zip(*totals)])}")
    print(f"{len(prepared) - cases_failed} passed, {cases_failed} failed, "
          f"{len(compared)} image comparisons failed, simulation {total_wall:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
