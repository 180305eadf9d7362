# ============================================================================
# direct_index.py : brute-force index, search and ECC for model tests
# ============================================================================
import bisect

import numpy as np

LETTERS = "ACGT"
SENTINEL_CODE = 4

LINE_POSITIONS = 32
SUPERBLOCK_LINES = 2048
SUPERBLOCK_POSITIONS = 65536
SUPERBLOCK_COUNT = 512
JUMP_BASES = 7
JUMP_ENTRIES = 1 << (2 * JUMP_BASES)

WHOLE = 1 << 0
WHOLE_N = 1 << 1
WHOLE_ECC = 1 << 2
INVALID = 1 << 3
SEED_EMPTY = 0
SEED_N = 1
SEED_ECC = 2
SEED_REP = 3

MIN_LENGTH = 75
MAX_LENGTH = 150

MASK64 = (1 << 64) - 1


def seed_bit(seed, flag):
    return 1 << (4 + 4 * seed + flag)


# ---------------------------------------------------------------- genome ----
def reverse_complement(codes):
    return (3 - np.asarray(codes, dtype=np.uint8))[::-1].copy()


def string_of(codes):
    return "".join(LETTERS[c] for c in np.asarray(codes).tolist())


def codes_of(bases):
    return np.array([LETTERS.index(b) for b in bases], dtype=np.uint8)


