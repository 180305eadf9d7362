#!/usr/bin/env python3
# ============================================================================
# intake_cases.py : stimulus and expected streams for the intake testbench
# ============================================================================
"""Write the command file and expected streams for tb_intake.v."""

import argparse
import os
import random
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../model"))
from fmimodel import frames  # noqa: E402

BUFFER_WORDS = 16384
RESULT_SLOTS = 256
MASK32 = 0xFFFFFFFF

# tb opcodes
OP_END = 0x00
OP_WORD = 0x01
OP_MODE_LOAD = 0x02
OP_INDEX_VALID = 0x03
OP_REP_LIMIT = 0x04
OP_SETTLE = 0x05
OP_CHECK_CREDIT = 0x06
OP_CHECK_COUNT = 0x07
OP_RELEASE_MODE = 0x08
OP_RESET = 0x09
OP_GLOBAL_RESET = 0x0A
OP_CHECK_EMPTY = 0x0B
OP_FREE_MODE = 0x0C
OP_READBACK = 0x0D
OP_WAIT = 0x0E
OP_CHECK_OUTSTANDING = 0x0F
OP_RELEASE_COUNT = 0x10
OP_STALLS = 0x11
OP_RATE_START = 0x12
OP_RATE_CHECK = 0x13
OP_NOTE = 0x14
OP_RESEED = 0x15
OP_EMPTY_MODEL = 0x16
OP_EMPTY_LOW = 0x17
OP_CHECK_LEVEL = 0x18
OP_RESET_LATENCY = 0x19
OP_READBACK_HELD = 0x1A

# tb counters
COUNT_ADM = 0
COUNT_DISP = 1
COUNT_RES = 2
COUNT_PROBE = 3
COUNT_DROP_LOAD = 4
COUNT_DROP_INVALID = 5
COUNT_DROP_FULL = 6
COUNT_UNKNOWN = 7
COUNT_INVALID = 8
COUNT_ADMITTED = 9
COUNT_LOAD_WORDS = 10


def words_of(payload):
    payload = frames.pad4(payload)
    return [struct.unpack(">I", payload[i:i + 4])[0] for i in range(0, len(payload), 4)]


# ============================================================================
# Expected descriptor
# ============================================================================
def jump_entry(address):
    top = (address << 12) | 0xA5C
    bot = (0x3C1 << 14) | address
    return (top << 26) | bot


def kmer_address(bases, end):
    address = 0
    for p in range(end - 7, end):
        address = (address << 2) | bases[p]
    return address


def descriptor(slot, length, bases, positions, rep_limit, retries=None):
    k = length // 3
    flags = 0
    for p in positions:
        flags |= 1
        if p < k:
            flags |= 2
        elif p < 2 * k:
            flags |= 4
        else:
            flags |= 8

    def string_fields(end, n_flag):
        if flags & n_flag:
            return 0, 0
        return jump_entry(kmer_address(bases, end)), bases[end - 8]

    jump_whole, first_whole = string_fields(length, 8)
    jump_seed0, first_seed0 = string_fields(k, 2)
    jump_seed1, first_seed1 = string_fields(2 * k, 4)
    fields = (slot | length << 8 | flags << 16 | rep_limit << 20 |
              jump_whole << 46 | jump_seed0 << 98 | jump_seed1 << 150 |
              first_whole << 202 | first_seed0 << 204 | first_seed1 << 206)

    # reseeding build: bases below seeds 1 and 2, whatever code the record holds
    if retries is not None:
        fields |= bases[k - 1] << 208 | bases[2 * k - 1] << 210 | retries << 212
    return fields


# ============================================================================
# Scenario with a model of the card's visible state
# ============================================================================
class Read:
    def __init__(self, read_id, length, bases, positions):
        # A listed position carries N in the read and code 0 in the record.
        letters = ["N" if i in positions else "ACGT"[c] for i, c in enumerate(bases)]
        self.read_id = read_id
        self.length = length
        self.bases = [0 if i in positions else c for i, c in enumerate(bases)]
        self.positions = positions
        self.record = frames.read_record(read_id, "".join(letters), positions=list(positions))
        self.words = len(self.record) // 4
        self.valid = 75 <= length <= 150 and all(p < length for p in positions)
        self.retries = 0


