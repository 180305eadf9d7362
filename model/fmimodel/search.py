# ============================================================================
# search.py : whole-read and seed backward search
# ============================================================================
from dataclasses import dataclass, field

import numpy as np

from .genome import codes_of
from .index import JUMP_BASES

MIN_LENGTH = 75
MAX_LENGTH = 150

# Status bits
WHOLE = 1 << 0
WHOLE_N = 1 << 1
WHOLE_ECC = 1 << 2
INVALID = 1 << 3


def seed_empty(s):
    return 1 << (4 + 4 * s)


def seed_n(s):
    return 1 << (5 + 4 * s)


def seed_ecc(s):
    return 1 << (6 + 4 * s)


def seed_rep(s):
    return 1 << (7 + 4 * s)


@dataclass
class Result:
    status: int = 0
    lines: int = 0
    slots: list = field(default_factory=lambda: [(0, 0), (0, 0), (0, 0)])


def seed_bounds(length):
    k = length // 3
    return [(0, k), (k, 2 * k), (2 * k, length)]


# ---------------------------------------------------------------------------
# Lockstep search of many strings
# ---------------------------------------------------------------------------

class Searches:
    def __init__(self, count):
        self.top = np.zeros(count, dtype=np.int64)
        self.bot = np.zeros(count, dtype=np.int64)
        self.lines = np.zeros(count, dtype=np.int64)
        self.empty = np.zeros(count, dtype=bool)
        self.ecc = np.zeros(count, dtype=bool)
        self.capture_top = np.zeros(count, dtype=np.int64)
        self.capture_bot = np.zeros(count, dtype=np.int64)
        self.capture_empty = np.zeros(count, dtype=bool)


def search_many(index, codes, rows, starts, ends, capture=None, bad_lines=None):
    """Search codes[rows, starts:ends] for every row, interval kept at capture."""
    rows = np.asarray(rows, dtype=np.int64)
    starts = np.asarray(starts, dtype=np.int64)
    ends = np.asarray(ends, dtype=np.int64)
    count = rows.size
    out = Searches(count)
    if count == 0:
        return out
    capture = np.full(count, -1, dtype=np.int64) if capture is None \
        else np.asarray(capture, dtype=np.int64)
    bad = None if not bad_lines else np.array(sorted(bad_lines), dtype=np.int64)
    C = np.array(index.C, dtype=np.int64)

    # Jump lookup
    word = np.zeros(count, dtype=np.int64)
    for offset in range(JUMP_BASES):
        word = (word << 2) | codes[rows, ends - JUMP_BASES + offset].astype(np.int64)
    out.top = index.jump[word, 0].astype(np.int64)
    out.bot = index.jump[word, 1].astype(np.int64)
    out.empty = out.top >= out.bot
    out.capture_empty[:] = True

    position = ends - JUMP_BASES - 1
    active = ~out.empty & (position >= starts)
    while active.any():
        live = np.flatnonzero(active)
        top = out.top[live]
        bot = out.bot[live]
        x = codes[rows[live], position[live]].astype(np.int64)

        # Lines of the step
        top_line = top >> 5
        bot_line = (bot - 1) >> 5
        out.lines[live] += np.where(top_line == bot_line, 1, 2)
        if bad is not None:
            failed = np.isin(top_line, bad) | np.isin(bot_line, bad)
            out.ecc[live[failed]] = True
            keep = ~failed
            live, top, bot, x = live[keep], top[keep], bot[keep], x[keep]
            top_line, bot_line = top_line[keep], bot_line[keep]

        # Rank of both bounds
        new_top = C[x] + index.occ_array(x, top_line, top & 31)
        new_bot = C[x] + index.occ_array(x, bot_line, ((bot - 1) & 31) + 1)
        out.top[live] = new_top
        out.bot[live] = new_bot
        gone = new_top >= new_bot
        out.empty[live[gone]] = True

        at_capture = position[live] == capture[live]
        hold = live[at_capture]
        out.capture_top[hold] = new_top[at_capture]
        out.capture_bot[hold] = new_bot[at_capture]
        out.capture_empty[hold] = gone[at_capture]

        position[live] -= 1
        active = ~out.empty & ~out.ecc & (position >= starts)

    # Searches that ended empty report no interval
    out.top[out.empty | out.ecc] = 0
    out.bot[out.empty | out.ecc] = 0
    out.capture_top[out.capture_empty] = 0
    out.capture_bot[out.capture_empty] = 0
    return out


def search_string(index, codes, a, b, bad_lines=frozenset()):
    codes = np.asarray(codes, dtype=np.uint8).reshape(1, -1)
    out = search_many(index, codes, [0], [a], [b], bad_lines=bad_lines)
    return int(out.top[0]), int(out.bot[0]), int(out.lines[0]), bool(out.empty[0])


