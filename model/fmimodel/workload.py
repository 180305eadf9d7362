# ============================================================================
# workload.py : deterministic read sets for prediction and rate runs
# ============================================================================
from dataclasses import dataclass

import numpy as np

from .genome import bases_of, reverse_complement
from .search import MAX_LENGTH, MIN_LENGTH

KINDS = ("mixed", "exact75", "exact150", "lengths", "repeats")

# Mixed workload shares
MISMATCH_SHARE = 0.30
REPEAT_SHARE = 0.10
FOREIGN_SHARE = 0.02
N_SHARE = 0.05


@dataclass
class Read:
    id: int
    bases: str
    origin: str


def _draw(rng, genome, length, repeats, from_repeat):
    if from_repeat and repeats:
        item = repeats[int(rng.integers(len(repeats)))]
        low = max(0, item["start"] + item["length"] // 2 - length)
        high = min(genome.size - length, item["start"] + item["length"] // 2)
        start = int(rng.integers(low, high + 1))
        tag = item["family"]
    else:
        start = int(rng.integers(0, genome.size - length + 1))
        tag = "genome"
    codes = genome[start:start + length].copy()
    strand = "-" if rng.random() < 0.5 else "+"
    if strand == "-":
        codes = reverse_complement(codes)
    return codes, f"{tag}:{strand}{start}"


def _substitute(rng, codes, positions):
    for position in positions:
        codes[position] = (codes[position] + int(rng.integers(1, 4))) % 4


def _as_bases(codes, n_positions=()):
    letters = list(bases_of(codes))
    for position in n_positions:
        letters[position] = "N"
    return "".join(letters)


def mixed(genome, repeats, count, seed, foreign_share=FOREIGN_SHARE,
          repeat_share=REPEAT_SHARE):
    rng = np.random.default_rng(seed)
    reads = []
    for read_id in range(count):
        length = int(rng.integers(MIN_LENGTH, MAX_LENGTH + 1))
        k = length // 3

        # Source
        roll = rng.random()
        if roll < foreign_share:
            codes = rng.integers(0, 4, length, dtype=np.uint8)
            origin = "foreign"
        else:
            codes, origin = _draw(rng, genome, length, repeats,
                                  roll < foreign_share + repeat_share)

        # Mismatches
        if rng.random() < MISMATCH_SHARE:
            hits = rng.choice(length, int(rng.integers(1, 4)), replace=False)
            _substitute(rng, codes, hits)
            origin += f":mm{','.join(str(int(p)) for p in sorted(hits))}"

        # Non-ACGT bases inside and at the edges of seeds
        n_positions = []
        if rng.random() < N_SHARE:
            edges = [0, k - 1, k, 2 * k - 1, 2 * k, length - 1]
            if rng.random() < 0.5:
                n_positions = [edges[int(rng.integers(len(edges)))]]
            else:
                n_positions = [int(rng.integers(length))]
            origin += f":n{n_positions[0]}"

        reads.append(Read(read_id, _as_bases(codes, n_positions), origin))
    return reads


def repeat_reads(genome, repeats, count, seed):
    if not repeats:
        raise ValueError("the repeats kind needs planted repeat copies")
    return mixed(genome, repeats, count, seed, foreign_share=0.0, repeat_share=1.0)


def exact(genome, count, seed, length):
    rng = np.random.default_rng(seed)
    reads = []
    for read_id in range(count):
        codes, origin = _draw(rng, genome, length, None, False)
        reads.append(Read(read_id, _as_bases(codes), origin))
    return reads


def lengths(genome, count, seed):
    rng = np.random.default_rng(seed)
    cases = []
    for length in range(MIN_LENGTH, MAX_LENGTH + 1):
        k = length // 3
        cases.append((length, "exact", None))
        for position in (k - 1, k, 2 * k - 1, 2 * k):
            cases.append((length, "mm", position))
        for position in (k - 1, k, 2 * k - 1, 2 * k):
            cases.append((length, "n", position))
    if count is None:
        count = len(cases)

    reads = []
    for read_id in range(count):
        length, change, position = cases[read_id % len(cases)]
        codes, origin = _draw(rng, genome, length, None, False)
        n_positions = []
        if change == "mm":
            _substitute(rng, codes, [position])
            origin += f":mm{position}"
        elif change == "n":
            n_positions = [position]
            origin += f":n{position}"
        reads.append(Read(read_id, _as_bases(codes, n_positions), origin))
    return reads


def make_workload(kind, genome, repeats, count, seed):
    if kind == "mixed":
        return mixed(genome, repeats, count, seed)
    if kind == "exact75":
        return exact(genome, count, seed, 75)
    if kind == "exact150":
        return exact(genome, count, seed, 150)
    if kind == "lengths":
        return lengths(genome, count, seed)
    if kind == "repeats":
        return repeat_reads(genome, repeats, count, seed)
    raise ValueError(f"unknown workload kind {kind}")


def write_reads(path, reads, header=None):
    with open(path, "w") as handle:
        handle.write("# generated by fmimodel workload" + (f" {header}" if header else "") + "\n")
        for read in reads:
            handle.write(f"{read.id}\t{read.bases}\t{read.origin}\n")


def read_reads(path):
    reads = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2:
                raise ValueError(f"{path}:{number}: expected id and bases")
            reads.append(Read(int(fields[0]), fields[1], fields[2] if len(fields) > 2 else ""))
    return reads
