# ============================================================================
# worst.py : 150-base reads that cost the most lines with reseeding on
# ============================================================================
import numpy as np

from fmimodel import reseed
from fmimodel.genome import bases_of, reverse_complement
from fmimodel.workload import Read

FAMILY = "tandem"
LENGTH = 150
RETRIES = 4
REP_LIMIT = 0
WORST_LINES = 538
CANDIDATES_PER_READ = 40


# ------------------------------------------------------------ reads ----
# Tandem copies are repeated units with independent substitutions, so a
# window free of them occurs once per clean window of every copy, and its
# interval spans several lines at every step. Changing the first base makes
# the whole-read search fail at its last step, so the whole read, both seeds
# and all eight retries are searched over repeat sequence.
def candidates(rng, genome, items, count):
    reads, origins = [], []
    for _ in range(count):
        item = items[int(rng.integers(len(items)))]
        start = item["start"] + int(rng.integers(0, item["length"] - LENGTH + 1))
        codes = genome[start:start + LENGTH].copy()
        strand = "-" if rng.random() < 0.5 else "+"
        if strand == "-":
            codes = reverse_complement(codes)
        for shift in (1, 2, 3):
            variant = codes.copy()
            variant[0] = (variant[0] + shift) % 4
            reads.append(bases_of(variant))
            origins.append(f"{FAMILY}:{item['copy']}:{strand}{start}:first+{shift}")
    return reads, origins


def make_reads(index, genome, repeats, count, seed):
    """Reads with the most lines, best first, and the fraction at the bound."""
    items = [item for item in repeats if item["family"] == FAMILY]
    if not items:
        raise ValueError(f"the genome holds no {FAMILY} repeat copies")
    if min(item["length"] for item in items) < LENGTH:
        raise ValueError(f"{FAMILY} copies are shorter than {LENGTH} bases")

    rng = np.random.default_rng(seed)
    bases, origins = candidates(rng, genome, items, count * CANDIDATES_PER_READ)
    _, lines, _, _ = reseed.reseed_batch(index, bases, REP_LIMIT, RETRIES)
    lines = np.asarray(lines, dtype=np.int64)
    if lines.max() > WORST_LINES:
        raise ValueError(f"a read costs {lines.max()} lines, above the bound of {WORST_LINES}")

    # distinct reads, most lines first
    order = np.argsort(-lines, kind="stable")
    chosen, seen = [], set()
    for row in order:
        if bases[row] in seen:
            continue
        seen.add(bases[row])
        chosen.append(row)
        if len(chosen) == count:
            break
    if len(chosen) < count:
        raise ValueError(f"only {len(chosen)} distinct candidates for {count} reads")
    reads = [Read(read_id, bases[row], origins[row]) for read_id, row in enumerate(chosen)]
    picked = lines[chosen]
    return reads, {"reads": count, "lines_mean": float(picked.mean()),
                   "lines_max": int(picked.max()), "lines_min": int(picked.min()),
                   "at_bound": float(np.mean(picked == WORST_LINES)),
                   "candidates": len(bases)}