def trace_string(index, codes, a, b):
    """Scalar search of codes[a, b) giving the lines read by every step."""
    word = 0
    for offset in range(JUMP_BASES):
        word = (word << 2) | int(codes[b - JUMP_BASES + offset])
    top, bot = int(index.jump[word, 0]), int(index.jump[word, 1])
    steps = []
    position = b - JUMP_BASES - 1
    while top < bot and position >= a:
        x = int(codes[position])
        top_line, bot_line = top >> 5, (bot - 1) >> 5
        steps.append((position, top_line, bot_line))
        top = index.C[x] + index.occ_line(x, top_line, top & 31)
        bot = index.C[x] + index.occ_line(x, bot_line, ((bot - 1) & 31) + 1)
        position -= 1
    if top >= bot:
        top = bot = 0
    return top, bot, steps


# ---------------------------------------------------------------------------
# Read search
# ---------------------------------------------------------------------------

def search_batch(index, reads, rep_limit, bad_lines=frozenset()):
    """Results for a list of base strings as parallel arrays."""
    count = len(reads)
    lengths = np.array([len(read) for read in reads], dtype=np.int64)
    width = max(MAX_LENGTH, int(lengths.max()) if count else 0)
    codes = np.zeros((count, width), dtype=np.uint8)
    non_acgt = np.zeros((count, width), dtype=bool)
    for row, read in enumerate(reads):
        values = codes_of(read)
        non_acgt[row, :values.size] = values > 3
        codes[row, :values.size] = np.where(values > 3, 0, values)

    status = np.zeros(count, dtype=np.int64)
    lines = np.zeros(count, dtype=np.int64)
    slots = np.zeros((count, 3, 2), dtype=np.int64)

    valid = (lengths >= MIN_LENGTH) & (lengths <= MAX_LENGTH)
    status[~valid] = INVALID
    k = lengths // 3

    # N flags per seed
    cumulative = np.concatenate([np.zeros((count, 1), dtype=np.int64),
                                 np.cumsum(non_acgt, axis=1)], axis=1)
    rows = np.arange(count)
    holds_n = cumulative[rows, np.minimum(lengths, width)] > 0
    seed_has_n = np.stack([
        cumulative[rows, k] > 0,
        cumulative[rows, 2 * k] - cumulative[rows, k] > 0,
        cumulative[rows, np.minimum(lengths, width)] - cumulative[rows, 2 * k] > 0,
    ], axis=1) & valid[:, None]
    status[valid & holds_n] |= WHOLE_N
    for s in range(3):
        status[seed_has_n[:, s]] |= seed_n(s)

    # Whole read, or seed 2 alone when the read holds N
    whole_rows = np.flatnonzero(valid & ~seed_has_n[:, 2])
    whole_start = np.where(holds_n[whole_rows], 2 * k[whole_rows], 0)
    whole = search_many(index, codes, whole_rows, whole_start, lengths[whole_rows],
                        capture=2 * k[whole_rows], bad_lines=bad_lines)
    lines[whole_rows] += whole.lines

    failed = whole.ecc
    status[whole_rows[failed]] |= WHOLE_ECC
    matched = ~failed & ~whole.empty & ~holds_n[whole_rows]
    hit = whole_rows[matched]
    status[hit] |= WHOLE
    slots[hit, 0, 0] = whole.top[matched]
    slots[hit, 0, 1] = whole.bot[matched]

    # Seed 2 from the whole-read search
    open_rows = ~failed & ~matched
    seed2 = whole_rows[open_rows]
    slots[seed2, 2, 0] = whole.capture_top[open_rows]
    slots[seed2, 2, 1] = whole.capture_bot[open_rows]
    status[seed2[whole.capture_empty[open_rows]]] |= seed_empty(2)

    # Seeds 0 and 1
    go_on = valid & ((status & (WHOLE | WHOLE_ECC)) == 0)
    for s in range(2):
        seed_rows = np.flatnonzero(go_on & ~seed_has_n[:, s])
        result = search_many(index, codes, seed_rows, s * k[seed_rows],
                             (s + 1) * k[seed_rows], bad_lines=bad_lines)
        lines[seed_rows] += result.lines
        slots[seed_rows, s, 0] = result.top
        slots[seed_rows, s, 1] = result.bot
        status[seed_rows[result.empty & ~result.ecc]] |= seed_empty(s)
        status[seed_rows[result.ecc]] |= seed_ecc(s)

    # Repetitive seeds
    for s in range(3):
        size = slots[:, s, 1] - slots[:, s, 0]
        status[go_on & (size > rep_limit)] |= seed_rep(s)

    return status, lines, slots


def search_read(index, bases, rep_limit, bad_lines=frozenset()):
    status, lines, slots = search_batch(index, [bases], rep_limit, bad_lines)
    return Result(int(status[0]), int(lines[0]),
                  [(int(slots[0, s, 0]), int(slots[0, s, 1])) for s in range(3)])


def invalid_result():
    return Result(INVALID, 0, [(0, 0), (0, 0), (0, 0)])
