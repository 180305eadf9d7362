# ============================================================================
# check.py : self-consistency checks of the model
# ============================================================================
import itertools

import numpy as np

from . import ecc, reseed
from .genome import bases_of, make_genome, text_of
from .index import (JUMP_BASES, JUMP_ENTRIES, build_index, rotate_xor, rotate_xor_slow,
                    settings_words)
from .search import (WHOLE, search_batch, search_many, search_string, seed_bounds, seed_n,
                     trace_string)


def check_ecc():
    failures = []
    columns = list(ecc.COLUMNS_DATA) + list(ecc.COLUMNS_CHECK)
    if len(set(columns)) != 72 or any(bin(c).count("1") % 2 == 0 for c in columns):
        failures.append("ecc: data and check columns are not 72 distinct odd values")

    rng = np.random.default_rng(7)
    for _ in range(16):
        data = int(rng.integers(0, 1 << 63)) * 2 + int(rng.integers(0, 2))
        address = int(rng.integers(0, 32))
        check = ecc.encode(data, address)
        if ecc.decode(data, check, address) != (data, "clean"):
            failures.append("ecc: clean word not clean")

        # Single errors corrected
        for bit in range(72):
            bad_data = data ^ (1 << bit) if bit < 64 else data
            bad_check = check ^ (1 << (bit - 64)) if bit >= 64 else check
            if ecc.decode(bad_data, bad_check, address) != (data, "corrected"):
                failures.append(f"ecc: single error at bit {bit} not corrected")

        # Double errors and address errors uncorrectable
        for first, second in itertools.combinations(range(72), 2):
            flips = [first, second]
            bad_data, bad_check = data, check
            for bit in flips:
                if bit < 64:
                    bad_data ^= 1 << bit
                else:
                    bad_check ^= 1 << (bit - 64)
            if ecc.decode(bad_data, bad_check, address)[1] != "uncorrectable":
                failures.append(f"ecc: double error {flips} not uncorrectable")
        for wrong in range(32):
            if wrong != address and ecc.decode(data, check, wrong)[1] != "uncorrectable":
                failures.append(f"ecc: address error {address ^ wrong:#x} not uncorrectable")
    return failures


