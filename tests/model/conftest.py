# ============================================================================
# conftest.py : shared indexes for the reference model tests
# ============================================================================
import pathlib
import sys

import numpy as np
import pytest

HERE = pathlib.Path(__file__).resolve().parent
MODEL = HERE.parents[1] / "model"
for folder in (str(MODEL), str(HERE)):
    if folder not in sys.path:
        sys.path.insert(0, folder)

import direct_index  # noqa: E402
from fmimodel import index as model_index  # noqa: E402

GENOME_SEEDS = (11, 12, 13)
SMALL_GENOME_BASES = 3000
LARGE_GENOME_BASES = 75000
TINY_GENOME_BASES = 300
REP_LIMIT = 4


class Pair:
    """One text with the model's index beside the direct one."""

    def __init__(self, genome, repeats, with_strings=True):
        self.genome = genome
        self.repeats = repeats
        self.text = direct_index.text_of(genome)
        self.direct = direct_index.DirectIndex(self.text, with_strings=with_strings)
        self.model = model_index.build_index(self.text, rep_limit=REP_LIMIT)


_pairs = {}


def small_pair(seed):
    if seed not in _pairs:
        genome, repeats = direct_index.planted_genome(SMALL_GENOME_BASES, seed)
        _pairs[seed] = Pair(genome, repeats)
    return _pairs[seed]


@pytest.fixture(scope="session", params=GENOME_SEEDS, ids=lambda s: f"genome{s}")
def small(request):
    return small_pair(request.param)


@pytest.fixture(scope="session")
def first_small():
    return small_pair(GENOME_SEEDS[0])


@pytest.fixture(scope="session")
def large():
    genome = np.random.default_rng(21).integers(0, 4, LARGE_GENOME_BASES).astype(np.uint8)
    return Pair(genome, [], with_strings=False)


@pytest.fixture(scope="session")
def tiny():
    genome = np.random.default_rng(31).integers(0, 4, TINY_GENOME_BASES).astype(np.uint8)
    return Pair(genome, [])
