#!/usr/bin/env python3
# ============================================================================
# upgrade.py : field update and dual boot, one simulation per boot
# ============================================================================
import argparse
import concurrent.futures
import contextlib
import glob
import io
import json
import os
import shutil
import struct
import subprocess
import sys
import tarfile
import threading
import time
import traceback
import zlib

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, HERE)

import run  # noqa: E402
import scenarios  # noqa: E402
import check_image  # noqa: E402
from scenarios import (BOOT_BUSY, BOOT_CONTROL, BOOT_HANDED, BOOT_MASK, BOOT_STATUS,  # noqa: E402
                       DEVICE_ID, DEVICE_ID_REGISTER, IMAGE_REGISTER, KEY_REBOOT, KEY_RETRY,
                       FlashMirror)
from scenarios_coverage import (BOOT_CONFIRMED, FLASH_ERASE_BLOCK, FLASH_ERASE_SECTOR,  # noqa: E402
                                FLASH_PROGRAM, FLASH_READ, PAGE, flash, flash_frame)
from script import Script  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "upgrade")

# The release that units in the field hold as their golden image. The
# README names its commit, used when the clone lacks the tag.
RELEASE_TAG = "v1.0"
RELEASE_COMMIT = "565a38f"

# flash map, from the image checker
FLASH_SIZE  = check_image.FLASH_SIZE
UPDATE_BASE = check_image.UPDATE_BASE
HEADER_BASE = check_image.HEADER_BASE
JUMP_BASE   = check_image.JUMP_BASE
LOG_BASE    = HEADER_BASE + 0x100
SLOT_BYTES  = check_image.SLOT_SIZE["update"]
BLOCK       = 0x10000
SECTOR      = 0x1000
ATTEMPT_LIMIT = 3

IMAGE_VALUE = {"golden": 0, "update": 1}
GOLDEN_STAND_IN_BYTES = 4096

# host cycles (8 ns) that a boot without host traffic runs, and that follow
# the frame in flight at a power loss
SILENT_CYCLES = 60000
LOSS_CYCLES   = 30000
REBOOT_CYCLES = 20000

# The golden image reads the update back at 25 MHz on four lines, 10 host
# cycles a byte, and a page takes about 7,300 core cycles to program, so the
# waits and limits grow with the stand-in.
CHECK_CYCLES_PER_BYTE = 12
CORE_CYCLES_PER_BYTE  = 100
WALL_BYTES_PER_SECOND = 50

# command that the flash model reports for each write in flight
COMMANDS = {"program": 0x02, "erase_sector": 0x20, "erase_block": 0xD8}


# ------------------------------------------------------------ stand-ins ----
# A stand-in has the opening of a packed bitstream and the USERCODE of its
# image, then seeded bytes up to its length. The device model configures it
# only from an exact copy, as the frame CRCs of a real bitstream would.
def stand_in(image, length, seed):
    usercode = check_image.IMAGES[image]["usercode"]
    head = b"\xff\x00" + f"stand-in {image}".encode() + b"\x00\xff" + check_image.PREAMBLE
    head += b"\xc2\x00\x00\x00" + struct.pack(">I", usercode)
    rng = np.random.default_rng(seed)
    body = bytes(rng.integers(0, 256, max(0, length - len(head)), dtype=np.uint8))
    return (head + body)[:length]


def initial_flash(stand_ins):
    data = bytearray(b"\xff" * FLASH_SIZE)
    golden = stand_ins["golden"]
    data[0:len(golden)] = golden
    data[JUMP_BASE:] = check_image.jump_table(0)
    return data


# ---------------------------------------------------------- load and dump ----
def write_load(path, data):
    with open(path, "w") as handle:
        handle.write("// flash contents at power-up, written by tb/top/upgrade.py\n")
        for page in range(0, FLASH_SIZE, PAGE):
            chunk = data[page:page + PAGE]
            if chunk.count(0xFF) == PAGE:
                continue
            handle.write(f"@{page:06x}\n")
            for offset in range(0, PAGE, 16):
                handle.write(" ".join(f"{value:02x}" for value in chunk[offset:offset + 16]) + "\n")


