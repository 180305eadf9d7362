# ============================================================================
# test_reseed.py : retries of repetitive seeds and long records
# ============================================================================
import pathlib
import struct

import numpy as np
import pytest

import direct_index as direct
from conftest import Pair
from direct_index import (BLOCKED, NARROWED, NONE, REPETITIVE, RETRY_ECC, RETRY_EMPTY,
                          SEED_N, SEED_REP, WHOLE, seed_bit, seed_bounds)
from fmimodel import check, cli, frames, reseed, search, stats, workload
from fmimodel.genome import make_genome, text_of
from fmimodel.index import build_index, save_index

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases" / "model"

# Planted family of three exact copies
GENOME_BASES = 20000
COPY_STARTS = (2000, 9000, 16000)
FAMILY_BASES = 200
FAMILY_LIMIT = 2


@pytest.fixture(scope="module")
def family():
    rng = np.random.default_rng(41)
    genome = rng.integers(0, 4, GENOME_BASES).astype(np.uint8)
    body = rng.integers(0, 4, FAMILY_BASES).astype(np.uint8)
    for start in COPY_STARTS:
        genome[start:start + FAMILY_BASES] = body

    # Copies differ from the first one in the base before them
    before = int(genome[COPY_STARTS[0] - 1])
    for shift, start in enumerate(COPY_STARTS[1:], 1):
        genome[start - 1] = (before + shift) % 4
    return Pair(genome, [], with_strings=False)


def family_read(pair, length, inside, changes=(), n_positions=()):
    """Read of the first copy whose positions from inside on lie in the family."""
    origin = COPY_STARTS[0] - inside
    letters = list(pair.direct.text[origin:origin + length])
    for position in (1,) + tuple(changes):
        letters[position] = direct.LETTERS[(direct.LETTERS.index(letters[position]) + 1) % 4]
    for position in n_positions:
        letters[position] = "N"
    return "".join(letters), origin


def model_reseed(pair, bases, rep_limit, retries, bad_lines=frozenset()):
    status, lines, slots, reseeds = reseed.reseed_batch(pair.model, [bases], rep_limit, retries,
                                                        frozenset(bad_lines))
    return (int(status[0]), int(lines[0]), [tuple(map(int, slot)) for slot in slots[0]],
            [(int(reseeds.top[0, c]), int(reseeds.bot[0, c]), int(reseeds.outcome[0, c]),
              int(reseeds.extension[0, c])) for c in range(2)])


def step_lines(pair, bases, positions, b):
    total = 0
    for position in positions:
        top, bot = pair.direct.interval(bases[position + 1:b])
        total += len({top >> 5, (bot - 1) >> 5})
    return total


