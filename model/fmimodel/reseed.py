# ============================================================================
# reseed.py : retries of repetitive seeds in the update image
# ============================================================================
from dataclasses import dataclass

import numpy as np

from .genome import codes_of
from .search import (INVALID, WHOLE, WHOLE_ECC, search_batch, seed_ecc, seed_empty, seed_n,
                     seed_rep)

MAX_RETRIES = 4
STEP = 5
BOUND_MASK = (1 << 26) - 1

# Outcome codes
NONE = 0
NARROWED = 1
REPETITIVE = 2
RETRY_EMPTY = 3
RETRY_ECC = 4
BLOCKED = 5
OUTCOMES = ("NONE", "NARROWED", "REPETITIVE", "RETRY_EMPTY", "RETRY_ECC", "BLOCKED")

# End of one retry
COMPLETED = 0


@dataclass
class Reseeds:
    """Per read and per retried seed (column 0 seed 1, column 1 seed 2)."""
    outcome: np.ndarray
    extension: np.ndarray
    top: np.ndarray
    bot: np.ndarray
    retries: np.ndarray
    steps: np.ndarray
    lines: np.ndarray

    @classmethod
    def empty(cls, count):
        return cls(*(np.zeros((count, 2), dtype=np.int64) for _ in range(7)))


def codes_of_reads(reads):
    count = len(reads)
    width = max([len(read) for read in reads] + [1])
    codes = np.zeros((count, width), dtype=np.uint8)
    for row, read in enumerate(reads):
        values = codes_of(read)
        codes[row, :values.size] = np.where(values > 3, 0, values)
    return codes


def extend_many(index, codes, rows, top, bot, high, bad_lines=frozenset()):
    """One retry: backward steps at high down to high - STEP + 1 from [top, bot)."""
    rows = np.asarray(rows, dtype=np.int64)
    top = np.array(top, dtype=np.int64)
    bot = np.array(bot, dtype=np.int64)
    high = np.asarray(high, dtype=np.int64)
    count = rows.size
    lines = np.zeros(count, dtype=np.int64)
    steps = np.zeros(count, dtype=np.int64)
    end = np.full(count, COMPLETED, dtype=np.int64)
    bad = None if not bad_lines else np.array(sorted(bad_lines), dtype=np.int64)
    C = np.array(index.C, dtype=np.int64)

    for offset in range(STEP):
        live = np.flatnonzero(end == COMPLETED)
        if live.size == 0:
            break
        x = codes[rows[live], high[live] - offset].astype(np.int64)
        top_line = top[live] >> 5
        bot_line = (bot[live] - 1) >> 5
        steps[live] += 1
        lines[live] += np.where(top_line == bot_line, 1, 2)

        # Uncorrectable line ends the retry before the rank
        if bad is not None:
            failed = np.isin(top_line, bad) | np.isin(bot_line, bad)
            end[live[failed]] = RETRY_ECC
            keep = ~failed
            live, x, top_line, bot_line = live[keep], x[keep], top_line[keep], bot_line[keep]

        new_top = C[x] + index.occ_array(x, top_line, top[live] & 31)
        new_bot = C[x] + index.occ_array(x, bot_line, ((bot[live] - 1) & 31) + 1)
        top[live] = new_top
        bot[live] = new_bot
        end[live[new_top >= new_bot]] = RETRY_EMPTY

    return top, bot, lines, steps, end


def candidates(status, seed, retries):
    status = np.asarray(status, dtype=np.int64)
    handed = (status & (WHOLE | WHOLE_ECC | INVALID)) == 0
    found = (status & (seed_empty(seed) | seed_n(seed) | seed_ecc(seed))) == 0
    return handed & found & ((status & seed_rep(seed)) != 0) & (retries >= 1)


def reseed_golden(index, codes, lengths, status, slots, rep_limit, retries,
                  bad_lines=frozenset()):
    """Retries of seeds 1 and 2 on top of golden results."""
    if not 0 <= retries <= MAX_RETRIES:
        raise ValueError(f"retries {retries} outside 0 to {MAX_RETRIES}")
    count = len(status)
    out = Reseeds.empty(count)
    if retries == 0 or count == 0:
        return out
    status = np.asarray(status, dtype=np.int64)
    k = np.asarray(lengths, dtype=np.int64) // 3

    for column, seed in enumerate((1, 2)):
        chosen = candidates(status, seed, retries)
        blocked = chosen & ((status & seed_n(seed - 1)) != 0)
        out.outcome[blocked, column] = BLOCKED

        live = np.flatnonzero(chosen & ~blocked)
        top = slots[live, seed, 0].astype(np.int64)
        bot = slots[live, seed, 1].astype(np.int64)
        start = seed * k[live]
        for retry in range(1, retries + 1):
            if live.size == 0:
                break
            high = start - STEP * (retry - 1) - 1
            new_top, new_bot, lines, steps, end = extend_many(index, codes, live, top, bot,
                                                              high, bad_lines)
            out.retries[live, column] += 1
            out.steps[live, column] += steps
            out.lines[live, column] += lines
            out.outcome[live[end != COMPLETED], column] = end[end != COMPLETED]

            # Completed retry
            done = end == COMPLETED
            rows = live[done]
            out.top[rows, column] = new_top[done]
            out.bot[rows, column] = new_bot[done]
            out.extension[rows, column] = STEP * retry
            narrowed = new_bot[done] - new_top[done] <= rep_limit
            out.outcome[rows[narrowed], column] = NARROWED
            if retry == retries:
                out.outcome[rows[~narrowed], column] = REPETITIVE

            going = np.flatnonzero(done)[~narrowed]
            live, top, bot, start = live[going], new_top[going], new_bot[going], start[going]
    return out