def read_dump(path):
    data = bytearray(b"\xff" * FLASH_SIZE)
    state = None
    address = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "//":
                if fields[1] != "busy" or len(fields) != 9:
                    raise ValueError(f"{path} line {number}: unparsed comment")
                state = {"busy": int(fields[2]), "lost": int(fields[4]),
                         "command": int(fields[6], 16), "address": int(fields[8], 16)}
            elif fields[0].startswith("@"):
                address = int(fields[0][1:], 16)
            else:
                for field in fields:
                    data[address] = int(field, 16)
                    address += 1
    if state is None:
        raise ValueError(f"{path}: no state line")
    return data, state


# ------------------------------------------------------------ boot rule ----
# The checker prints its verdict, which is held back here. Chains run in
# threads and print nothing until all have ended.
QUIET = threading.Lock()


def header_fields(data):
    head = bytes(data[HEADER_BASE:HEADER_BASE + 16])
    magic, length, image_crc, header_crc = struct.unpack(">IIII", head)
    valid = (magic == check_image.HEADER_MAGIC and header_crc == zlib.crc32(head[:12])
             and 1 <= length <= SLOT_BYTES)
    crc_good = valid and zlib.crc32(bytes(data[UPDATE_BASE:UPDATE_BASE + length])) == image_crc
    # the image checker's header format decides, and the split into the two
    # BOOT_STATUS bits must agree with it
    image = bytes(data[UPDATE_BASE:UPDATE_BASE + min(length, SLOT_BYTES)])
    with QUIET, contextlib.redirect_stdout(io.StringIO()):
        accepted = check_image.header_line("upgrade_header", image, head)
    if accepted != (valid and crc_good):
        raise RuntimeError("header split disagrees with check_image.py")
    return valid, crc_good


def log_fields(data):
    log = bytes(data[LOG_BASE:LOG_BASE + 12])
    confirmed = log[:4] != b"\xff" * 4
    attempts = sum(8 - bin(value).count("1") for value in log[4:])
    free = None
    for index, value in enumerate(log[4:]):
        if value != 0:
            free = (index, (value & -value).bit_length() - 1)
            break
    return confirmed, attempts, free


def golden_check(data, retry):
    """What the golden image decides at power-up or on RETRY."""
    valid, crc_good = header_fields(data)
    confirmed, attempts, free = log_fields(data)
    decision = {"handover": False, "mark": None}
    if valid and crc_good and confirmed:
        decision["handover"] = True
    elif valid and crc_good and free is not None and (attempts < ATTEMPT_LIMIT or retry):
        byte, bit = free
        decision["mark"] = (LOG_BASE + 4 + byte, 0xFF & ~(1 << bit))
        decision["handover"] = True
        attempts += 1
    status = (valid << 1) | (crc_good << 2) | (confirmed << 3) | (attempts << 8)
    if decision["handover"]:
        status |= BOOT_BUSY | BOOT_HANDED
    elif valid:
        status |= 1 << 5
    decision["status"] = status
    return decision


def update_status(data):
    confirmed, attempts, _ = log_fields(data)
    return (1 << 31) | (confirmed << 3) | (attempts << 8)


# ------------------------------------------------------------ dual boot ----
# What the device loads: the image at address 0 after power-up, the image at
# the running bitstream's boot address after PROGRAMN, and, when that does
# not configure, the image that the jump table names.
def configure(data, address, stand_ins):
    for name, image in stand_ins.items():
        if bytes(data[address:address + len(image)]) == image:
            return name
    return None


