# ============================================================================
# test_search.py : intervals, line counts and read results
# ============================================================================
import itertools

import numpy as np
import pytest

import direct_index as direct
from direct_index import (INVALID, SEED_ECC, SEED_EMPTY, SEED_N, SEED_REP,
                          WHOLE, WHOLE_ECC, WHOLE_N, seed_bit, seed_bounds)
from fmimodel import search, workload

REP_LIMITS = (0, 1, 3, 7, 1 << 25)


def model_read(pair, bases, rep_limit, bad_lines=frozenset()):
    result = search.search_read(pair.model, bases, rep_limit, bad_lines=frozenset(bad_lines))
    slots = [(int(top), int(bot)) for top, bot in result.slots]
    return int(result.status), int(result.lines), slots


def model_reads(pair, reads, rep_limit, bad_lines=frozenset()):
    status, lines, slots = search.search_batch(pair.model, list(reads), rep_limit,
                                               bad_lines=frozenset(bad_lines))
    return [(int(status[r]), int(lines[r]), [(int(top), int(bot)) for top, bot in slots[r].tolist()])
            for r in range(len(reads))]


def expected(pair, bases, rep_limit, bad_lines=frozenset()):
    return direct.expected_read(pair.direct, bases, rep_limit, frozenset(bad_lines))


def compare_reads(pair, reads, rep_limit, bad_lines=frozenset()):
    got = model_reads(pair, reads, rep_limit, bad_lines)
    for bases, result in zip(reads, got):
        assert result == expected(pair, bases, rep_limit, bad_lines), bases
    return got


def check_string(pair, codes, a, b):
    top, bot, lines, empty = search.search_string(pair.model, codes, a, b)
    want = pair.direct.search(direct.string_of(codes), a, b)
    assert bool(empty) == want["empty"]
    assert int(lines) == want["lines"]
    if not want["empty"]:
        assert (int(top), int(bot)) == (want["top"], want["bot"])


def read_from(pair, rng, length, strand=None):
    """A read of the given length taken from either strand of the genome."""
    genome_length = len(pair.genome)
    start = int(rng.integers(0, genome_length - length + 1))
    if strand is None:
        strand = int(rng.integers(0, 2))
    origin = start if strand == 0 else genome_length + start
    return pair.direct.text[origin:origin + length], origin


def substitute(bases, positions, rng):
    letters = list(bases)
    for p in positions:
        code = direct.LETTERS.index(letters[p])
        letters[p] = direct.LETTERS[(code + int(rng.integers(1, 4))) % 4]
    return "".join(letters)


def mixed_reads(pair, count=250, seed=7):
    return [read.bases for read in workload.mixed(pair.genome, pair.repeats, count, seed)]


# -------------------------------------------------------------- intervals ----
def test_random_strings(small):
    rng = np.random.default_rng(1)
    for _ in range(400):
        length = int(rng.integers(8, 24))
        codes = rng.integers(0, 4, length).astype(np.uint8)
        check_string(small, codes, 0, length)


def test_text_substrings(small):
    rng = np.random.default_rng(2)
    text = small.direct.codes
    for _ in range(60):
        length = int(rng.integers(8, 151))
        a = int(rng.integers(0, small.direct.n - length + 1))
        check_string(small, text, a, a + length)


def test_text_substrings_with_changes(small):
    rng = np.random.default_rng(3)
    for _ in range(40):
        length = int(rng.integers(8, 100))
        bases, _ = read_from(small, rng, length)
        changed = substitute(bases, [int(rng.integers(0, length))], rng)
        check_string(small, direct.codes_of(changed), 0, length)


def test_workload_strings(small):
    reads = [bases for bases in mixed_reads(small, count=40, seed=6)
             if all(b in direct.LETTERS for b in bases)]
    for bases in reads[:12]:
        codes = direct.codes_of(bases)
        check_string(small, codes, 0, len(bases))
        for a, b in seed_bounds(len(bases)):
            check_string(small, codes, a, b)