def reseed_batch(index, reads, rep_limit, retries, bad_lines=frozenset()):
    """Golden status and slots, lines with retry steps, and the reseeds."""
    status, lines, slots = search_batch(index, reads, rep_limit, bad_lines)
    lengths = np.array([len(read) for read in reads], dtype=np.int64)
    reseeds = reseed_golden(index, codes_of_reads(reads), lengths, status, slots,
                            rep_limit, retries, bad_lines)
    return status, lines + reseeds.lines.sum(axis=1), slots, reseeds


# ---------------------------------------------------------------------------
# Long record words 8 to 11
# ---------------------------------------------------------------------------

def words_of(reseeds):
    out = np.zeros((reseeds.outcome.shape[0], 4), dtype=np.int64)
    for column in range(2):
        out[:, 2 * column] = pack_top(reseeds.top[:, column], reseeds.outcome[:, column])
        out[:, 2 * column + 1] = pack_bot(reseeds.bot[:, column], reseeds.extension[:, column])
    return out


def pack_top(top, outcome):
    top, outcome = np.asarray(top, dtype=np.int64), np.asarray(outcome, dtype=np.int64)
    if (top > BOUND_MASK).any() or (top < 0).any() or ((outcome < 0) | (outcome > 5)).any():
        raise ValueError("reseeded top or outcome out of range")
    return top | (outcome << 26)


def pack_bot(bot, extension):
    bot, extension = np.asarray(bot, dtype=np.int64), np.asarray(extension, dtype=np.int64)
    if (bot > BOUND_MASK).any() or (bot < 0).any() \
            or ((extension < 0) | (extension > STEP * MAX_RETRIES)).any():
        raise ValueError("reseeded bot or extension out of range")
    return bot | (extension << 26)


def unpack_words(words):
    """(top, bot, outcome, extension) per read for seeds 1 and 2."""
    words = np.asarray(words, dtype=np.int64).reshape(-1, 4)
    if (words >> 32).any() or (words[:, 0::2] >> 29).any() or (words[:, 1::2] >> 31).any():
        raise ValueError("reseed word with a reserved bit set")
    top = words[:, 0::2] & BOUND_MASK
    bot = words[:, 1::2] & BOUND_MASK
    outcome = words[:, 0::2] >> 26
    extension = words[:, 1::2] >> 26
    if (outcome > BLOCKED).any():
        raise ValueError("reseed outcome 6 or 7")
    return top, bot, outcome, extension


def retries_started(outcome, extension):
    outcome = np.asarray(outcome, dtype=np.int64)
    failed = (outcome == RETRY_EMPTY) | (outcome == RETRY_ECC)
    return np.asarray(extension, dtype=np.int64) // STEP + failed


# ---------------------------------------------------------------------------
# Origins
# ---------------------------------------------------------------------------

def origin_position(origin, length, genome_length):
    """Text position of a workload read's first base, None for random reads."""
    fields = origin.split(":")
    if len(fields) < 2 or fields[1][:1] not in "+-" or not fields[1][1:].isdigit():
        return None
    start = int(fields[1][1:])
    if fields[1][0] == "+":
        return start
    return 2 * genome_length - start - length


def interval_holds(sa, top, bot, position):
    return bool(top < bot and (np.asarray(sa[top:bot]) == position).any())


def trace_extension(index, codes, top, bot, high, low):
    """Scalar steps from [top, bot) at high down to low, as (position, top line, bot line)."""
    steps = []
    for position in range(high, low - 1, -1):
        if top >= bot:
            break
        x = int(codes[position])
        top_line, bot_line = top >> 5, (bot - 1) >> 5
        steps.append((position, top_line, bot_line))
        top = index.C[x] + index.occ_line(x, top_line, top & 31)
        bot = index.C[x] + index.occ_line(x, bot_line, ((bot - 1) & 31) + 1)
    return steps