def planted_genome(length, seed):
    """Random genome with exact, divergent and tandem repeats."""
    rng = np.random.default_rng(seed)
    genome = rng.integers(0, 4, length).astype(np.uint8)
    families = [
        ("exact", 40, 8, 0.0),
        ("divergent", 160, 4, 0.01),
        ("short", 24, 12, 0.0),
        ("tandem", 12 * 10, 2, 0.0),
    ]
    taken = np.zeros(length, dtype=bool)
    repeats = []

    for family, size, copies, divergence in families:
        if family == "tandem":
            unit = rng.integers(0, 4, 12).astype(np.uint8)
            consensus = np.tile(unit, size // 12)
        else:
            consensus = rng.integers(0, 4, size).astype(np.uint8)

        for copy in range(copies):
            for _ in range(1000):
                start = int(rng.integers(0, length - size))
                if not taken[max(0, start - 2):start + size + 2].any():
                    break
            else:
                raise RuntimeError("no room for planted repeat")
            body = consensus.copy()
            changed = rng.random(size) < divergence
            body[changed] = (body[changed] + rng.integers(1, 4, changed.sum())) % 4
            strand = "+" if rng.random() < 0.5 else "-"
            if strand == "-":
                body = reverse_complement(body)
            genome[start:start + size] = body
            taken[start:start + size] = True
            repeats.append({"family": family, "copy": copy, "start": start,
                            "length": size, "strand": strand,
                            "divergence": divergence})

    return genome, repeats


def text_of(genome):
    return np.concatenate([genome, reverse_complement(genome)])


# ---------------------------------------------------------- suffix order ----
def suffix_array_by_strings(text):
    """Suffix array of text + sentinel by sorting the suffix strings."""
    n = len(text)
    return sorted(range(n + 1), key=lambda i: text[i:])


def suffix_array_by_doubling(codes):
    """Suffix array of codes + sentinel by prefix doubling."""
    total = len(codes) + 1
    rank = np.append(np.asarray(codes, dtype=np.int64) + 1, 0)
    span = 1
    while True:
        second = np.full(total, -1, dtype=np.int64)
        if span < total:
            second[:total - span] = rank[span:]
        order = np.lexsort((second, rank))
        first_sorted = rank[order]
        second_sorted = second[order]
        change = (first_sorted[1:] != first_sorted[:-1]) | (second_sorted[1:] != second_sorted[:-1])
        rank = np.empty(total, dtype=np.int64)
        rank[order] = np.concatenate([[0], np.cumsum(change)])
        if rank.max() == total - 1:
            break
        span *= 2
    suffix_array = np.empty(total, dtype=np.int64)
    suffix_array[rank] = np.arange(total)
    return suffix_array


# ------------------------------------------------------------ the index ----
class DirectIndex:
    """Index built straight from the definitions, with string searches."""

    def __init__(self, text_codes, with_strings=True):
        self.codes = np.asarray(text_codes, dtype=np.uint8)
        self.n = len(self.codes)
        self.text = string_of(self.codes)

        if with_strings:
            self.sa = np.array(suffix_array_by_strings(self.text), dtype=np.int64)
            self.suffixes = [self.text[i:] for i in self.sa.tolist()]
        else:
            self.sa = suffix_array_by_doubling(self.codes)
            self.suffixes = None
        self.order = self.sa.tolist()

        self.rank_of_position = np.empty(self.n + 1, dtype=np.int64)
        self.rank_of_position[self.sa] = np.arange(self.n + 1)

        # BWT with the sentinel as its own code
        before = self.sa - 1
        self.bwt_symbols = np.where(self.sa == 0, SENTINEL_CODE,
                                    self.codes[np.maximum(before, 0)]).astype(np.uint8)
        self.sentinel = int(np.flatnonzero(self.sa == 0)[0])
        self.bwt_stored = np.where(self.bwt_symbols == SENTINEL_CODE, 0, self.bwt_symbols).astype(np.uint8)

        counts = np.bincount(self.codes, minlength=4)
        self.C = [1 + int(counts[:x].sum()) for x in range(4)]

        # direct running counts, sentinel excluded
        self.running = np.zeros((4, self.n + 2), dtype=np.int64)
        for x in range(4):
            self.running[x, 1:] = np.cumsum(self.bwt_symbols == x)

        self.nlines = (self.n + 1 + LINE_POSITIONS - 1) // LINE_POSITIONS

    # direct count over the BWT
    def occ(self, x, i):
        return int(self.running[x, i])

    # ------------------------------------------------------- stored data ----
    def line_words(self):
        padded = np.zeros(self.nlines * LINE_POSITIONS, dtype=np.uint64)
        padded[:self.n + 1] = self.bwt_stored
        words = np.zeros((self.nlines, 2), dtype=np.uint64)
        for j in range(self.nlines):
            start = j * LINE_POSITIONS
            superblock_start = (j >> 11) << 16
            counts = [self.occ(x, start) - self.occ(x, superblock_start) for x in range(3)]
            tag = (j >> 4) & 0xFFFF
            words[j, 0] = counts[0] | (counts[1] << 16) | (counts[2] << 32) | (tag << 48)
            symbols = 0
            for m in range(LINE_POSITIONS):
                symbols |= int(padded[start + m]) << (2 * m)
            words[j, 1] = symbols
        return words

    def superblock(self):
        table = np.zeros(SUPERBLOCK_COUNT * 4, dtype=np.int64)
        for block in range(SUPERBLOCK_COUNT):
            end = min(block << 16, self.n + 1)
            for x in range(4):
                table[(block << 2) | x] = self.occ(x, end)
        return table

    def jump(self):
        table = np.zeros((JUMP_ENTRIES, 2), dtype=np.int64)
        for entry in range(JUMP_ENTRIES):
            string = "".join(LETTERS[(entry >> (2 * (JUMP_BASES - 1 - p))) & 3]
                             for p in range(JUMP_BASES))
            top, bot = self.interval(string)
            if top < bot:
                table[entry] = (top, bot)
        return table

    # ------------------------------------------------------------ search ----
    def interval(self, string):
        """Rows of the sorted suffixes that start with string."""
        if self.suffixes is not None:
            top = bisect.bisect_left(self.suffixes, string)
            bot = bisect.bisect_left(self.suffixes, string + "\x7f")
            return top, bot

        size = len(string)

        def prefix(i):
            return self.text[i:i + size]

        top = bisect.bisect_left(self.order, string, key=prefix)
        bot = bisect.bisect_right(self.order, string, key=prefix)
        return top, bot

    def search(self, string, a, b, bad_lines=frozenset(), capture=None):
        """Backward search of string[a, b) with the lines of every step."""
        top, bot = self.interval(string[b - JUMP_BASES:b])
        outcome = {"top": top, "bot": bot, "lines": 0, "ecc": False,
                   "empty": top >= bot, "captured": None}
        if outcome["empty"]:
            return outcome

        for p in range(b - JUMP_BASES - 1, a - 1, -1):
            step_lines = {top >> 5, (bot - 1) >> 5}
            outcome["lines"] += len(step_lines)
            if step_lines & bad_lines:
                outcome["ecc"] = True
                return outcome

            top, bot = self.interval(string[p:b])
            outcome["top"], outcome["bot"] = top, bot
            if p == capture:
                outcome["captured"] = (top, bot)
            if top >= bot:
                outcome["empty"] = True
                return outcome

        return outcome

    def lines_read(self, string, a, b):
        """Every line that a clean search of string[a, b) reads, by step."""
        top, bot = self.interval(string[b - JUMP_BASES:b])
        steps = []
        for p in range(b - JUMP_BASES - 1, a - 1, -1):
            if top >= bot:
                break
            steps.append(sorted({top >> 5, (bot - 1) >> 5}))
            top, bot = self.interval(string[p:b])
        return steps


# ----------------------------------------------------------- read result ----
def seed_bounds(length):
    k = length // 3
    return [(0, k), (k, 2 * k), (2 * k, length)]


def expected_read(direct, bases, rep_limit, bad_lines=frozenset()):
    """Status, lines and slots of one read, from the search rules."""
    length = len(bases)
    slots = [(0, 0), (0, 0), (0, 0)]
    if length < MIN_LENGTH or length > MAX_LENGTH:
        return INVALID, 0, slots

    bounds = seed_bounds(length)
    k = length // 3
    foreign = [i for i, base in enumerate(bases) if base not in LETTERS]
    seed_foreign = [any(a <= i < b for i in foreign) for a, b in bounds]

    status = 0
    if foreign:
        status |= WHOLE_N
    for seed in range(3):
        if seed_foreign[seed]:
            status |= seed_bit(seed, SEED_N)

    # whole read, or seed 2 alone when the read holds N
    lines = 0
    seed2 = None
    if not foreign:
        whole = direct.search(bases, 0, length, bad_lines, capture=2 * k)
        lines += whole["lines"]
        if whole["ecc"]:
            return status | WHOLE_ECC, lines, slots
        if not whole["empty"]:
            slots[0] = (whole["top"], whole["bot"])
            return status | WHOLE, lines, slots
        seed2 = whole["captured"]
    elif not seed_foreign[2]:
        whole = direct.search(bases, 2 * k, length, bad_lines)
        lines += whole["lines"]
        if whole["ecc"]:
            return status | WHOLE_ECC, lines, slots
        seed2 = None if whole["empty"] else (whole["top"], whole["bot"])

    seed_results = [None, None, None]
    if not seed_foreign[2]:
        if seed2 is None or seed2[0] >= seed2[1]:
            seed_results[2] = ("empty", None)
        else:
            seed_results[2] = ("found", seed2)

    for seed in (0, 1):
        if seed_foreign[seed]:
            continue
        a, b = bounds[seed]
        outcome = direct.search(bases, a, b, bad_lines)
        lines += outcome["lines"]
        if outcome["ecc"]:
            seed_results[seed] = ("ecc", None)
        elif outcome["empty"]:
            seed_results[seed] = ("empty", None)
        else:
            seed_results[seed] = ("found", (outcome["top"], outcome["bot"]))

    for seed, result in enumerate(seed_results):
        if result is None:
            continue
        kind, interval = result
        if kind == "ecc":
            status |= seed_bit(seed, SEED_ECC)
        elif kind == "empty":
            status |= seed_bit(seed, SEED_EMPTY)
        else:
            slots[seed] = interval
            if interval[1] - interval[0] > rep_limit:
                status |= seed_bit(seed, SEED_REP)

    return status, lines, slots


# ------------------------------------------------------------ reseeding ----
NONE, NARROWED, REPETITIVE, RETRY_EMPTY, RETRY_ECC, BLOCKED = range(6)


def expected_reseed(direct, bases, rep_limit, retries, bad_lines=frozenset()):
    """Golden record with retry lines, and (top, bot, outcome, e) of seeds 1 and 2."""
    status, lines, slots = expected_read(direct, bases, rep_limit, bad_lines)
    reseeds = [(0, 0, NONE, 0), (0, 0, NONE, 0)]
    if retries == 0 or status & (WHOLE | WHOLE_ECC | INVALID):
        return status, lines, slots, reseeds

    bounds = seed_bounds(len(bases))
    for seed in (1, 2):
        found = not status & (seed_bit(seed, SEED_EMPTY) | seed_bit(seed, SEED_N)
                              | seed_bit(seed, SEED_ECC))
        if not (found and status & seed_bit(seed, SEED_REP)):
            continue
        if status & seed_bit(seed - 1, SEED_N):
            reseeds[seed - 1] = (0, 0, BLOCKED, 0)
            continue

        a, b = bounds[seed]
        top, bot = slots[seed]
        last, completed, outcome = (0, 0), 0, None
        for retry in range(1, retries + 1):
            for position in range(a - 5 * (retry - 1) - 1, a - 5 * retry - 1, -1):
                step_lines = {top >> 5, (bot - 1) >> 5}
                lines += len(step_lines)
                if step_lines & bad_lines:
                    outcome = RETRY_ECC
                    break
                top, bot = direct.interval(bases[position:b])
                if top >= bot:
                    outcome = RETRY_EMPTY
                    break
            if outcome is not None:
                break
            last, completed = (top, bot), retry
            if bot - top <= rep_limit:
                outcome = NARROWED
                break
            if retry == retries:
                outcome = REPETITIVE
        reseeds[seed - 1] = (last[0], last[1], outcome, 5 * completed)
    return status, lines, slots, reseeds


# ------------------------------------------------------------------- ECC ----
def weight(value):
    return bin(value).count("1")


DATA_COLUMNS = tuple([v for v in range(256) if weight(v) == 3]
                     + [0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57])
CHECK_COLUMNS = tuple(1 << r for r in range(8))
ADDRESS_COLUMNS = (0x03, 0x0C, 0x30, 0xC0, 0x55)


def check_byte(data, address):
    check = 0
    for bit in range(64):
        if (data >> bit) & 1:
            check ^= DATA_COLUMNS[bit]
    for bit in range(5):
        if (address >> bit) & 1:
            check ^= ADDRESS_COLUMNS[bit]
    return check


def gf2_rank(vectors):
    basis = []
    for vector in vectors:
        for pivot in basis:
            vector = min(vector, vector ^ pivot)
        if vector:
            basis.append(vector)
    return len(basis)


# -------------------------------------------------------------- checksum ----
def rotate_xor(values):
    accumulator = 0
    for value in values:
        accumulator = (((accumulator << 1) | (accumulator >> 63)) & MASK64) ^ (int(value) & MASK64)
    return accumulator


def load_checksum(line_words, jump, superblock, C, sentinel, text_length):
    values = []
    for word0, word1 in line_words.tolist():
        values += [word0, word1]
    values += [(int(top) << 32) | int(bot) for top, bot in jump.tolist()]
    values += [int(count) for count in superblock.tolist()]
    values += [(C[0] << 32) | C[1], (C[2] << 32) | C[3], (sentinel << 32) | text_length]
    return rotate_xor(values)