# ------------------------------------------------------------ read results ----
def test_workload_reads(small):
    reads = mixed_reads(small, count=600)
    got = compare_reads(small, reads, 4)
    assert sum(1 for status, _, _ in got if status & WHOLE) > 100
    assert sum(1 for status, _, _ in got if not status & WHOLE) > 100


@pytest.mark.parametrize("rep_limit", REP_LIMITS)
def test_workload_reads_rep_limits(first_small, rep_limit):
    compare_reads(first_small, mixed_reads(first_small, count=300, seed=8), rep_limit)


def test_reads_across_superblocks(large):
    reads = [read.bases for read in workload.mixed(large.genome, [], 300, 23)]
    got = compare_reads(large, reads, 4)
    tops = [slots[0][0] for status, _, slots in got if status & WHOLE]
    assert min(tops) < 65536 and max(tops) >= 131072

    rng = np.random.default_rng(24)
    for _ in range(6):
        a = int(rng.integers(0, large.direct.n - 150))
        check_string(large, large.direct.codes, a, a + int(rng.integers(20, 150)))


def test_workload_lengths_kind(small):
    reads = [read.bases for read in workload.lengths(small.genome, 76 * 9, 9)]
    compare_reads(small, reads, 4)


def test_single_read_call_agrees(small):
    rng = np.random.default_rng(19)
    reads = mixed_reads(small, count=25, seed=20)
    reads += ["ACGT" * 18 + "AC", "N" * 80, "ACGT" * 40]
    for index, bases in enumerate(reads):
        rep_limit = REP_LIMITS[index % len(REP_LIMITS)]
        bad = set(rng.integers(0, small.direct.nlines, index % 3).tolist())
        batch = model_reads(small, [bases], rep_limit, bad)[0]
        assert model_read(small, bases, rep_limit, bad) == batch, bases
        assert batch == expected(small, bases, rep_limit, bad), bases


# ------------------------------------------------------------------ seeds ----
@pytest.mark.parametrize("length", range(75, 151))
def test_seeds_every_length(first_small, length):
    pair = first_small
    rng = np.random.default_rng(length)
    k = length // 3
    bounds = [(0, k), (k, 2 * k), (2 * k, length)]
    boundaries = (k - 1, k, 2 * k - 1, 2 * k)

    bases, origin = read_from(pair, rng, length, strand=length % 2)
    variants = [(p,) for p in boundaries] + list(itertools.combinations(boundaries, 2))
    changed_reads = [substitute(bases, positions, rng) for positions in variants]
    results = compare_reads(pair, [bases] + changed_reads, 1 << 25)

    status, lines, slots = results[0]
    assert status == WHOLE
    assert slots[1] == slots[2] == (0, 0)
    assert slots[0] == pair.direct.interval(bases)

    for positions, changed, (status, _, slots) in zip(variants, changed_reads, results[1:]):
        if status & WHOLE:
            continue

        # slots hold the seed intervals
        for seed, (a, b) in enumerate(bounds):
            top, bot = pair.direct.interval(changed[a:b])
            if top < bot:
                assert slots[seed] == (top, bot), (positions, seed)
            else:
                assert status & seed_bit(seed, SEED_EMPTY) and slots[seed] == (0, 0)

        # one seed still holds the true origin
        kept = [seed for seed, (a, b) in enumerate(bounds)
                if slots[seed][0] <= pair.direct.rank_of_position[origin + a] < slots[seed][1]]
        assert kept, positions