def check_index(index, sample=None, seed=11):
    failures = []
    n = index.n

    # Rank by lines against a running count
    symbols = np.asarray(index.bwt).astype(np.int8)
    symbols[index.sentinel] = 4
    if sample is None:
        positions = np.arange(n + 1)
    else:
        rng = np.random.default_rng(seed)
        positions = np.unique(np.concatenate([
            rng.integers(0, n + 1, sample), [0, n, index.sentinel, index.sentinel + 1],
            np.arange(0, n + 1, 1 << 16), np.arange(32, n + 1, 1 << 16)]))
    ends = positions + 1
    for x in range(4):
        running = np.concatenate([[0], np.cumsum(symbols == x, dtype=np.int64)])
        tops = index.occ_array(np.full(positions.size, x), positions >> 5, positions & 31)
        bots = index.occ_array(np.full(ends.size, x), (ends - 1) >> 5, ((ends - 1) & 31) + 1)
        if not np.array_equal(tops, running[positions]) \
                or not np.array_equal(bots, running[ends]):
            failures.append(f"index: occ by lines differs from the running count for {x}")
        del running

    # Jump table against seven steps from the full interval
    words = np.arange(JUMP_ENTRIES)
    top = np.zeros(JUMP_ENTRIES, dtype=np.int64)
    bot = np.full(JUMP_ENTRIES, n + 1, dtype=np.int64)
    C = np.array(index.C, dtype=np.int64)
    for offset in range(JUMP_BASES):
        x = (words >> (2 * offset)) & 3
        live = top < bot
        new_top = C[x] + index.occ_array(x, top >> 5, top & 31)
        safe_bot = np.maximum(bot, 1)
        new_bot = C[x] + index.occ_array(x, (safe_bot - 1) >> 5, ((safe_bot - 1) & 31) + 1)
        top = np.where(live, new_top, top)
        bot = np.where(live, new_bot, bot)
    empty = top >= bot
    top[empty] = 0
    bot[empty] = 0
    if not (np.array_equal(top, index.jump[:, 0]) and np.array_equal(bot, index.jump[:, 1])):
        failures.append("index: jump table differs from seven backward steps")

    # Line tags and check bits
    for line in range(0, index.nlines, max(1, index.nlines // 4096)):
        status = ecc.decode_line(line, int(index.line_words[line, 0]),
                                 int(index.line_checks[line, 0]),
                                 int(index.line_words[line, 1]),
                                 int(index.line_checks[line, 1]))[2]
        if status != "clean":
            failures.append(f"index: line {line} does not decode clean")
            break

    # Checksum against the plain loop
    settings = index.settings()
    values = np.concatenate([index.line_words.reshape(-1),
                             (index.jump[:, 0].astype(np.uint64) << np.uint64(32))
                             | index.jump[:, 1].astype(np.uint64),
                             index.superblock.astype(np.uint64),
                             np.array(settings_words(settings["C"], settings["sentinel"],
                                                     settings["text_length"]),
                                      dtype=np.uint64)])
    if rotate_xor(values) != rotate_xor_slow(values.tolist()) or \
            index.checksum() != rotate_xor_slow(values.tolist()):
        failures.append("index: vector checksum differs from the plain loop")
    return failures


def check_search(index, text, count=300, seed=5):
    failures = []
    rng = np.random.default_rng(seed)
    sa = np.asarray(index.sa)
    letters = bases_of(text)
    for _ in range(count):
        length = int(rng.integers(8, 40))
        if rng.random() < 0.7:
            start = int(rng.integers(0, text.size - length))
            probe = text[start:start + length].copy()
        else:
            probe = rng.integers(0, 4, length, dtype=np.uint8)
        top, bot, lines, empty = search_string(index, probe, 0, length)
        scalar_top, scalar_bot, steps = trace_string(index, probe, 0, length)
        scalar_lines = sum(1 if t == b else 2 for _, t, b in steps)
        if (top, bot, lines) != (scalar_top, scalar_bot, scalar_lines):
            failures.append(f"search: vector and scalar searches differ for {bases_of(probe)}")

        # Interval against a scan of the text
        pattern = bases_of(probe)
        hits = 0
        found = letters.find(pattern)
        while found >= 0:
            hits += 1
            found = letters.find(pattern, found + 1)
        inside = all(letters.startswith(pattern, int(p)) for p in sa[top:bot])
        if (bot - top != hits) or (empty != (hits == 0)) or not inside:
            failures.append(f"search: {pattern} gives [{top}, {bot}) for {hits} hits")
    return failures


def check_reads(index, text, count=200, seed=9):
    failures = []
    rng = np.random.default_rng(seed)
    reads = []
    for _ in range(count):
        length = int(rng.integers(75, 151))
        start = int(rng.integers(0, text.size - length))
        codes = text[start:start + length].copy()
        if rng.random() < 0.5:
            codes[int(rng.integers(length))] ^= 1
        reads.append(codes)
    status, lines, slots = search_batch(index, [bases_of(r) for r in reads], 64)

    # Whole-read and seed intervals against single searches
    for row, codes in enumerate(reads):
        whole = search_string(index, codes, 0, codes.size)
        if status[row] & WHOLE:
            if (int(slots[row, 0, 0]), int(slots[row, 0, 1])) != whole[:2] \
                    or lines[row] != whole[2]:
                failures.append(f"reads: read {row} whole interval or lines differ")
            continue
        spent = whole[2]
        for s, (a, b) in enumerate(seed_bounds(codes.size)):
            seed = search_string(index, codes, a, b)
            if (int(slots[row, s, 0]), int(slots[row, s, 1])) != seed[:2]:
                failures.append(f"reads: read {row} seed {s} interval differs")
            if s < 2:
                spent += seed[2]
        if lines[row] != spent:
            failures.append(f"reads: read {row} has {lines[row]} lines, expected {spent}")
    return failures


def reseed_reads(text, count=300, seed=13):
    """Reads from the text with substitutions and N, many of them from repeats."""
    rng = np.random.default_rng(seed)
    reads = []
    for _ in range(count):
        length = int(rng.integers(75, 151))
        start = int(rng.integers(0, text.size - length))
        letters = list(bases_of(text[start:start + length]))
        for position in rng.choice(length, int(rng.integers(0, 3)), replace=False):
            letters[position] = "ACGT"[("ACGT".index(letters[position]) + 1) % 4]
        if rng.random() < 0.2:
            letters[int(rng.integers(length))] = "N"
        reads.append("".join(letters))
    return reads


def check_reseed_results(index, reads, rep_limit, retries, golden, result):
    """Failures of one reseeded prediction against the golden one."""
    failures = []
    status, lines, slots = golden
    new_status, new_lines, new_slots, reseeds = result
    if not (np.array_equal(status, new_status) and np.array_equal(slots, new_slots)):
        failures.append(f"reseed: R {retries} changes a golden status or slot")
    if not np.array_equal(new_lines, lines + reseeds.lines.sum(axis=1)):
        failures.append(f"reseed: R {retries} lines are not the golden lines and retry lines")
    codes = reseed.codes_of_reads(reads)
    chosen = np.stack([reseed.candidates(status, seed, retries) for seed in (1, 2)], axis=1)
    blocked = chosen & np.stack([(status & seed_n(seed)) != 0 for seed in (0, 1)], axis=1)
    outcome, extension = reseeds.outcome, reseeds.extension
    found = np.stack([reseeds.top, reseeds.bot], axis=2)
    if ((outcome == reseed.BLOCKED) != blocked).any() or ((outcome == reseed.NONE) == chosen).any():
        failures.append(f"reseed: R {retries} outcome against the candidate rule")
    if (found[extension == 0] != 0).any() or (found[extension > 0] == 0).all(axis=-1).any():
        failures.append(f"reseed: R {retries} slot and extension disagree")
    narrowed = outcome == reseed.NARROWED
    if (found[narrowed][:, 1] - found[narrowed][:, 0] > rep_limit).any():
        failures.append(f"reseed: R {retries} NARROWED above REP_LIMIT")
    if (extension[outcome == reseed.REPETITIVE] != 5 * retries).any():
        failures.append(f"reseed: R {retries} REPETITIVE before R retries")

    # Slots and failed extensions against plain searches
    lengths = np.array([len(bases) for bases in reads], dtype=np.int64)
    k = lengths // 3
    for column, seed in enumerate((1, 2)):
        rows = np.flatnonzero(extension[:, column] > 0)
        ends = 2 * k[rows] if seed == 1 else lengths[rows]
        plain = search_many(index, codes, rows, seed * k[rows] - extension[rows, column], ends)
        if not (np.array_equal(plain.top, found[rows, column, 0])
                and np.array_equal(plain.bot, found[rows, column, 1])):
            failures.append(f"reseed: R {retries} seed {seed} slot differs from [a - e, b)")
        rows = np.flatnonzero(outcome[:, column] == reseed.RETRY_EMPTY)
        ends = 2 * k[rows] if seed == 1 else lengths[rows]
        plain = search_many(index, codes, rows, seed * k[rows] - extension[rows, column] - 5,
                            ends)
        if not plain.empty.all():
            failures.append(f"reseed: R {retries} seed {seed} RETRY_EMPTY but "
                            f"[a - e - 5, b) is found")
    return failures


def check_reseed(index, text, count=300):
    failures = []
    reads = reseed_reads(text, count)
    for rep_limit in (0, 1, 3):
        golden = search_batch(index, reads, rep_limit)
        for retries in range(reseed.MAX_RETRIES + 1):
            result = reseed.reseed_batch(index, reads, rep_limit, retries)
            failures += check_reseed_results(index, reads, rep_limit, retries, golden, result)
            if retries == 0 and reseed.words_of(result[3]).any():
                failures.append("reseed: R 0 gives a non-zero reseed word")

    # Uncorrectable line read first by a later retry
    status, _, slots, reseeds = reseed.reseed_batch(index, reads, 1, 4)
    tried = 0
    for row in np.flatnonzero(reseeds.extension[:, 0] >= 10)[:8]:
        bases = reads[row]
        codes = np.array(["ACGT".find(base) % 4 for base in bases], dtype=np.uint8)
        k = len(bases) // 3
        before = {line for _, top, bot in trace_string(index, codes, 0, len(bases))[2]
                  for line in (top, bot)}
        for a, b in seed_bounds(len(bases))[:2]:
            before |= {line for _, top, bot in trace_string(index, codes, a, b)[2]
                       for line in (top, bot)}
        steps = reseed.trace_extension(index, codes, int(slots[row, 1, 0]),
                                       int(slots[row, 1, 1]), k - 1, k - 10)
        for position, top_line, bot_line in steps:
            if k - position > 5 and top_line not in before:
                bad = frozenset([top_line])
                got = reseed.reseed_batch(index, [bases], 1, 4, bad)
                extension = int(got[3].extension[0, 0])
                if got[3].outcome[0, 0] != reseed.RETRY_ECC or extension != 5 \
                        or got[0][0] != status[row] \
                        or (int(got[3].top[0, 0]), int(got[3].bot[0, 0])) \
                        != search_string(index, codes, k - 5, 2 * k)[:2]:
                    failures.append(f"reseed: bad line {top_line} in retry 2 of read {row} "
                                    f"does not give RETRY_ECC after one retry")
                tried += 1
                break
            before |= {top_line, bot_line}
    if not tried:
        failures.append("reseed: no read with a line read first by retry 2")
    return failures


def run(genome_bases=40000, seed=3):
    genome, _ = make_genome(genome_bases, seed)
    text = text_of(genome)
    index = build_index(text)
    failures = check_ecc() + check_index(index) + check_search(index, text) \
        + check_reads(index, text) + check_reseed(index, text)
    return failures


def run_on(index, genome, sample=1_000_000):
    text = text_of(genome)
    return check_index(index, sample) + check_search(index, text, count=100) \
        + check_reads(index, text) + check_reseed(index, text, count=100)
