# ============================================================================
# test_ecc.py : SECDED code, address columns and line tag
# ============================================================================
import itertools

import numpy as np
import pytest

import direct_index as direct
from fmimodel import ecc, images

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"


def sample_words(count, seed):
    rng = np.random.default_rng(seed)
    words = [0, direct.MASK64, 0x5555555555555555, 0xAAAAAAAAAAAAAAAA]
    words += [int(w) for w in rng.integers(0, 1 << 63, count, dtype=np.int64)
              ^ (rng.integers(0, 2, count) << 63)]
    return [w & direct.MASK64 for w in words]


# --------------------------------------------------------------- columns ----
def test_columns_match_table():
    assert tuple(ecc.COLUMNS_DATA) == direct.DATA_COLUMNS
    assert tuple(ecc.COLUMNS_ADDR) == direct.ADDRESS_COLUMNS


def test_data_columns_weights():
    columns = direct.DATA_COLUMNS
    assert len(columns) == 64
    assert [direct.weight(c) for c in columns[:56]] == [3] * 56
    assert columns[:56] == tuple(sorted(columns[:56]))
    assert [direct.weight(c) for c in columns[56:]] == [5] * 8


def test_columns_distinct_and_odd():
    single = direct.DATA_COLUMNS + direct.CHECK_COLUMNS
    assert len(set(single)) == 72
    assert all(direct.weight(c) % 2 == 1 for c in single)


def test_address_columns_even_and_independent():
    columns = direct.ADDRESS_COLUMNS
    assert all(direct.weight(c) % 2 == 0 and c for c in columns)
    assert direct.gf2_rank(columns) == 5


# ---------------------------------------------------------------- encode ----
def test_encode_matches_columns():
    rng = np.random.default_rng(1)
    for data in sample_words(400, 2):
        address = int(rng.integers(0, 32))
        assert ecc.encode(data, address) == direct.check_byte(data, address)


def test_encode_single_bits():
    for bit in range(64):
        assert ecc.encode(1 << bit, 0) == direct.DATA_COLUMNS[bit]
    for bit in range(5):
        assert ecc.encode(0, 1 << bit) == direct.ADDRESS_COLUMNS[bit]


# ---------------------------------------------------------------- decode ----
def test_clean_words():
    for address in range(32):
        for data in sample_words(8, 3 + address):
            assert ecc.decode(data, direct.check_byte(data, address), address) == (data, CLEAN)


def test_every_single_error_corrected():
    for data in sample_words(12, 4):
        for address in range(32):
            check = direct.check_byte(data, address)
            for bit in range(64):
                assert ecc.decode(data ^ (1 << bit), check, address) == (data, CORRECTED), bit
            for bit in range(8):
                assert ecc.decode(data, check ^ (1 << bit), address) == (data, CORRECTED), 64 + bit


def test_every_double_error_uncorrectable():
    for data in sample_words(6, 5):
        address = data & 31
        check = direct.check_byte(data, address)
        for first, second in itertools.combinations(range(72), 2):
            bad_data, bad_check = data, check
            for bit in (first, second):
                if bit < 64:
                    bad_data ^= 1 << bit
                else:
                    bad_check ^= 1 << (bit - 64)
            assert ecc.decode(bad_data, bad_check, address)[1] == UNCORRECTABLE, (first, second)


def test_every_address_error_uncorrectable():
    for data in sample_words(28, 6):
        for address in range(32):
            check = direct.check_byte(data, address)
            for error in range(1, 32):
                status = ecc.decode(data, check, address ^ error)[1]
                assert status == UNCORRECTABLE, (hex(data), address, error)


# ---------------------------------------------------------- stored words ----
def test_sram_image_check_bits(first_small, tmp_path):
    path = tmp_path / "sram.hex"
    images.write_sram_hex(first_small.model, path)
    rows = [line.strip() for line in path.read_text().splitlines()]
    rows = [row for row in rows if row and not row.startswith("//")]

    words = first_small.direct.line_words().reshape(-1)
    assert len(rows) == len(words)
    for address, (row, data) in enumerate(zip(rows, words.tolist())):
        assert len(row) == 18
        value = int(row, 16)
        assert value & direct.MASK64 == data
        assert value >> 64 == direct.check_byte(data, address & 31), address


# ------------------------------------------------------------------- tag ----
def line_parts(model, line):
    word0 = int(model.line_words[line, 0])
    word1 = int(model.line_words[line, 1])
    check0 = direct.check_byte(word0, (2 * line) & 31)
    check1 = direct.check_byte(word1, (2 * line + 1) & 31)
    return word0, check0, word1, check1


def test_line_at_own_address_is_clean(first_small):
    model = first_small.model
    for line in range(len(model.line_words)):
        assert ecc.decode_line(line, *line_parts(model, line))[-1] == CLEAN, line


@pytest.mark.parametrize("offset", [16, 32, 48, 256, 1 << 12, 1 << 19])
def test_line_from_aliased_address_flagged(first_small, offset):
    model = first_small.model
    for line in range(len(model.line_words)):
        alias = (line + offset) & ((1 << 20) - 1)
        word0, check0, word1, check1 = line_parts(model, line)

        # the five low address bits agree, so the code alone cannot see it
        assert ecc.decode(word0, check0, (2 * alias) & 31)[1] == CLEAN
        assert ecc.decode(word1, check1, (2 * alias + 1) & 31)[1] == CLEAN

        assert ecc.decode_line(alias, word0, check0, word1, check1)[-1] == UNCORRECTABLE, (line, alias)


def test_tag_checked_after_correction(first_small):
    model = first_small.model
    line = 37
    word0, check0, word1, check1 = line_parts(model, line)
    flipped = word0 ^ (1 << 50)
    assert ecc.decode_line(line, flipped, check0, word1, check1)[-1] == CORRECTED
    assert ecc.decode_line(line + 16, flipped, check0, word1, check1)[-1] == UNCORRECTABLE
