# ============================================================================
# frames.py : UDP payloads and Ethernet framing for the host protocol
# ============================================================================
import struct
import zlib
from collections import namedtuple

import numpy as np

from .genome import codes_of
from .search import Result

# Frame types
REG_READ = 0x01
REG_WRITE = 0x02
LOAD_LINES = 0x10
LOAD_JUMP = 0x11
LOAD_SUPER = 0x12
LOAD_CLOSE = 0x13
FLASH = 0x20
READ_BATCH = 0x30
RESULT_BATCH = 0xB0
RESULT_RESEED = 0xB1
REPLY = 0x80

# Reply status
ACCEPTED = 0
REFUSED = 1
BAD_ADDRESS = 2
CHECKSUM_MISMATCH = 3
UNCORRECTABLE_SCAN = 4

UDP_PORT = 7400
LINES_PER_FRAME = 64
ENTRIES_PER_FRAME = 128
RESULT_RECORD_BYTES = 32
RESULTS_PER_FRAME = 45
LONG_RECORD_BYTES = 48
LONG_RESULTS_PER_FRAME = 30

ResultRecord = namedtuple("ResultRecord", "id status lines slots")
LongRecord = namedtuple("LongRecord", "id status lines slots words")
Reply = namedtuple("Reply", "type status seq arg body value")


def header(frame_type, count, seq, arg):
    return struct.pack(">BBHI", frame_type, count, seq & 0xFFFF, arg & 0xFFFFFFFF)


def pad4(data):
    return data + bytes(-len(data) % 4)


# ---------------------------------------------------------------------------
# Reads and results
# ---------------------------------------------------------------------------