class Scenario:
    def __init__(self, seed, reseed):
        self.rng = random.Random(seed)
        self.reseed_build = reseed
        self.reseed = 0
        self.level = 0
        self.empty_low = False
        self.kind_hold = False
        self.kinds = []
        self.commands = []
        self.adm = []
        self.desc = []
        self.bases = []
        self.res = []
        self.load_words = []
        self.counts = [0] * 11
        self.next_id = 0x1000
        self.seq = 0
        self.host_total = 0
        self.t_latest = 0
        self.buffer = []
        self.admitted = 0
        self.released = 0
        self.release_auto = True
        self.mode_load = 0
        self.index_valid = 1
        self.rep_limit = 0x155

    # commands
    def op(self, code, a=0, b=0):
        self.commands.append((code, a & MASK32, b & MASK32))

    def note(self, number):
        self.op(OP_NOTE, number)

    def send(self, payload, cut=None):
        words = words_of(payload)
        if cut is not None:
            words = words[:cut]
        for i, w in enumerate(words):
            self.op(OP_WORD, w, 1 if (i == len(words) - 1 and cut is None) else 0)

    # reads
    def random_read(self, length=None, positions=(), invalid_length=None):
        if length is None:
            length = self.rng.randint(75, 150)
        if invalid_length is not None:
            length = invalid_length
        bases = [self.rng.randrange(4) for _ in range(length)]
        read = Read(self.next_id, length, bases, sorted(positions))
        self.next_id += 1
        return read

    # model
    def admit_all(self):
        self.kind_hold = False
        while self.buffer and self.admitted - self.released < RESULT_SLOTS:
            # a change of kind waits for every earlier read to leave
            kind = int(self.reseed_build and self.buffer[0].retries != 0)
            if kind != self.level and (self.admitted != self.released or self.empty_low):
                self.kind_hold = True
                break
            self.level = kind
            self.kinds.append(kind)
            read = self.buffer.pop(0)
            slot = self.admitted % RESULT_SLOTS
            self.admitted += 1
            self.counts[COUNT_ADM] += 1
            self.counts[COUNT_ADMITTED] += 1
            self.adm.append((slot, read.read_id))
            if read.valid:
                retries = read.retries if self.reseed_build else None
                self.desc.append(descriptor(slot, read.length, read.bases,
                                            read.positions, self.rep_limit, retries))
                code = 0
                for i, x in enumerate(read.bases):
                    code |= x << (2 * i)
                self.bases.append(code)
                self.counts[COUNT_DISP] += 1
            else:
                self.res.append(slot)
                self.counts[COUNT_RES] += 1
                self.counts[COUNT_INVALID] += 1
            if self.release_auto:
                self.released = self.admitted

    # A read held at a change of kind has been parsed, and so has the read
    # behind it if a slot is left for it, so neither takes buffer space.
    def buffered_words(self):
        parsed = 0
        if self.kind_hold:
            parsed = min(2, RESULT_SLOTS - (self.admitted - self.released))
        return sum(r.words for r in self.buffer[parsed:])

    def credit(self):
        return (self.t_latest - self.buffered_words() + BUFFER_WORDS) & MASK32

    def take_t(self, value):
        step = (value - self.t_latest) & MASK32
        if step != 0 and not step >> 31:
            self.t_latest = value & MASK32

    def batch(self, reads, lost=False, total=None, malformed=None):
        """Send one READ_BATCH, or account for one lost on the link."""
        words = sum(r.words for r in reads)
        self.host_total = (self.host_total + words) & MASK32
        arg = self.host_total if total is None else total
        count = len(reads)
        payload = frames.read_batch(self.seq, arg, [r.record for r in reads])
        if malformed == "overrun":
            payload = payload[:-4]
        elif malformed == "extra":
            payload = payload + bytes(4)
        self.seq = (self.seq + 1) & 0xFFFF
        if lost:
            return
        for r in reads:
            r.retries = self.reseed
        self.send(payload)
        if malformed:
            self.counts[COUNT_UNKNOWN] += 1
            return
        self.take_t(arg)
        if count == 0:
            self.counts[COUNT_PROBE] += 1
        elif self.mode_load:
            self.counts[COUNT_DROP_LOAD] += 1
        elif not self.index_valid:
            self.counts[COUNT_DROP_INVALID] += 1
        elif self.buffered_words() + words > BUFFER_WORDS:
            self.counts[COUNT_DROP_FULL] += 1
        else:
            self.buffer.extend(reads)
        self.admit_all()

    def probe(self, total=None):
        self.batch([], total=total)

    def load_frame(self, builder, entries):
        values = [self.rng.randrange(1 << 26) for _ in range(2 * entries)]
        if builder is frames.load_close:
            payload = frames.load_close(self.seq, self.rng.getrandbits(64))
        elif builder is frames.load_super:
            payload = builder(self.seq, self.rng.randrange(2048), values[:entries])
        else:
            payload = builder(self.seq, self.rng.randrange(1024), values)
        self.seq = (self.seq + 1) & 0xFFFF
        self.send(payload)
        words = words_of(payload)
        for i, w in enumerate(words):
            self.load_words.append((w, 1 if i == len(words) - 1 else 0))
        self.counts[COUNT_LOAD_WORDS] += len(words)

    def unknown_frame(self, payload):
        self.send(payload)
        self.seq = (self.seq + 1) & 0xFFFF
        self.counts[COUNT_UNKNOWN] += 1

    def settle(self):
        self.op(OP_SETTLE, 300)
        self.admit_all()

    def check_all(self):
        self.op(OP_CHECK_CREDIT, self.credit())
        for index, value in enumerate(self.counts):
            self.op(OP_CHECK_COUNT, index, value)
        self.op(OP_CHECK_OUTSTANDING, self.admitted - self.released)
        self.op(OP_CHECK_LEVEL, self.level)

    # A batch takes its verdict a few cycles after its last word is accepted.
    def set_mode_load(self, value):
        self.op(OP_WAIT, 10)
        self.mode_load = value
        self.op(OP_MODE_LOAD, value)

    def set_index_valid(self, value):
        self.op(OP_WAIT, 10)
        self.index_valid = value
        self.op(OP_INDEX_VALID, value)

    def set_rep_limit(self, value):
        self.rep_limit = value
        self.op(OP_REP_LIMIT, value)

    # R is latched at parse, so it changes only when no sent read waits to be
    # parsed. The caller leaves at most one read held ahead of the parser.
    def set_reseed(self, value):
        self.op(OP_WAIT, 150)
        self.reseed = value
        self.op(OP_RESEED, value)

    def set_empty_low(self, value):
        self.empty_low = value
        self.op(OP_EMPTY_LOW, int(value))
        self.admit_all()

    def release_hold(self):
        self.release_auto = False
        self.op(OP_RELEASE_MODE, 0)

    def release_resume(self):
        self.release_auto = True
        self.op(OP_RELEASE_MODE, 1)
        self.released = self.admitted
        self.admit_all()

    def release(self, count):
        self.op(OP_RELEASE_COUNT, count)
        self.released += count
        self.admit_all()

    def core_reset(self, first_cycle_access=True):
        self.op(OP_SETTLE, 100)
        self.op(OP_RESET, 4, 1 if first_cycle_access else 0)
        self.buffer = []
        self.admitted = 0
        self.released = 0
        self.level = 0
        self.kind_hold = False

    def global_reset(self):
        self.op(OP_GLOBAL_RESET, 4)
        self.reseed = 0
        self.level = 0
        self.kind_hold = False
        self.buffer = []
        self.admitted = 0
        self.released = 0
        self.t_latest = 0
        self.host_total = 0

    # batches of reads that fit an Ethernet frame
    def batches_of(self, reads, limit_words=360):
        group = []
        size = 0
        for r in reads:
            if group and (size + r.words > limit_words or len(group) == 255):
                yield group
                group, size = [], 0
            group.append(r)
            size += r.words
        if group:
            yield group

    def read_of_size(self, size):
        """One valid read whose record takes the given number of words."""
        lengths = {7: 75, 8: 90, 9: 110, 10: 120, 11: 140, 12: 150}
        if size in lengths:
            return self.random_read(lengths[size])
        count = 4 * (size - 2) - 38
        return self.random_read(150, self.rng.sample(range(150), count))

    def reads_of_words(self, words):
        """Valid reads whose records add up to exactly the given word count."""
        reads = []
        while words > 24:
            reads.append(self.read_of_size(12))
            words -= 12
        if words:
            assert words >= 7
            reads.append(self.read_of_size(words))
        return reads

    def advance_total(self, target):
        """Probe forward in steps below half the serial range."""
        while self.host_total != target:
            step = min((target - self.host_total) & MASK32, 0x40000000)
            self.host_total = (self.host_total + step) & MASK32
            self.probe()