def test_seed_two_from_whole_search(first_small):
    rng = np.random.default_rng(10)
    for length in (75, 101, 149, 150):
        k = length // 3
        bases, _ = read_from(first_small, rng, length)
        changed = substitute(bases, [k // 2], rng)
        status, _, slots = model_read(first_small, changed, 1 << 25)
        assert not status & WHOLE
        assert slots[2] == first_small.direct.interval(changed[2 * k:])

        whole = first_small.direct.search(changed, 0, length, capture=2 * k)
        assert whole["captured"] == slots[2]


def test_whole_match_hides_seeds(small):
    rng = np.random.default_rng(11)
    reads = [read_from(small, rng, length)[0] for length in (75, 76, 77, 120, 150) for _ in range(10)]
    for bases, (status, lines, slots) in zip(reads, model_reads(small, reads, 0)):
        assert status == WHOLE
        assert slots[0] == small.direct.interval(bases)
        assert slots[1] == slots[2] == (0, 0)
        assert lines == small.direct.search(bases, 0, len(bases))["lines"]


# -------------------------------------------------------------- non-ACGT ----
@pytest.mark.parametrize("length", (75, 76, 77, 110, 150))
def test_foreign_bases(first_small, length):
    pair = first_small
    rng = np.random.default_rng(length + 1000)
    k = length // 3
    places = [0, k - 1, k, 2 * k - 1, 2 * k, length - 1, k // 2, (3 * k) // 2]
    cases = [(p,) for p in places]
    cases += [(0, k), (k, 2 * k), (0, 2 * k), (k - 1, length - 1), (1, k + 1, 2 * k + 1)]

    reads, held_by_read = [], []
    for positions in cases:
        for letter in ("N", "Y"):
            bases, _ = read_from(pair, rng, length)
            if letter == "Y":
                bases = substitute(bases, [int(rng.integers(0, length))], rng)
            letters = list(bases)
            for p in positions:
                letters[p] = letter
            reads.append("".join(letters))
            held_by_read.append([any(a <= p < b for p in positions) for a, b in seed_bounds(length)])

    for read, held, (status, lines, slots) in zip(reads, held_by_read, compare_reads(pair, reads, 3)):
        assert status & WHOLE_N and not status & WHOLE
        for seed in range(3):
            assert bool(status & seed_bit(seed, SEED_N)) == held[seed]
            if held[seed]:
                assert slots[seed] == (0, 0)
                assert not status & (0xF << (4 + 4 * seed)) & ~seed_bit(seed, SEED_N)

        seed_lines = sum(pair.direct.search(read, a, b)["lines"]
                         for seed, (a, b) in enumerate(seed_bounds(length)) if not held[seed])
        assert lines == seed_lines


# ------------------------------------------------------------- repetitive ----
def exact_copies(pair):
    return [r for r in pair.repeats if r["family"] == "exact" and r["start"] >= 50]


def test_rep_flag_at_limit(first_small):
    pair = first_small
    start = exact_copies(pair)[0]["start"]

    # seed 2 inside the copy, seed 1 changed so the whole read fails
    read = substitute(pair.direct.text[start - 50:start + 25], [37], np.random.default_rng(4))
    top, bot = pair.direct.interval(read[50:])
    size = bot - top
    assert size >= 8

    status, _, slots = model_read(pair, read, size)
    assert not status & seed_bit(2, SEED_REP)
    assert slots[2] == (top, bot)

    status, _, slots = model_read(pair, read, size - 1)
    assert status & seed_bit(2, SEED_REP)
    assert slots[2] == (top, bot)

    compare_reads(pair, [read], 0)
    compare_reads(pair, [read], size + 1)


def test_rep_flag_on_searched_seed(first_small):
    pair = first_small
    reads = []
    for copy in exact_copies(pair)[:4]:
        start = copy["start"]
        read = substitute(pair.direct.text[start:start + 75], [60], np.random.default_rng(start))
        top, bot = pair.direct.interval(read[:25])
        assert bot - top >= 8
        status, _, slots = model_reads(pair, [read], bot - top - 1)[0]
        assert status & seed_bit(0, SEED_REP)
        assert slots[0] == (top, bot)
        reads.append(read)
    for rep_limit in REP_LIMITS:
        compare_reads(pair, reads, rep_limit)


def test_whole_match_never_repetitive(first_small):
    pair = first_small
    start = exact_copies(pair)[0]["start"]
    read = pair.direct.text[start - 40:start + 40]
    status, _, slots = model_read(pair, read, 0)
    assert status == WHOLE
    assert slots[0] == pair.direct.interval(read)


# ---------------------------------------------------------------- invalid ----
@pytest.mark.parametrize("length", (1, 8, 50, 74, 151, 200, 255))
def test_invalid_length(first_small, length):
    rng = np.random.default_rng(length)
    bases = "".join(direct.LETTERS[c] for c in rng.integers(0, 4, length))
    assert model_read(first_small, bases, 4) == (INVALID, 0, [(0, 0)] * 3)
    with_n = "N" + bases[1:]
    assert model_read(first_small, with_n, 4) == (INVALID, 0, [(0, 0)] * 3)
    assert model_reads(first_small, [bases, with_n], 4) == [(INVALID, 0, [(0, 0)] * 3)] * 2


@pytest.mark.parametrize("length", (75, 150))
def test_edge_lengths_valid(first_small, length):
    bases, _ = read_from(first_small, np.random.default_rng(length), length)
    status, _, _ = model_read(first_small, bases, 4)
    assert not status & INVALID


# ---------------------------------------------------------- uncorrectable ----
def test_bad_line_in_whole_search(small):
    rng = np.random.default_rng(12)
    for _ in range(8):
        length = int(rng.integers(75, 151))
        bases, _ = read_from(small, rng, length)
        steps = small.direct.lines_read(bases, 0, length)
        bad = {steps[int(rng.integers(0, len(steps)))][-1]}

        # an earlier step that reads the same line fails first
        first = next(i for i, step in enumerate(steps) if bad & set(step))
        status, lines, slots = model_read(small, bases, 4, bad)
        assert status == WHOLE_ECC
        assert slots == [(0, 0)] * 3
        assert lines == sum(len(step) for step in steps[:first + 1])


def test_bad_line_in_seed_search(small):
    rng = np.random.default_rng(13)
    cases = []
    for _ in range(200):
        length = int(rng.integers(75, 151))
        k = length // 3
        bases, _ = read_from(small, rng, length)
        read = substitute(bases, [k + 3], rng)
        whole_lines = {line for step in small.direct.lines_read(read, 0, length) for line in step}
        seed1_lines = {line for step in small.direct.lines_read(read, k, 2 * k) for line in step}
        seed0_only = [line for step in small.direct.lines_read(read, 0, k) for line in step
                      if line not in whole_lines | seed1_lines]
        if seed0_only:
            cases.append((read, {seed0_only[-1]}))
        if len(cases) == 10:
            break
    assert len(cases) == 10

    for read, bad in cases:
        status, lines, slots = model_reads(small, [read], 1 << 25, bad)[0]
        assert status & seed_bit(0, SEED_ECC)
        assert not status & (WHOLE | WHOLE_ECC | seed_bit(0, SEED_EMPTY) | seed_bit(0, SEED_REP))
        assert slots[0] == (0, 0)
        assert (status, lines, slots) == expected(small, read, 1 << 25, bad)


def test_bad_line_with_foreign_base(first_small):
    rng = np.random.default_rng(14)
    length = 120
    k = length // 3
    bases, _ = read_from(first_small, rng, length)
    read = bases[:5] + "N" + bases[6:]
    steps = first_small.direct.lines_read(read, 2 * k, length)
    bad = {steps[2][0]}
    status, lines, slots = model_read(first_small, read, 4, bad)
    assert status == WHOLE_ECC | WHOLE_N | seed_bit(0, SEED_N)
    assert slots == [(0, 0)] * 3
    assert (status, lines, slots) == expected(first_small, read, 4, bad)


def test_bad_line_sets(small):
    rng = np.random.default_rng(15)
    nlines = small.direct.nlines
    reads = mixed_reads(small, count=300, seed=16)
    for count in (1, 2, 4, 8, 16):
        bad = set(rng.integers(0, nlines, count).tolist())
        compare_reads(small, reads, 4, bad)


def test_unread_bad_lines_change_nothing(first_small):
    rng = np.random.default_rng(17)
    bases, _ = read_from(first_small, rng, 100)
    read_lines = {line for step in first_small.direct.lines_read(bases, 0, 100) for line in step}
    unread = set(range(first_small.direct.nlines)) - read_lines
    assert model_read(first_small, bases, 4, unread) == model_read(first_small, bases, 4)