def read_record(id, bases, positions=None, length=None):
    codes = codes_of(bases)
    if positions is None:
        positions = [int(p) for p in np.flatnonzero(codes > 3)]
    if length is None:
        length = codes.size
    # the header length sizes the base field, also for an INVALID record
    packed = bytearray(-(-length // 4))
    for i, code in enumerate(codes[:length]):
        packed[i >> 2] |= (int(code) & 3 if code < 4 else 0) << 2 * (i & 3)
    record = struct.pack(">IBBH", id & 0xFFFFFFFF, length, len(positions), 0)
    return pad4(record + bytes(packed) + bytes(positions))


def record_words(record):
    return len(record) // 4


def read_batch(seq, total_words, records):
    return header(READ_BATCH, len(records), seq, total_words) + b"".join(records)


def probe(seq, total_words):
    return header(READ_BATCH, 0, seq, total_words)


def result_record_bytes(id, result):
    body = struct.pack(">IHH", id & 0xFFFFFFFF, result.status, result.lines)
    for top, bot in result.slots:
        body += struct.pack(">II", top, bot)
    return body


def result_batch(seq, limit, records):
    return header(RESULT_BATCH, len(records), seq, limit) + b"".join(
        result_record_bytes(record.id, record) for record in records)


def parse_result_batch(payload):
    frame_type, count, seq, limit = struct.unpack_from(">BBHI", payload, 0)
    if frame_type != RESULT_BATCH:
        raise ValueError(f"frame type 0x{frame_type:02x} is not RESULT_BATCH")
    if len(payload) != 8 + RESULT_RECORD_BYTES * count:
        raise ValueError(f"RESULT_BATCH of {count} records has {len(payload)} bytes")
    records = []
    for r in range(count):
        fields = struct.unpack_from(">IHHIIIIII", payload, 8 + RESULT_RECORD_BYTES * r)
        slots = [(fields[3], fields[4]), (fields[5], fields[6]), (fields[7], fields[8])]
        records.append(ResultRecord(fields[0], fields[1], fields[2], slots))
    return seq, limit, records


def long_record_bytes(id, result, words):
    """The 32-byte record followed by reseed words 8 to 11."""
    words = [int(word) for word in words]
    if len(words) != 4 or any(not 0 <= word < 1 << 32 for word in words):
        raise ValueError("a long record carries four 32-bit reseed words")
    return result_record_bytes(id, result) + struct.pack(">IIII", *words)


def result_reseed(seq, limit, records):
    # A frame without records is always a RESULT_BATCH
    if not 1 <= len(records) <= LONG_RESULTS_PER_FRAME:
        raise ValueError(f"RESULT_RESEED carries 1 to {LONG_RESULTS_PER_FRAME} records")
    return header(RESULT_RESEED, len(records), seq, limit) + b"".join(
        long_record_bytes(record.id, record, record.words) for record in records)


def parse_result_reseed(payload):
    frame_type, count, seq, limit = struct.unpack_from(">BBHI", payload, 0)
    if frame_type != RESULT_RESEED:
        raise ValueError(f"frame type 0x{frame_type:02x} is not RESULT_RESEED")
    if not 1 <= count <= LONG_RESULTS_PER_FRAME:
        raise ValueError(f"RESULT_RESEED of {count} records")
    if len(payload) != 8 + LONG_RECORD_BYTES * count:
        raise ValueError(f"RESULT_RESEED of {count} records has {len(payload)} bytes")
    records = []
    for r in range(count):
        fields = struct.unpack_from(">IHHIIIIIIIIII", payload, 8 + LONG_RECORD_BYTES * r)
        slots = [(fields[3], fields[4]), (fields[5], fields[6]), (fields[7], fields[8])]
        records.append(LongRecord(fields[0], fields[1], fields[2], slots, list(fields[9:])))
    return seq, limit, records


def result_of(record):
    return Result(record.status, record.lines, list(record.slots))


# ---------------------------------------------------------------------------
# Index load and registers
# ---------------------------------------------------------------------------

def load_lines(seq, first_line, words):
    words = np.asarray(words, dtype=np.uint64).reshape(-1, 2)
    if not 1 <= len(words) <= LINES_PER_FRAME:
        raise ValueError("LOAD_LINES carries 1 to 64 lines")
    body = b"".join(struct.pack(">QQ", int(w0), int(w1)) for w0, w1 in words)
    return header(LOAD_LINES, len(words), seq, first_line) + body


def load_jump(seq, first_entry, entries):
    entries = np.asarray(entries, dtype=np.uint64).reshape(-1, 2)
    if not 1 <= len(entries) <= ENTRIES_PER_FRAME:
        raise ValueError("LOAD_JUMP carries 1 to 128 entries")
    body = b"".join(struct.pack(">II", int(top), int(bot)) for top, bot in entries)
    return header(LOAD_JUMP, len(entries), seq, first_entry) + body


def load_super(seq, first_entry, counts):
    counts = np.asarray(counts, dtype=np.uint64).reshape(-1)
    if not 1 <= len(counts) <= ENTRIES_PER_FRAME:
        raise ValueError("LOAD_SUPER carries 1 to 128 entries")
    body = b"".join(struct.pack(">II", 0, int(count)) for count in counts)
    return header(LOAD_SUPER, len(counts), seq, first_entry) + body


def load_close(seq, checksum):
    return header(LOAD_CLOSE, 0, seq, 0) + struct.pack(">Q", checksum)


def reg_read(seq, addr):
    return header(REG_READ, 0, seq, addr)


def reg_write(seq, addr, value):
    return header(REG_WRITE, 0, seq, addr) + struct.pack(">I", value & 0xFFFFFFFF)


def parse_reply(payload):
    frame_type, status, seq, arg = struct.unpack_from(">BBHI", payload, 0)
    body = bytes(payload[8:])
    value = None
    if frame_type == REG_READ | REPLY and len(body) >= 4:
        value = struct.unpack_from(">I", body, 0)[0]
    elif frame_type == LOAD_CLOSE | REPLY and len(body) >= 16:
        value = struct.unpack_from(">QQ", body, 0)
    return Reply(frame_type, status, seq, arg, body, value)


def index_load_frames(index, first_seq=0, close=True):
    frames = []
    seq = first_seq

    # Lines
    for first in range(0, index.nlines, LINES_PER_FRAME):
        frames.append(load_lines(seq, first, index.line_words[first:first + LINES_PER_FRAME]))
        seq += 1

    # Jump and superblock tables
    for first in range(0, index.jump.shape[0], ENTRIES_PER_FRAME):
        frames.append(load_jump(seq, first, index.jump[first:first + ENTRIES_PER_FRAME]))
        seq += 1
    for first in range(0, index.superblock.size, ENTRIES_PER_FRAME):
        frames.append(load_super(seq, first, index.superblock[first:first + ENTRIES_PER_FRAME]))
        seq += 1

    if close:
        frames.append(load_close(seq, index.checksum()))
    return frames


def settings(index):
    return index.settings()


# ---------------------------------------------------------------------------
# Ethernet, IPv4, UDP and ARP
# ---------------------------------------------------------------------------

PREAMBLE = bytes([0x55] * 7 + [0xD5])
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_ARP = 0x0806
MIN_FRAME = 60


def mac_bytes(mac):
    if isinstance(mac, (bytes, bytearray)):
        return bytes(mac)
    if isinstance(mac, int):
        return mac.to_bytes(6, "big")
    return bytes(int(part, 16) for part in mac.split(":"))


def ip_bytes(ip):
    if isinstance(ip, (bytes, bytearray)):
        return bytes(ip)
    if isinstance(ip, int):
        return ip.to_bytes(4, "big")
    return bytes(int(part) for part in ip.split("."))


def fcs(frame):
    return struct.pack("<I", zlib.crc32(frame) & 0xFFFFFFFF)


def ip_checksum(header_bytes):
    total = sum(struct.unpack(f">{len(header_bytes) // 2}H", header_bytes))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ethernet(dst_mac, src_mac, ethertype, body):
    frame = mac_bytes(dst_mac) + mac_bytes(src_mac) + struct.pack(">H", ethertype) + body
    frame += bytes(max(0, MIN_FRAME - len(frame)))
    return frame + fcs(frame)


def udp_frame(payload, src_mac, dst_mac, src_ip, dst_ip, src_port, dst_port=UDP_PORT,
              ident=0):
    udp = struct.pack(">HHHH", src_port, dst_port, 8 + len(payload), 0) + payload
    ip = struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + len(udp), ident & 0xFFFF, 0x4000,
                     64, 17, 0, ip_bytes(src_ip), ip_bytes(dst_ip))
    ip = ip[:10] + struct.pack(">H", ip_checksum(ip)) + ip[12:]
    return ethernet(dst_mac, src_mac, ETHERTYPE_IPV4, ip + udp)


def strip_preamble(frame):
    frame = bytes(frame)
    return frame[8:] if frame.startswith(PREAMBLE) else frame


def fcs_good(frame):
    return len(frame) >= 64 and fcs(frame[:-4]) == frame[-4:]


def parse_udp_frame(frame, dst_port=None):
    frame = strip_preamble(frame)
    if not fcs_good(frame):
        return None
    if struct.unpack_from(">H", frame, 12)[0] != ETHERTYPE_IPV4:
        return None
    ip = frame[14:]
    if ip[0] != 0x45 or ip[9] != 17 or ip_checksum(ip[:20]) != 0:
        return None
    total = struct.unpack_from(">H", ip, 2)[0]
    udp = ip[20:total]
    length = struct.unpack_from(">H", udp, 4)[0]
    if dst_port is not None and struct.unpack_from(">H", udp, 2)[0] != dst_port:
        return None
    if length < 8 or length > len(udp):
        return None
    return udp[8:length]


def arp_request(src_mac, src_ip, target_ip):
    body = struct.pack(">HHBBH6s4s6s4s", 1, ETHERTYPE_IPV4, 6, 4, 1,
                       mac_bytes(src_mac), ip_bytes(src_ip), bytes(6), ip_bytes(target_ip))
    return ethernet(b"\xff" * 6, src_mac, ETHERTYPE_ARP, body)


def parse_arp(frame):
    frame = strip_preamble(frame)
    if not fcs_good(frame) or struct.unpack_from(">H", frame, 12)[0] != ETHERTYPE_ARP:
        return None
    fields = struct.unpack_from(">HHBBH6s4s6s4s", frame, 14)
    return {"operation": fields[4], "sender_mac": fields[5], "sender_ip": fields[6],
            "target_mac": fields[7], "target_ip": fields[8]}