# ============================================================================
# Cases
# ============================================================================
def build(seed, reseed):
    sc = Scenario(seed, reseed)
    rng = sc.rng
    sc.op(OP_STALLS, 1)
    sc.op(OP_FREE_MODE, 0)
    sc.op(OP_READBACK, 1)
    sc.set_mode_load(0)
    sc.set_index_valid(1)
    sc.set_rep_limit(0x155)

    # 1 every length, then N at seed edges
    sc.note(1)
    reads = [sc.random_read(length) for length in range(75, 151)]
    for length in range(75, 151):
        k = length // 3
        edges = [0, k - 8, k - 7, k - 1, k, 2 * k - 8, 2 * k - 1, 2 * k,
                 length - 8, length - 7, length - 1]
        reads.append(sc.random_read(length, [rng.choice(edges)]))
    for length in (75, 76, 77, 149, 150):
        k = length // 3
        reads.append(sc.random_read(length, [k - 1, k]))
        reads.append(sc.random_read(length, [2 * k - 1, 2 * k]))
        reads.append(sc.random_read(length, [0, length - 1]))
        reads.append(sc.random_read(length, list(range(0, length, 9))))
    rng.shuffle(reads)
    for group in sc.batches_of(reads):
        sc.batch(group)
    sc.settle()
    sc.check_all()

    # 2 invalid records mixed into valid ones, result port stalled
    sc.note(2)
    reads = []
    for length in (0, 1, 8, 74, 151, 200, 255):
        reads.append(sc.random_read(invalid_length=length))
    reads.append(sc.random_read(100, [100]))
    reads.append(sc.random_read(75, [3, 255]))
    reads.append(sc.random_read(150, [149, 150]))
    reads.append(sc.random_read(0, [0]))
    reads += [sc.random_read() for _ in range(20)]
    rng.shuffle(reads)
    sc.set_rep_limit(0x2ABCDEF)
    for group in sc.batches_of(reads, 120):
        sc.batch(group)
    sc.settle()
    sc.check_all()

    # 3 load frames pass whole, other types are dropped, bad batches are dropped
    sc.note(3)
    sc.load_frame(frames.load_lines, 4)
    sc.load_frame(frames.load_jump, 3)
    sc.unknown_frame(frames.reg_read(sc.seq, 0x40))
    sc.load_frame(frames.load_super, 5)
    sc.unknown_frame(frames.reg_write(sc.seq, 0x44, 7))
    sc.load_frame(frames.load_close, 0)
    sc.unknown_frame(frames.header(frames.FLASH, 1, sc.seq, 0) + bytes(20))
    sc.unknown_frame(frames.result_batch(sc.seq, 0, []))
    sc.batch([sc.random_read() for _ in range(3)], malformed="overrun")
    sc.batch([sc.random_read() for _ in range(3)], malformed="extra")
    sc.batch([sc.random_read() for _ in range(2)])
    sc.settle()
    sc.check_all()

    # 4 drops in load mode and without a valid index still advance T
    sc.note(4)
    sc.set_mode_load(1)
    sc.batch([sc.random_read() for _ in range(5)])
    sc.load_frame(frames.load_lines, 2)
    sc.probe()
    sc.set_mode_load(0)
    sc.set_index_valid(0)
    sc.batch([sc.random_read() for _ in range(4)])
    sc.set_index_valid(1)
    sc.settle()
    sc.op(OP_CHECK_EMPTY, 1)
    sc.check_all()

    # 5 probes, stale totals, lost batches and totals across the wrap
    sc.note(5)
    sc.probe()
    sc.probe(total=sc.host_total - 50)
    sc.batch([sc.random_read() for _ in range(6)], lost=True)
    sc.probe()
    sc.settle()
    sc.check_all()
    sc.batch([sc.random_read() for _ in range(3)], lost=True)
    sc.batch([sc.random_read() for _ in range(3)])
    sc.settle()
    sc.check_all()
    sc.advance_total(MASK32 - 20)
    sc.batch([sc.random_read(75) for _ in range(6)])
    sc.settle()
    sc.check_all()

    # 6 admission stops at 256 outstanding and resumes on release
    sc.note(6)
    sc.release_hold()
    reads = [sc.random_read() for _ in range(300)]
    for group in sc.batches_of(reads):
        sc.batch(group)
    sc.settle()
    sc.op(OP_CHECK_EMPTY, 0)
    sc.check_all()
    sc.release(10)
    sc.settle()
    sc.check_all()
    sc.release(1)
    sc.settle()
    sc.check_all()

    # 7 host at the limit fills the buffer exactly, one more word is dropped
    sc.note(7)
    sc.op(OP_READBACK, 0)
    room = sc.credit() - sc.host_total
    assert BUFFER_WORDS - sc.buffered_words() == room
    reads = sc.reads_of_words(room)
    for group in sc.batches_of(reads):
        sc.batch(group)
    sc.settle()
    assert sc.buffered_words() == BUFFER_WORDS
    sc.check_all()
    sc.batch([sc.random_read(75)])
    sc.settle()
    sc.check_all()
    sc.release(40)
    sc.settle()
    sc.check_all()
    room = sc.credit() - sc.host_total
    sc.batch(sc.reads_of_words(room))
    sc.settle()
    sc.check_all()

    # 8 drain the full buffer at the peak rate, 75-base reads
    sc.note(8)
    sc.op(OP_FREE_MODE, 2)
    sc.op(OP_STALLS, 0)
    sc.release_resume()
    sc.settle()
    sc.check_all()
    sc.release_hold()
    reads = [sc.random_read(75) for _ in range(256 + 600)]
    for group in sc.batches_of(reads):
        sc.batch(group)
    sc.settle()
    sc.check_all()
    sc.op(OP_RATE_START)
    sc.release_resume()
    sc.settle()
    sc.op(OP_RATE_CHECK, 600, 20)
    sc.check_all()
    sc.op(OP_FREE_MODE, 0)
    sc.op(OP_STALLS, 1)
    sc.op(OP_READBACK, 1)

    # 9 lanes without free contexts hold dispatch
    sc.note(9)
    sc.op(OP_FREE_MODE, 1)
    sc.batch([sc.random_read() for _ in range(4)])
    sc.op(OP_WAIT, 200)
    sc.op(OP_CHECK_COUNT, COUNT_DISP, sc.counts[COUNT_DISP] - 4)
    sc.op(OP_FREE_MODE, 0)
    sc.settle()
    sc.check_all()

    # 10 core reset in mid-batch with batches waiting, then a frame at once
    sc.note(10)
    sc.release_hold()
    reads = [sc.random_read() for _ in range(270)]
    for group in sc.batches_of(reads):
        sc.batch(group)
    sc.settle()
    sc.check_all()
    cut = [sc.random_read(), sc.random_read()]
    sc.send(frames.read_batch(sc.seq, sc.host_total + 30, [r.record for r in cut]), cut=5)
    sc.core_reset()
    sc.release_resume()
    sc.batch([sc.random_read() for _ in range(5)])
    sc.settle()
    sc.check_all()

    # 11 core reset in mid load frame, reset in the first cycle of traffic
    sc.note(11)
    partial = frames.load_lines(sc.seq, 0, list(range(8)))
    sc.send(partial, cut=6)
    sc.load_words.extend((w, 0) for w in words_of(partial)[:6])
    sc.counts[COUNT_LOAD_WORDS] += 6
    sc.seq += 1
    sc.core_reset()
    sc.load_frame(frames.load_jump, 2)
    sc.batch([sc.random_read() for _ in range(3)])
    sc.settle()
    sc.check_all()

    # 12 global reset clears T_latest
    sc.note(12)
    sc.global_reset()
    sc.batch([sc.random_read() for _ in range(3)])
    sc.probe()
    sc.settle()
    sc.op(OP_CHECK_EMPTY, 1)
    sc.check_all()

    # 13 descriptor fields of reseeding for every length, R from 1 to 4
    sc.note(13)
    reads = [sc.random_read(length) for length in range(75, 151)]
    for length in range(75, 151):
        k = length // 3
        reads.append(sc.random_read(length, [rng.choice([k - 1, 2 * k - 1, k - 2, 2 * k - 2])]))
    reads.append(sc.random_read(75, [24, 49]))
    reads.append(sc.random_read(150, [49, 99]))
    rng.shuffle(reads)
    quarter = len(reads) // 4 + 1
    for retries in (1, 2, 3, 4):
        sc.set_reseed(retries)
        for group in sc.batches_of(reads[(retries - 1) * quarter:retries * quarter]):
            sc.batch(group)
        sc.settle()
        sc.check_all()

    # 14 R latched at parse across RESEED writes, reads held behind a change
    # of kind, with empty falling one and two cycles after the decision
    for lag in (2, 1):
        sc.note(14)
        sc.op(OP_EMPTY_MODEL, lag, 10)
        sc.release_hold()
        sc.set_reseed(4)
        sc.batch([sc.random_read() for _ in range(5)])
        sc.settle()
        sc.set_reseed(3)
        sc.batch([sc.random_read() for _ in range(2)])
        sc.settle()
        sc.check_all()
        sc.set_reseed(0)
        sc.batch([sc.random_read()])
        sc.op(OP_WAIT, 300)
        sc.check_all()
        sc.set_reseed(2)
        sc.batch([sc.random_read() for _ in range(4)])
        sc.settle()
        sc.check_all()
        sc.release_resume()
        sc.settle()
        sc.check_all()

    # 15 an INVALID read with R = 0 into an empty buffer, then a read with
    # R = 4 that is ready two cycles after it and must wait for the buffer.
    # Empty rises 10 cycles after a release, the length of a frame of one
    # 32-byte record.
    sc.op(OP_STALLS, 0)
    sc.op(OP_FREE_MODE, 2)
    for lag in (2, 1):
        sc.note(15)
        sc.op(OP_EMPTY_MODEL, lag, 10)
        sc.release_hold()
        sc.set_reseed(4)
        sc.batch([sc.random_read(150)])
        sc.settle()
        sc.set_reseed(0)
        sc.batch([sc.random_read(invalid_length=0)])
        sc.op(OP_WAIT, 100)
        sc.set_reseed(4)
        sc.batch([sc.random_read(75), sc.random_read(75)])
        sc.settle()
        sc.check_all()
        sc.release_resume()
        sc.settle()
        sc.check_all()

    # 16 empty held low: a change of kind waits in the reseeding build only
    sc.note(16)
    sc.op(OP_EMPTY_MODEL, 2, 10)
    sc.set_empty_low(True)
    sc.batch([sc.random_read() for _ in range(3)])
    sc.settle()
    sc.check_all()
    sc.set_reseed(0)
    sc.batch([sc.random_read() for _ in range(3)])
    sc.op(OP_WAIT, 400)
    sc.check_all()
    sc.set_empty_low(False)
    sc.settle()
    sc.check_all()

    # 17 after a core reset the level is 0 and a first read with R above zero
    # is admitted as soon as a read with R = 0 would be
    sc.note(17)
    sc.core_reset()
    sc.batch([sc.random_read(120)])
    sc.settle()
    sc.op(OP_RESET_LATENCY, 0)
    sc.set_reseed(4)
    sc.batch([sc.random_read(120) for _ in range(3)])
    sc.settle()
    sc.check_all()
    sc.core_reset()
    sc.op(OP_CHECK_LEVEL, 0)
    sc.batch([sc.random_read(120)])
    sc.settle()
    sc.op(OP_RESET_LATENCY, 1)
    sc.check_all()

    # 18 a change of kind with 254 and then 255 slots in use. The held read
    # and the read behind it take a slot only when one is free, and every
    # slot in use reads back its own bases while the hold lasts. The golden
    # build has no hold and skips the case.
    sc.op(OP_STALLS, 0)
    sc.op(OP_FREE_MODE, 2)
    rounds = ((254, 0, 3), (255, 3, 0)) if reseed else ()
    for in_use, before, after in rounds:
        sc.note(18)
        sc.release_hold()
        sc.op(OP_READBACK, 0)
        sc.set_reseed(before)
        fill = [sc.random_read(150)] + [sc.random_read(75) for _ in range(in_use - 2)]
        fill.append(sc.random_read(150))
        for group in sc.batches_of(fill):
            sc.batch(group)
        sc.settle()
        sc.check_all()

        sc.op(OP_READBACK, 1)
        sc.set_reseed(after)
        sc.batch([sc.random_read(150), sc.random_read(150), sc.random_read(75),
                  sc.random_read(invalid_length=200)])
        sc.op(OP_WAIT, 200)
        sc.check_all()
        sc.op(OP_READBACK_HELD, sc.admitted - sc.released)
        sc.settle()
        sc.check_all()

        # with 255 in use the read behind the held one takes the slot just freed
        sc.release(1)
        sc.op(OP_WAIT, 200)
        sc.check_all()
        if in_use == 255:
            sc.op(OP_READBACK_HELD, sc.admitted - sc.released)
            sc.settle()
            sc.check_all()

        sc.release(in_use - 1)
        sc.settle()
        sc.check_all()
        sc.release_resume()
        sc.settle()
        sc.check_all()

    sc.op(OP_STALLS, 1)
    sc.op(OP_FREE_MODE, 0)

    sc.op(OP_END)
    return sc


