# ============================================================================
# ecc.py : SECDED check bits over data and word address
# ============================================================================
import numpy as np

STATUS_CLEAN = "clean"
STATUS_CORRECTED = "corrected"
STATUS_UNCORRECTABLE = "uncorrectable"

# Column tables
COLUMNS_DATA = tuple(
    [v for v in range(256) if bin(v).count("1") == 3]
    + [0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57]
)
COLUMNS_CHECK = tuple(1 << r for r in range(8))
COLUMNS_ADDR = (0x03, 0x0C, 0x30, 0xC0, 0x55)

_DATA_BIT_OF_SYNDROME = {column: bit for bit, column in enumerate(COLUMNS_DATA)}

# Byte lookup for the vector encoder
_BYTE_TABLES = np.zeros((8, 256), dtype=np.uint8)
for _lane in range(8):
    for _value in range(256):
        _check = 0
        for _bit in range(8):
            if (_value >> _bit) & 1:
                _check ^= COLUMNS_DATA[8 * _lane + _bit]
        _BYTE_TABLES[_lane, _value] = _check

_ADDR_TABLE = np.zeros(32, dtype=np.uint8)
for _value in range(32):
    _check = 0
    for _bit in range(5):
        if (_value >> _bit) & 1:
            _check ^= COLUMNS_ADDR[_bit]
    _ADDR_TABLE[_value] = _check


def encode(data64, addr5):
    check = 0
    for bit in range(64):
        if (data64 >> bit) & 1:
            check ^= COLUMNS_DATA[bit]
    return check ^ int(_ADDR_TABLE[addr5 & 31])


def decode(data64, check8, addr5):
    syndrome = (check8 ^ encode(data64, addr5)) & 0xFF
    if syndrome == 0:
        return data64, STATUS_CLEAN
    if syndrome in _DATA_BIT_OF_SYNDROME:
        return data64 ^ (1 << _DATA_BIT_OF_SYNDROME[syndrome]), STATUS_CORRECTED
    if syndrome in COLUMNS_CHECK:
        return data64, STATUS_CORRECTED
    return data64, STATUS_UNCORRECTABLE


def encode_array(data, addr5):
    data = np.asarray(data, dtype=np.uint64)
    check = _ADDR_TABLE[np.asarray(addr5, dtype=np.int64) & 31].astype(np.uint8)
    for lane in range(8):
        byte = ((data >> np.uint64(8 * lane)) & np.uint64(0xFF)).astype(np.intp)
        check = check ^ _BYTE_TABLES[lane][byte]
    return check


def word_address_bits(line, word):
    return ((line & 15) << 1) | word


def decode_line(line, word0, check0, word1, check1):
    data0, status0 = decode(word0, check0, word_address_bits(line, 0))
    data1, status1 = decode(word1, check1, word_address_bits(line, 1))
    if STATUS_UNCORRECTABLE in (status0, status1):
        return data0, data1, STATUS_UNCORRECTABLE

    # Tag compared after correction
    if (data0 >> 48) & 0xFFFF != (line >> 4) & 0xFFFF:
        return data0, data1, STATUS_UNCORRECTABLE
    if STATUS_CORRECTED in (status0, status1):
        return data0, data1, STATUS_CORRECTED
    return data0, data1, STATUS_CLEAN
