# ============================================================================
# genome.py : synthetic genome with planted repeat families
# ============================================================================
import numpy as np

FULL_LENGTH = 16_000_000

# Repeat families at full length
# name, unit length, copies, units per copy, divergence per base
FAMILIES = (
    ("operon",     5000,    8,  1, 0.001),
    ("insertion",  1300,   40,  1, 0.010),
    ("dispersed",   200, 1000,  1, 0.030),
    ("exact",       120,  300,  1, 0.000),
    ("tandem",       30,   50, 40, 0.010),
)

LETTERS = "ACGT"


def reverse_complement(codes):
    return (3 - np.asarray(codes, dtype=np.uint8))[::-1].copy()


def text_of(genome_codes):
    genome_codes = np.asarray(genome_codes, dtype=np.uint8)
    return np.concatenate([genome_codes, reverse_complement(genome_codes)])


def copies_for(copies, length):
    return max(2, int(round(copies * length / FULL_LENGTH)))


def _mutate(rng, codes, divergence):
    codes = codes.copy()
    if divergence > 0:
        hits = np.flatnonzero(rng.random(codes.size) < divergence)
        codes[hits] = (codes[hits] + rng.integers(1, 4, hits.size)) % 4
    return codes


def make_genome(length, seed):
    rng = np.random.default_rng(seed)

    # Family copies
    pieces = []
    for name, unit_length, copies, units, divergence in FAMILIES:
        consensus = rng.integers(0, 4, unit_length, dtype=np.uint8)
        for copy in range(copies_for(copies, length)):
            body = np.concatenate(
                [_mutate(rng, consensus, divergence) for _ in range(units)])
            strand = "-" if rng.random() < 0.5 else "+"
            if strand == "-":
                body = reverse_complement(body)
            pieces.append({"family": name, "copy": copy, "strand": strand,
                           "divergence": divergence, "body": body})

    planted = sum(piece["body"].size for piece in pieces)
    if planted > length // 2:
        raise ValueError(f"genome of {length} bases too short for its repeats")

    # Random background with insertion points
    background = rng.integers(0, 4, length - planted, dtype=np.uint8)
    order = rng.permutation(len(pieces))
    cuts = np.sort(rng.integers(0, background.size + 1, len(pieces)))

    parts = []
    repeats = []
    position = 0
    previous = 0
    for cut, index in zip(cuts, order):
        piece = pieces[index]
        parts.append(background[previous:cut])
        position += cut - previous
        previous = cut
        parts.append(piece["body"])
        repeats.append({"family": piece["family"], "copy": piece["copy"],
                        "start": int(position), "length": int(piece["body"].size),
                        "strand": piece["strand"],
                        "divergence": piece["divergence"]})
        position += piece["body"].size
    parts.append(background[previous:])

    codes = np.concatenate(parts).astype(np.uint8)
    repeats.sort(key=lambda item: item["start"])
    return codes, repeats


def codes_of(bases):
    table = np.full(256, 4, dtype=np.uint8)
    for code, letter in enumerate(LETTERS):
        table[ord(letter)] = code
        table[ord(letter.lower())] = code
    return table[np.frombuffer(bases.encode("ascii"), dtype=np.uint8)]


def bases_of(codes):
    return "".join(LETTERS[c] if c < 4 else "N" for c in codes)