def device_loads(data, cause, running, stand_ins, plant=None):
    address = 0 if cause == "power" else check_image.IMAGES[running]["bootaddr"]
    image = configure(data, address, stand_ins)
    note = f"{cause} loads {image or 'nothing'} from {address:#08x}"
    if image is None:
        jump = check_image.jump_address(bytes(data[JUMP_BASE:JUMP_BASE + 256]))
        if jump is not None:
            image = configure(data, jump, stand_ins)
            note += f", falls back through the jump table to {image or 'nothing'} at {jump:#08x}"
        else:
            note += ", no jump table"
    if plant == "selection" and cause != "power" and image is not None:
        image = "golden" if image == "update" else "update"
    return image, note


# ---------------------------------------------------------------- mirror ----
class Mirror(FlashMirror):
    """The host's prediction of the flash, from the contents at power-up."""

    def __init__(self, image, data):
        self.image = image
        self.bytes = {address: value for address, value in enumerate(data) if value != 0xFF}
        self.programs = 0
        self.erases = 0
        self.log_history = []
        self.writes = []

    def program(self, address, data, after_reply=False, count=True):
        if count:
            before = self.read(address, len(data))
            self.writes.append(("program", address, address, before))
        super().program(address, data, after_reply, count)

    def erase(self, address, size):
        base = address & ~(size - 1)
        kind = "erase_sector" if size == SECTOR else "erase_block"
        self.writes.append((kind, address, base, self.read(base, size)))
        super().erase(address, size)

    def image_bytes(self):
        data = bytearray(b"\xff" * FLASH_SIZE)
        for address, value in self.bytes.items():
            data[address] = value
        return data


# -------------------------------------------------------------- scripts ----
class Interrupted(Exception):
    pass