def retry_positions(length, seed, retries):
    a = seed * (length // 3)
    return [list(range(a - 5 * (r - 1) - 1, a - 5 * r - 1, -1)) for r in range(1, retries + 1)]


# ------------------------------------------------------------- positions ----
def test_positions_of_worked_example():
    assert retry_positions(100, 1, 4) == [[32, 31, 30, 29, 28], [27, 26, 25, 24, 23],
                                          [22, 21, 20, 19, 18], [17, 16, 15, 14, 13]]
    assert retry_positions(100, 2, 4) == [[65, 64, 63, 62, 61], [60, 59, 58, 57, 56],
                                          [55, 54, 53, 52, 51], [50, 49, 48, 47, 46]]
    assert retry_positions(75, 1, 4)[-1][-1] == 5
    for length in range(75, 151):
        assert min(retry_positions(length, 1, 4)[-1]) - 1 >= 4


@pytest.mark.parametrize("length", (75, 100, 150))
@pytest.mark.parametrize("below, outcome, extension", [
    (0, NARROWED, 5), (4, NARROWED, 5), (5, NARROWED, 10), (9, NARROWED, 10),
    (10, NARROWED, 15), (19, NARROWED, 20), (20, REPETITIVE, 20)])
def test_family_boundary(family, length, below, outcome, extension):
    k = length // 3
    a, b = k, 2 * k
    bases, origin = family_read(family, length, a - below)
    status, lines, slots, reseeds = model_reseed(family, bases, FAMILY_LIMIT, 4)

    # Golden fields as at R = 0
    golden = search.search_read(family.model, bases, FAMILY_LIMIT)
    assert not status & WHOLE and status & seed_bit(1, SEED_REP) and status & seed_bit(2, SEED_REP)
    assert (status, slots) == (golden.status, [tuple(slot) for slot in golden.slots])

    # Seed 1 ends at the family edge, seed 2 stays inside
    top, bot, got_outcome, got_extension = reseeds[0]
    assert (got_outcome, got_extension) == (outcome, extension)
    assert (top, bot) == family.direct.interval(bases[a - extension:b])
    assert bot - top == (1 if outcome == NARROWED else 3)
    assert top <= family.direct.rank_of_position[origin + a - extension] < bot
    top, bot, got_outcome, got_extension = reseeds[1]
    assert (got_outcome, got_extension, bot - top) == (REPETITIVE, 20, 3)
    assert (top, bot) == family.direct.interval(bases[2 * k - 20:])

    # Every retry step counted
    added = step_lines(family, bases, range(a - 1, a - extension - 1, -1), b)
    added += step_lines(family, bases, range(2 * k - 1, 2 * k - 21, -1), length)
    assert lines == golden.lines + added
    assert (status, lines, slots, reseeds) == \
        direct.expected_reseed(family.direct, bases, FAMILY_LIMIT, 4)


@pytest.mark.parametrize("retries", (1, 2, 3))
def test_family_fewer_retries(family, retries):
    bases, _ = family_read(family, 100, 13)
    _, _, _, reseeds = model_reseed(family, bases, FAMILY_LIMIT, retries)
    assert reseeds[0][2:] == reseeds[1][2:] == (REPETITIVE, 5 * retries)


# ----------------------------------------------------------- failed retry ----
@pytest.mark.parametrize("changed, extension, steps", [(30, 0, 3), (20, 10, 13)])
def test_retry_empty(family, changed, extension, steps):
    bases, _ = family_read(family, 100, 13, changes=(changed,))
    golden = search.search_read(family.model, bases, FAMILY_LIMIT)
    status, lines, slots, reseeds = model_reseed(family, bases, FAMILY_LIMIT, 4)

    top, bot, outcome, got_extension = reseeds[0]
    assert (outcome, got_extension) == (RETRY_EMPTY, extension)
    if extension:
        assert (top, bot) == family.direct.interval(bases[33 - extension:66])
    else:
        assert (top, bot) == (0, 0)
    empty_top, empty_bot = family.direct.interval(bases[33 - extension - 5:66])
    assert empty_top >= empty_bot
    assert reseeds[1][2:] == (REPETITIVE, 20)

    added = step_lines(family, bases, range(32, 32 - steps, -1), 66)
    added += step_lines(family, bases, range(65, 45, -1), 100)
    assert lines == golden.lines + added
    assert (status, lines, slots, reseeds) == \
        direct.expected_reseed(family.direct, bases, FAMILY_LIMIT, 4)


def test_retry_ecc(family):
    # Seed 2 changed so that the whole-read search reads other lines
    bases, _ = family_read(family, 100, 13, changes=(90,))
    golden = search.search_read(family.model, bases, FAMILY_LIMIT)

    # First line that retry 2 of seed 1 reads and nothing before it
    read_before = {line for a, b in [(0, 100), (0, 33), (33, 66)]
                   for step in family.direct.lines_read(bases, a, b) for line in step}
    read_before |= {line for step in family.direct.lines_read(bases, 46, 100) for line in step}
    chosen = None
    for position in range(32, 17, -1):
        top, bot = family.direct.interval(bases[position + 1:66])
        lines_here = {top >> 5, (bot - 1) >> 5}
        if position <= 27 and lines_here - read_before:
            chosen = position, min(lines_here - read_before)
            break
        read_before |= lines_here
    assert chosen is not None
    position, bad = chosen

    status, lines, slots, reseeds = model_reseed(family, bases, FAMILY_LIMIT, 4, {bad})
    top, bot, outcome, extension = reseeds[0]
    assert (outcome, extension) == (RETRY_ECC, 5 if position > 22 else 10)
    assert (top, bot) == family.direct.interval(bases[33 - extension:66])
    assert status == golden.status and not status & seed_bit(1, direct.SEED_ECC)
    assert slots == [tuple(slot) for slot in golden.slots]
    assert lines > golden.lines
    assert (status, lines, slots, reseeds) == \
        direct.expected_reseed(family.direct, bases, FAMILY_LIMIT, 4, {bad})


# -------------------------------------------------------------- non-ACGT ----
@pytest.mark.parametrize("n_position, seed1, seed2", [
    (3, BLOCKED, REPETITIVE), (32, BLOCKED, REPETITIVE), (33, NONE, BLOCKED),
    (40, NONE, BLOCKED), (65, NONE, BLOCKED), (66, REPETITIVE, NONE), (80, REPETITIVE, NONE)])
def test_non_acgt(family, n_position, seed1, seed2):
    bases, _ = family_read(family, 100, 13, n_positions=(n_position,))
    status, _, _, reseeds = model_reseed(family, bases, FAMILY_LIMIT, 4)
    assert [item[2] for item in reseeds] == [seed1, seed2]
    for item in reseeds:
        if item[2] in (BLOCKED, NONE):
            assert item == (0, 0, item[2], 0)
    seed_with_n = n_position // 33
    assert status & seed_bit(seed_with_n, SEED_N)
    assert model_reseed(family, bases, FAMILY_LIMIT, 4) == \
        direct.expected_reseed(family.direct, bases, FAMILY_LIMIT, 4)


def test_n_in_neighbour_of_plain_seed(family):
    bases, _ = family_read(family, 100, 13, n_positions=(3,))
    _, _, _, reseeds = model_reseed(family, bases, 3, 4)
    assert reseeds == [(0, 0, NONE, 0), (0, 0, NONE, 0)]


# ------------------------------------------------------ workload compares ----
def workload_reads(pair, count, seed):
    reads = [read.bases for read in workload.repeat_reads(pair.genome, pair.repeats, count, seed)]

    # N in either neighbour of the first repeat reads
    for bases in reads[:count // 4]:
        k = len(bases) // 3
        reads += [bases[:2] + "N" + bases[3:], bases[:k + 1] + "N" + bases[k + 2:]]
    reads += [read.bases for read in workload.mixed(pair.genome, pair.repeats, count // 2, seed)]
    return reads + ["ACGT" * 18, "N" * 90]


@pytest.mark.parametrize("rep_limit", (0, 1, 4, 1 << 25))
@pytest.mark.parametrize("retries", (1, 4))
def test_workload_against_rule(first_small, rep_limit, retries):
    reads = workload_reads(first_small, 120, rep_limit + retries)
    status, lines, slots, reseeds = reseed.reseed_batch(first_small.model, reads, rep_limit,
                                                        retries)
    for row, bases in enumerate(reads):
        got = (int(status[row]), int(lines[row]), [tuple(map(int, s)) for s in slots[row]],
               [(int(reseeds.top[row, c]), int(reseeds.bot[row, c]),
                 int(reseeds.outcome[row, c]), int(reseeds.extension[row, c]))
                for c in range(2)])
        assert got == direct.expected_reseed(first_small.direct, bases, rep_limit, retries), bases

    outcomes = reseeds.outcome.ravel()
    if rep_limit == 0:
        assert not (outcomes == NARROWED).any()
        assert (outcomes == REPETITIVE).any() and (outcomes == RETRY_EMPTY).any()
    if rep_limit == 1 << 25:
        assert (outcomes == NONE).all()
        assert np.array_equal(lines, search.search_batch(first_small.model, reads, rep_limit)[1])


def test_every_outcome_on_repeats(small):
    reads = workload_reads(small, 200, 5)
    _, _, _, reseeds = reseed.reseed_batch(small.model, reads, 1, 4)
    present = set(reseeds.outcome.ravel().tolist())
    assert {NONE, NARROWED, REPETITIVE, RETRY_EMPTY, BLOCKED} <= present


def test_outcome_table(first_small):
    reads = workload_reads(first_small, 200, 3)
    lengths = [len(bases) for bases in reads]
    for rep_limit, retries in ((0, 2), (1, 4), (3, 3)):
        bad = frozenset(range(0, first_small.direct.nlines, 17))
        status, _, _, reseeds = reseed.reseed_batch(first_small.model, reads, rep_limit, retries,
                                                    bad)
        for row, bases in enumerate(reads):
            for column, seed in enumerate((1, 2)):
                top, bot = int(reseeds.top[row, column]), int(reseeds.bot[row, column])
                outcome = int(reseeds.outcome[row, column])
                extension = int(reseeds.extension[row, column])
                assert 0 <= outcome <= 5
                if outcome in (NONE, BLOCKED):
                    assert (top, bot, extension) == (0, 0, 0)
                if outcome == NARROWED:
                    assert 0 < bot - top <= rep_limit and 5 <= extension <= 5 * retries
                if outcome == REPETITIVE:
                    assert bot - top > rep_limit and extension == 5 * retries
                if outcome in (RETRY_EMPTY, RETRY_ECC):
                    assert extension < 5 * retries
                    assert (extension == 0) == ((top, bot) == (0, 0))
                if extension:
                    a, b = seed_bounds(lengths[row])[seed]
                    assert extension % 5 == 0
                    assert (top, bot) == first_small.direct.interval(bases[a - extension:b])
                assert (outcome == BLOCKED) == bool(
                    outcome != NONE and status[row] & seed_bit(seed - 1, SEED_N))


# ---------------------------------------------------------- R = 0 and CLI ----
@pytest.fixture(scope="module")
def ci_folder(tmp_path_factory):
    folder = tmp_path_factory.mktemp("ci_index")
    genome, repeats = make_genome(50000, 1)
    index = build_index(text_of(genome))
    save_index(index, str(folder))
    np.save(folder / "genome.npy", genome)
    reads = workload.mixed(genome, repeats, 3000, 1)
    reads += workload.repeat_reads(genome, repeats, 1000, 2)
    reads = [workload.Read(number, read.bases, read.origin) for number, read in enumerate(reads)]
    workload.write_reads(str(folder / "mixed.reads"), reads, "mixed and repeats")
    return folder, index, reads


def run_cli(*arguments):
    with pytest.raises(SystemExit) as stop:
        cli.main([str(argument) for argument in arguments])
    assert stop.value.code == 0


def test_zero_retries_bit_for_bit(ci_folder, tmp_path):
    folder, index, reads = ci_folder
    bases = [read.bases for read in reads]
    bad = "5,77,1200"

    # Unchanged golden path at the index's own limit and at 1
    for limit, options in ((64, []), (1, ["--rep-limit", 1])):
        status, lines, slots = search.search_batch(index, bases, limit, frozenset([5, 77, 1200]))
        stats.write_predictions(str(tmp_path / "golden.pred"), [read.id for read in reads],
                                status, lines, slots, f"rep_limit {limit}")
        run_cli("predict", "--index", folder, "--reads", folder / "mixed.reads", *options,
                "--bad-lines", bad, "--out", tmp_path / "plain.pred")
        run_cli("predict", "--index", folder, "--reads", folder / "mixed.reads", *options,
                "--bad-lines", bad, "--reseed-retries", 0, "--out", tmp_path / "zero.pred")
        golden = (tmp_path / "golden.pred").read_bytes()
        assert (tmp_path / "plain.pred").read_bytes() == golden
        assert (tmp_path / "zero.pred").read_bytes() == golden

    # Words 0 to 7 of a long prediction against R = 0
    run_cli("predict", "--index", folder, "--reads", folder / "mixed.reads", "--rep-limit", 1,
            "--bad-lines", bad, "--reseed-retries", 4, "--out", tmp_path / "four.pred")
    ids, long_status, long_lines, long_slots, words = \
        stats.read_long_predictions(str(tmp_path / "four.pred"))
    assert ids.tolist() == [read.id for read in reads]
    assert np.array_equal(long_status, status) and np.array_equal(long_slots, slots)
    assert (long_lines >= lines).all() and (long_lines > lines).sum() > 20
    _, _, _, reseeds = reseed.reseed_batch(index, bases, 1, 4, frozenset([5, 77, 1200]))
    assert np.array_equal(long_lines - lines, reseeds.lines.sum(axis=1))
    assert np.array_equal(words, reseed.words_of(reseeds))

    # Origin counts from the stats command
    run_cli("stats", "--predictions", tmp_path / "four.pred", "--index", folder,
            "--reads", folder / "mixed.reads", "--json", tmp_path / "four.json")


def test_predict_refuses_bad_retries(ci_folder, tmp_path):
    folder, _, _ = ci_folder
    with pytest.raises(SystemExit) as stop:
        cli.main(["predict", "--index", str(folder), "--reads", str(folder / "mixed.reads"),
                  "--reseed-retries", "5", "--out", str(tmp_path / "five.pred")])
    assert stop.value.code == 2
    with pytest.raises(ValueError):
        reseed.reseed_batch(ci_folder[1], ["ACGT" * 20], 64, 5)


def test_stats_refuses_origins_of_golden_file(ci_folder, tmp_path):
    folder, _, _ = ci_folder
    run_cli("predict", "--index", folder, "--reads", folder / "mixed.reads",
            "--out", tmp_path / "plain.pred")
    with pytest.raises(SystemExit) as stop:
        cli.main(["stats", "--predictions", str(tmp_path / "plain.pred"),
                  "--index", str(folder), "--reads", str(folder / "mixed.reads")])
    assert stop.value.code != 0


# ---------------------------------------------------- record and frames ----
def test_long_record_literal():
    result = search.Result(status=0x8421, lines=0x0123,
                           slots=[(0x01ABCDEF, 0x02000000), (5, 6), (0x03FFFFFF, 0x03FFFFFF)])
    words = [0x01ABCDEF | (NARROWED << 26), 0x02000000 | (20 << 26),
             0x03FFFFFF | (BLOCKED << 26), 0]
    expected = bytes.fromhex("01020304" "8421" "0123" "01abcdef" "02000000"
                             "00000005" "00000006" "03ffffff" "03ffffff"
                             "05abcdef" "52000000" "17ffffff" "00000000")
    assert frames.LONG_RECORD_BYTES == 48
    assert frames.long_record_bytes(0x01020304, result, words) == expected
    assert frames.long_record_bytes(0x01020304, result, words)[:32] == \
        frames.result_record_bytes(0x01020304, result)


def test_reseed_word_fields():
    top = np.array([[0x3FFFFFF, 7]])
    bot = np.array([[0x3FFFFFF, 9]])
    codes = reseed.Reseeds(np.array([[REPETITIVE, RETRY_ECC]]), np.array([[20, 15]]), top, bot,
                           np.zeros((1, 2)), np.zeros((1, 2)), np.zeros((1, 2)))
    words = reseed.words_of(codes)
    assert words.tolist() == [[0x0BFFFFFF, 0x53FFFFFF, 0x10000007, 0x3C000009]]
    assert all(int(word) >> 29 == 0 for word in words[0, 0::2])
    assert all(int(word) >> 31 == 0 for word in words[0, 1::2])
    got_top, got_bot, outcome, extension = reseed.unpack_words(words)
    assert got_top.tolist() == top.tolist() and got_bot.tolist() == bot.tolist()
    assert outcome.tolist() == [[REPETITIVE, RETRY_ECC]] and extension.tolist() == [[20, 15]]
    for word in ([6 << 26, 0, 0, 0], [1 << 29, 0, 0, 0], [0, 1 << 31, 0, 0]):
        with pytest.raises(ValueError):
            reseed.unpack_words(np.array([word]))
    with pytest.raises(ValueError):
        reseed.pack_bot(np.array([1]), np.array([25]))

    # Retries started, as RESEEDS counts them
    assert reseed.retries_started([[NONE, NARROWED, REPETITIVE, RETRY_EMPTY, RETRY_ECC, BLOCKED]],
                                  [[0, 10, 20, 5, 15, 0]]).tolist() == [[0, 2, 4, 2, 4, 0]]
    summary = stats.summarize_reseed(np.array([0x80]), np.zeros((1, 3, 2)), words)
    assert summary["retries"] == [4, 4] and summary["retried_seeds"] == [1, 1]
    assert summary["repetitive"] == [1, 0] and summary["retry_ecc"] == [0, 1]
    with pytest.raises(ValueError):
        reseed.pack_top(np.array([1 << 26]), np.array([1]))


def long_records(count):
    return [frames.LongRecord(i, 0x80, 100 + i, [(i, i + 1), (0, 0), (2 * i, 2 * i + 3)],
                              [i | (REPETITIVE << 26), (i + 5) | (20 << 26), 0, 0])
            for i in range(count)]


def test_result_reseed_frame():
    assert (frames.RESULT_RESEED, frames.LONG_RESULTS_PER_FRAME) == (0xB1, 30)
    payload = frames.result_reseed(0x1234, 0xABCDEF, long_records(30))
    assert len(payload) == 8 + 30 * 48 == 8 + 45 * 32
    assert payload[:8] == struct.pack(">BBHI", 0xB1, 30, 0x1234, 0xABCDEF)
    seq, limit, parsed = frames.parse_result_reseed(payload)
    assert (seq, limit) == (0x1234, 0xABCDEF)
    assert [tuple(r.slots[2]) for r in parsed] == [(2 * i, 2 * i + 3) for i in range(30)]
    assert [r.words for r in parsed] == [r.words for r in long_records(30)]
    assert [(r.id, r.status, r.lines) for r in parsed] == [(i, 0x80, 100 + i) for i in range(30)]


def test_result_reseed_limits():
    for count in (0, 31):
        with pytest.raises(ValueError):
            frames.result_reseed(1, 2, long_records(count))
    payload = frames.result_reseed(1, 2, long_records(2))
    with pytest.raises(ValueError):
        frames.parse_result_batch(payload)
    with pytest.raises(ValueError):
        frames.parse_result_reseed(payload[:-4])
    with pytest.raises(ValueError):
        frames.parse_result_reseed(frames.result_batch(1, 2, long_records(2)))


# ------------------------------------------------------ prediction files ----
def test_long_prediction_round_trip(tmp_path):
    status = np.array([0x80, 0x1])
    slots = np.array([[[0, 0], [3, 9], [10, 80]], [[4, 5], [0, 0], [0, 0]]])
    words = np.array([[3 | (2 << 26), 9 | (20 << 26), 0, 0], [0, 0, 0, 0]])
    path = tmp_path / "long.pred"
    stats.write_predictions(str(path), [7, 8], status, [120, 60], slots, "rep_limit 2", words)
    text = path.read_text().splitlines()
    assert text[2] == "7 0080 120 0 0 3 9 10 80 08000003 50000009 00000000 00000000"
    ids, got_status, lines, got_slots, got_words = stats.read_long_predictions(str(path))
    assert got_words.tolist() == words.tolist() and got_slots.tolist() == slots.tolist()
    with pytest.raises(ValueError):
        stats.read_predictions(str(path))


@pytest.mark.parametrize("name", ("mixed_widths.pred", "outcome_seven.pred"))
def test_bad_prediction_files(name):
    path = CASES / name
    assert path.exists()
    with pytest.raises(ValueError):
        _, status, _, slots, words = stats.read_long_predictions(str(path))
        stats.summarize_reseed(status, slots, words)


# ------------------------------------------------------ origin and checks ----
def test_origin_positions():
    assert reseed.origin_position("genome:+120", 100, 1000) == 120
    assert reseed.origin_position("dispersed:-120:mm3,40", 100, 1000) == 1780
    assert reseed.origin_position("foreign:mm5", 100, 1000) is None


def test_origin_counts(family):
    reads = [workload.Read(0, *family_read(family, 100, 28)),
             workload.Read(1, *family_read(family, 100, 13))]
    reads = [workload.Read(r.id, r.bases, f"copy:+{r.origin}") for r in reads]
    bases = [r.bases for r in reads]
    status, _, slots, reseeds = reseed.reseed_batch(family.model, bases, FAMILY_LIMIT, 4)
    counts = stats.origin_counts(family.direct.sa, reads, GENOME_BASES, status, slots,
                                 reseed.words_of(reseeds))
    assert counts["narrowed_with_origin"] == 1
    assert counts["narrowed_origin_excluded"] == 0

    # A substitution inside the extension narrows onto another copy
    letters = list(bases[0])
    letters[23:28] = family.direct.text[COPY_STARTS[1] - 5:COPY_STARTS[1]]
    reads[0] = workload.Read(0, "".join(letters), reads[0].origin)
    status, _, slots, reseeds = reseed.reseed_batch(family.model, [r.bases for r in reads],
                                                    FAMILY_LIMIT, 4)
    counts = stats.origin_counts(family.direct.sa, reads, GENOME_BASES, status, slots,
                                 reseed.words_of(reseeds))
    assert counts["narrowed_origin_excluded"] == 1
    assert counts["reads_origin_golden_only"] == 1


def test_model_check_of_reseeds(first_small):
    reads = workload_reads(first_small, 100, 9)
    golden = search.search_batch(first_small.model, reads, 1)
    result = reseed.reseed_batch(first_small.model, reads, 1, 4)
    assert check.check_reseed_results(first_small.model, reads, 1, 4, golden, result) == []

    # Each tampered field must be caught
    tampered = []
    for field, row_pick in (("top", NARROWED), ("extension", REPETITIVE), ("outcome", BLOCKED),
                            ("outcome", RETRY_EMPTY)):
        copy = reseed.Reseeds(*(getattr(result[3], name).copy() for name in
                                ("outcome", "extension", "top", "bot", "retries", "steps",
                                 "lines")))
        where = np.argwhere(copy.outcome == row_pick)
        assert where.size, row_pick
        row, column = where[0]
        if field == "top":
            copy.top[row, column] += 1
        elif field == "extension":
            copy.extension[row, column] -= 5
        elif row_pick == BLOCKED:
            copy.outcome[row, column] = NONE
        else:
            copy.extension[row, column] += 5
        tampered.append((result[0], result[1], result[2], copy))
    tampered.append((result[0], result[1] + 1, result[2], result[3]))

    # A narrowed seed whose next retry would still find it, reported as RETRY_EMPTY
    copy = reseed.Reseeds(*(getattr(result[3], name).copy() for name in
                            ("outcome", "extension", "top", "bot", "retries", "steps", "lines")))
    for row, column in np.argwhere(copy.outcome == NARROWED):
        a, b = seed_bounds(len(reads[row]))[column + 1]
        top, bot = first_small.direct.interval(reads[row][a - copy.extension[row, column] - 5:b])
        if top < bot:
            copy.outcome[row, column] = RETRY_EMPTY
            break
    assert (copy.outcome == RETRY_EMPTY).sum() > (result[3].outcome == RETRY_EMPTY).sum()
    tampered.append((result[0], result[1], result[2], copy))
    for bad in tampered:
        assert check.check_reseed_results(first_small.model, reads, 1, 4, golden, bad)