def write(sc, out):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "commands.txt"), "w") as f:
        for code, a, b in sc.commands:
            f.write(f"{code:02x} {a:08x} {b:08x}\n")
    with open(os.path.join(out, "adm.hex"), "w") as f:
        for slot, read_id in sc.adm:
            f.write(f"{slot:02x}{read_id:08x}\n")
    with open(os.path.join(out, "desc.hex"), "w") as f:
        for d in sc.desc:
            f.write(f"{d:054x}\n")
    with open(os.path.join(out, "kind.hex"), "w") as f:
        for kind in sc.kinds:
            f.write(f"{kind:x}\n")
    with open(os.path.join(out, "bases.hex"), "w") as f:
        for b in sc.bases:
            f.write(f"{b:075x}\n")
    with open(os.path.join(out, "res.hex"), "w") as f:
        for slot in sc.res:
            f.write(f"{slot:02x}\n")
    with open(os.path.join(out, "load.hex"), "w") as f:
        for w, last in sc.load_words:
            f.write(f"{last:01x}{w:08x}\n")
    with open(os.path.join(out, "sizes.txt"), "w") as f:
        f.write(f"{len(sc.adm)} {len(sc.desc)} {len(sc.res)} {len(sc.load_words)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reseed", type=int, choices=(0, 1), default=0,
                        help="expectations of the build with reseeding")
    args = parser.parse_args()
    sc = build(args.seed, args.reseed)
    write(sc, args.out)
    print(f"{len(sc.commands)} commands, {len(sc.adm)} admissions, "
          f"{len(sc.desc)} dispatches, {len(sc.res)} invalid results")


if __name__ == "__main__":
    main()