class Boot:
    """Host script of one boot and what it predicts."""

    def __init__(self, ctx, image, spec, stand_ins, plant):
        self.ctx = ctx
        self.image = image
        self.spec = spec
        self.stand_ins = stand_ins
        self.plant = plant
        self.script = self.ctx.script
        self.mirror = self.ctx.flash
        self.loss_at = 0
        self.loss_write = None
        self.handovers = 0
        self.updates = 0
        self.replied = False
        self.expected_image = spec["image"]
        self.check_cycles = CHECK_CYCLES_PER_BYTE * len(stand_ins["update"])

    # the frame in flight when power is lost is sent without waiting
    def cut(self, phase):
        if phase in ("erase", "program", "header") and \
                self.updates != self.spec.get("interrupt_update", 1):
            return False
        return self.spec.get("interrupt") == phase

    def lose_power(self):
        self.loss_at = len(self.mirror.writes) - (self.plant == "loss")
        self.loss_write = self.mirror.writes[-1]
        self.script.delay(LOSS_CYCLES)
        raise Interrupted

    def flash_write(self, op, address, count=0, body=b"", label="", phase=None):
        if phase and self.cut(phase):
            seq = self.script.next_seq()
            if op == FLASH_PROGRAM:
                self.mirror.program(address, body)
            else:
                self.mirror.erase(address, SECTOR if op == FLASH_ERASE_SECTOR else BLOCK)
            self.script.send(flash_frame(seq, op, address, count, body))
            self.lose_power()
        flash(self.ctx, op, address, count, body, label=label)

    # the power-up check of the golden image, with or without a host
    def power_up(self):
        if self.image != "golden":
            return
        decision = golden_check(self.mirror.image_bytes(), retry=False)
        if decision["mark"]:
            address, value = decision["mark"]
            self.mirror.program(address, bytes([value]), after_reply=False)
            if self.cut("attempt"):
                self.lose_power()
        if decision["handover"]:
            self.handovers += 1
            self.ctx.notes.append("golden image hands over at power-up")
        self.power_up_status = decision["status"]

    def identify(self):
        script = self.script
        script.reg_read(DEVICE_ID_REGISTER, value=DEVICE_ID, timeout=4_000_000,
                        label="card answers after power-up")
        if not self.replied:
            self.replied = True
            confirming = self.image == "update" and not self.mirror.confirmed()
            self.mirror.first_reply()
            if confirming and self.cut("confirm"):
                self.lose_power()
        script.reg_read(IMAGE_REGISTER, value=(IMAGE_VALUE[self.expected_image], 1),
                        label=f"IMAGE of the {self.expected_image} image")
        if self.image == "update":
            script.poll(BOOT_STATUS, BOOT_BUSY | BOOT_CONFIRMED, BOOT_CONFIRMED)
            status = update_status(self.mirror.image_bytes())
        else:
            script.poll(BOOT_STATUS, BOOT_BUSY, 0, timeout=2_000_000 + self.check_cycles)
            status = self.power_up_status
        script.reg_read(BOOT_STATUS, value=(status, BOOT_MASK), label="BOOT_STATUS after power-up")
        flash(self.ctx, FLASH_READ, HEADER_BASE, 4, label="update header")
        flash(self.ctx, FLASH_READ, LOG_BASE, 3, label="boot log")

    # Field update in the order of the specification. Only the blocks that
    # the new image reaches are erased, by sectors from 0x7F0000.
    def update(self):
        image = self.stand_ins["update"]
        self.updates += 1
        corrupt = self.spec.get("corrupt")
        if self.plant == "header":
            corrupt = "header"
        self.flash_write(FLASH_ERASE_SECTOR, HEADER_BASE, label="erase header sector")
        end = UPDATE_BASE + len(image)
        address = UPDATE_BASE
        while address < end:
            if address < 0x7F0000:
                self.flash_write(FLASH_ERASE_BLOCK, address, label=f"erase block {address:#08x}",
                                 phase="erase")
                address += BLOCK
            else:
                self.flash_write(FLASH_ERASE_SECTOR, address, label=f"erase sector {address:#08x}",
                                 phase="erase")
                address += SECTOR
        written = bytearray(image)
        if corrupt == "image":
            written[len(written) // 2] ^= 0x01
        padded = bytes(written) + b"\xff" * (-len(written) % 4)
        pages = range(0, len(padded), PAGE)
        middle = pages[len(pages) // 2]
        for offset in pages:
            chunk = padded[offset:offset + PAGE]
            self.flash_write(FLASH_PROGRAM, UPDATE_BASE + offset, len(chunk) // 4, chunk,
                             label=f"image bytes {offset} to {offset + len(chunk) - 1}",
                             phase="program" if offset == middle else None)
        head = struct.pack(">III", check_image.HEADER_MAGIC, len(image), zlib.crc32(image))
        head += struct.pack(">I", zlib.crc32(head))
        if corrupt == "header":
            head = head[:12] + bytes([head[12] ^ 0x80]) + head[13:]
        self.flash_write(FLASH_PROGRAM, HEADER_BASE, 4, head, label="update header",
                         phase="header")
        flash(self.ctx, FLASH_READ, HEADER_BASE, 4, label="header read back")

    def retry(self):
        self.script.reg_write(BOOT_CONTROL, KEY_RETRY, label="RETRY")
        decision = golden_check(self.mirror.image_bytes(), retry=True)
        if decision["mark"]:
            address, value = decision["mark"]
            self.mirror.program(address, bytes([value]), after_reply=True)
            if self.cut("attempt"):
                self.lose_power()
        if decision["handover"]:
            self.handovers += 1
        self.script.poll(BOOT_STATUS, BOOT_BUSY | BOOT_HANDED,
                         decision["status"] & (BOOT_BUSY | BOOT_HANDED),
                         timeout=2_000_000 + self.check_cycles)
        self.script.reg_read(BOOT_STATUS, value=(decision["status"], BOOT_MASK),
                             label="BOOT_STATUS after RETRY")

    def reboot(self):
        self.script.reg_write(BOOT_CONTROL, KEY_REBOOT, label="REBOOT")
        self.handovers += 1
        self.script.delay(REBOOT_CYCLES)

    def build(self):
        actions = self.spec.get("host", [])
        try:
            self.power_up()
            if self.handovers and actions:
                raise ValueError(f"the golden image hands over at power-up, so the host actions "
                                 f"{', '.join(actions)} cannot run")
            for action in actions:
                getattr(self, action)()
            if not actions:
                self.script.delay(SILENT_CYCLES + self.check_cycles)
        except Interrupted:
            pass
        self.ctx.handovers = self.handovers
        self.script.end()


# ------------------------------------------------------------------ chain ----
class Chain:
    def __init__(self, name, case, args, binaries, index):
        self.name = name
        self.case = case
        self.args = args
        self.binaries = binaries
        self.index = index
        self.plant = case.get("plant")
        self.folder = os.path.join(args.build, "cases", name + (f"-{args.image_bytes}" if args.image_bytes else ""))
        self.lines = []
        self.failures = []
        seed = case.get("seed", 1)
        length = args.image_bytes or case.get("image_bytes", 2000)
        self.stand_ins = {"golden": stand_in("golden", GOLDEN_STAND_IN_BYTES, seed + 100),
                          "update": stand_in("update", length, seed)}
        self.rng = np.random.default_rng(seed + 200)

    def say(self, text):
        self.lines.append(text)

    def fail(self, text):
        self.failures.append(text)
        self.lines.append(f"    FAIL {text}")

    def run(self):
        started = time.time()
        try:
            self.boots()
        except Exception as error:  # a crash fails the chain
            self.fail(f"{type(error).__name__}: {error}")
            self.lines.extend(traceback.format_exc().splitlines())
        self.wall = time.time() - started
        return self

    def boots(self):
        shutil.rmtree(self.folder, ignore_errors=True)
        os.makedirs(self.folder)
        data = initial_flash(self.stand_ins)
        if self.plant == "jump":
            data[JUMP_BASE:] = b"\xff" * 256
        image, note = device_loads(data, "power", None, self.stand_ins)
        self.say(f"boot 1: {note}")
        for number, spec in enumerate(self.case["boots"], 1):
            if image != spec["image"]:
                self.fail(f"boot {number}: the device runs {image or 'no image'}, "
                          f"the case expects {spec['image']}")
                if image is None or self.plant != "selection":
                    break
            data, cause, ok = self.boot(number, image, data, spec)
            if not ok or number == len(self.case["boots"]):
                break
            image, note = device_loads(data, cause, image, self.stand_ins, self.plant)
            self.say(f"boot {number + 1}: {note}")

    def boot(self, number, image, data, spec):
        folder = os.path.join(self.folder, f"boot{number}-{image}")
        os.makedirs(folder)
        script = Script()
        script.config(4000, 30000, 20000)
        ctx = scenarios.Context("top", self.index, None, None, script, image=image)
        ctx.case_name = f"{self.name} boot {number}"
        ctx.flash = Mirror(image, data)
        ctx.flash_report = True
        ctx.tx_accounting = False
        boot = Boot(ctx, image, spec, self.stand_ins, self.plant)
        try:
            boot.build()
        except ValueError as error:
            self.fail(f"boot {number}: {error}")
            return data, None, False
        script.write(os.path.join(folder, "script.txt"))
        load = os.path.join(folder, "flash_load.hex")
        dump = os.path.join(folder, "flash_dump.hex")
        write_load(load, data)
        log_path = os.path.join(folder, "host.log")
        length = len(self.stand_ins["update"])
        command = self.binaries[image] + [
            f"+script={os.path.join(folder, 'script.txt')}", f"+log={log_path}",
            f"+max_cycles={4_000_000 + CORE_CYCLES_PER_BYTE * length}",
            f"+flash_load={load}", f"+flash_dump={dump}"]
        if boot.loss_at:
            command.append(f"+flash_power_loss={boot.loss_at}")
        started = time.time()
        try:
            result = subprocess.run(command, capture_output=True, text=True,
                                    timeout=900 + length // WALL_BYTES_PER_SECOND)
            output, code = result.stdout + result.stderr, result.returncode
        except subprocess.TimeoutExpired as error:
            output = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
            output += "\nERROR wall-clock time-out"
            code = -1
        with open(os.path.join(folder, "sim.out"), "w") as handle:
            handle.write(output)
        failures, notes, cycles, _ = run.check_case(ctx, {}, output, log_path)
        if code != 0:
            failures.append(f"simulator exit code {code}")
        end = spec.get("end", "power")
        if spec.get("interrupt"):
            end = "power"
        if end == "programn" and boot.handovers != 1:
            failures.append("the case expects a hand-over, the boot rule gives none")
        if end != "programn" and boot.handovers:
            failures.append(f"the boot rule hands over, the case ends the boot with {end}")

        # flash after the boot against the prediction
        try:
            after, state = read_dump(dump)
        except (OSError, ValueError) as error:
            failures.append(f"flash dump: {error}")
            after, state = None, None
        if after is not None:
            if self.plant == "carry":
                after[UPDATE_BASE + 0x123] ^= 0x04
            predicted = ctx.flash.image_bytes()
            if after != predicted:
                wrong = [address for address in range(FLASH_SIZE) if after[address] != predicted[address]]
                failures.append(f"flash after the boot differs from the prediction at {len(wrong)} "
                                f"bytes, first {wrong[0]:#08x}: {after[wrong[0]]:02x} against "
                                f"{predicted[wrong[0]]:02x}")
            if boot.loss_at:
                kind, address, base, before = boot.loss_write
                if not (state["lost"] and state["busy"] and state["command"] == COMMANDS[kind]
                        and state["address"] == address):
                    failures.append(f"power loss planned during {kind} at {address:#08x}, flash "
                                    f"reports lost {state['lost']} busy {state['busy']} command "
                                    f"{state['command']:02x} at {state['address']:06x}")
                else:
                    self.interrupt(after, base, before, kind, notes)
            elif state["lost"]:
                failures.append("flash reports a power loss that the case does not plan")
        verdict = "FAIL" if failures else "PASS"
        self.say(f"{verdict} boot {number} {image}: {', '.join(spec.get('host', [])) or 'no host'}"
                 f"{', power lost in ' + spec['interrupt'] if spec.get('interrupt') else ''}, "
                 f"ends by {end}, {cycles} core cycles, {time.time() - started:.1f} s")
        for note in ctx.notes + notes:
            self.say(f"    {note}")
        for failure in failures:
            self.fail(f"boot {number}: {failure}")
        cause = "power" if end == "power" else "programn"
        return after, cause, not failures

    # Bits of the write in flight keep their old or take their new value at
    # random, as a power loss leaves them.
    def interrupt(self, data, base, before, kind, notes):
        size = len(before)
        mask = self.rng.integers(0, 256, size, dtype=np.uint8)
        new = np.frombuffer(bytes(data[base:base + size]), dtype=np.uint8)
        old = np.frombuffer(before, dtype=np.uint8)
        mixed = (old & mask) | (new & ~mask)
        data[base:base + size] = mixed.tobytes()
        between = int(np.count_nonzero((mixed != old) & (mixed != new)))
        notes.append(f"power lost during {kind} of {size} bytes at {base:#08x}: "
                     f"{int(np.count_nonzero(mixed == new))} bytes as written, {between} between")


# ------------------------------------------------------------------ build ----
def archive_rtl(ref, folder):
    """RTL of a commit, taken from the repository without touching the checkout."""
    found = subprocess.run(["git", "-C", ROOT, "rev-parse", "-q", "--verify", f"{ref}^{{commit}}"],
                           capture_output=True, text=True)
    if found.returncode != 0:
        return None
    commit = found.stdout.strip()
    archive = subprocess.run(["git", "-C", ROOT, "archive", commit, "rtl"], capture_output=True)
    if archive.returncode != 0:
        raise SystemExit(f"upgrade.py: git archive of {ref} failed")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
        tar.extractall(folder)
    return os.path.join(folder, "rtl"), commit[:7]


def release_rtl(build):
    for ref in (RELEASE_TAG, RELEASE_COMMIT):
        found = archive_rtl(ref, os.path.join(build, "release-rtl"))
        if found:
            print(f"golden image RTL from {ref} ({found[1]})")
            return found[0]
    raise SystemExit(f"upgrade.py: neither {RELEASE_TAG} nor {RELEASE_COMMIT} is in the repository")


# The checkout is copied, so that one run sees one tree.
def update_rtl(args):
    folder = os.path.join(args.build, "update-rtl")
    if args.update_ref:
        found = archive_rtl(args.update_ref, folder)
        if not found:
            raise SystemExit(f"upgrade.py: no commit {args.update_ref}")
        print(f"update image RTL from {args.update_ref} ({found[1]})")
        return found[0]
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.abspath(args.update_rtl), folder)
    print(f"update image RTL from {args.update_rtl}")
    return folder


def load_cases(names, plants):
    cases = {}
    for path in sorted(glob.glob(os.path.join(CASES, "*.json"))):
        name = os.path.splitext(os.path.basename(path))[0]
        with open(path) as handle:
            cases[name] = json.load(handle)
    if names:
        missing = set(names) - set(cases)
        if missing:
            raise SystemExit(f"upgrade.py: no case named {', '.join(sorted(missing))}")
        cases = {name: cases[name] for name in names}
    selected = dict(cases)
    if plants:
        for name, case in cases.items():
            for plant, wanted in case.get("plants", {}).items():
                selected[f"{name}-plant-{plant}"] = dict(case, plant=plant, expect_failure=wanted)
    return selected


# ------------------------------------------------------------------- main ----
def main():
    parser = argparse.ArgumentParser(description="field update and dual boot at the pins")
    parser.add_argument("--build", required=True)
    parser.add_argument("--sim", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--jobs", type=int, default=6, help="chains run side by side")
    parser.add_argument("--golden-rtl", help="RTL of the golden image, default the release")
    parser.add_argument("--update-rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--update-ref", help="commit whose RTL builds the update image")
    parser.add_argument("--image-bytes", type=int, help="update stand-in length, default per case")
    parser.add_argument("--self-test", action="store_true",
                        help="also run the planted faults, each of which must fail")
    parser.add_argument("--no-compile", action="store_true")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    started = time.time()
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)

    cases = load_cases(args.cases, args.self_test)
    if not cases:
        raise SystemExit("upgrade.py: no cases")
    index = run.model_index(args.build, 1)[1]

    rtl = {"golden": os.path.abspath(args.golden_rtl) if args.golden_rtl else release_rtl(args.build),
           "update": update_rtl(args)}
    binaries = {}
    if args.no_compile:
        for image in rtl:
            folder = run.binary_folder("top", args.sim, args.build, image)
            binaries[image] = ([os.path.join(folder, "obj", "sim")] if args.sim == "verilator"
                               else ["vvp", "-n", os.path.join(folder, "sim.vvp")])
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            built = pool.map(lambda image: run.compile_sim("top", args.sim, args.build, rtl[image],
                                                           None, image, 1), rtl)
            binaries = dict(zip(rtl, built))

    chains = [Chain(name, case, args, binaries, index) for name, case in cases.items()]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        done = list(pool.map(Chain.run, chains))

    failed = []
    for chain in done:
        wanted = chain.case.get("expect_failure")
        if wanted:
            caught = [failure for failure in chain.failures if wanted in failure]
            verdict = "PASS" if caught else "FAIL"
            outcome = f"failed as planted: {caught[0]}" if caught else \
                f"planted fault not caught, expected a failure with '{wanted}'"
        else:
            verdict = "FAIL" if chain.failures else "PASS"
            outcome = f"{len(chain.case['boots'])} boots"
        print(f"{verdict} upgrade {chain.name}: {outcome}, {chain.wall:.0f} s")
        for line in chain.lines:
            print(f"    {line}")
        if verdict == "FAIL":
            failed.append(chain.name)
    print(f"{len(done) - len(failed)} passed, {len(failed)} failed, wall {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
