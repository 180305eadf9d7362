# ============================================================================
# script.py : host script writer and expected results
# ============================================================================
import struct
from dataclasses import dataclass

from fmimodel import frames, reseed, search

# Host script operations
OP_CALL = 1
OP_READ = 2
OP_FLUSH = 3
OP_WAIT_ALL = 4
OP_DELAY = 5
OP_EVENT = 6
OP_SEND = 7
OP_UNTRACKED = 8
OP_POLL = 9
OP_CONFIG = 10
OP_RESYNC = 11
OP_PROBE = 12
OP_WAIT_RESULTS = 13
OP_END = 15

# Testbench events
EV_MARK = 0
EV_CORE_RESET = 1
EV_GLOBAL_RESET = 2
EV_TX_STALL = 3
EV_TX_BACKPRESSURE = 4
EV_DATA_FAULT = 5
EV_STUCK = 6
EV_BRIDGE = 7
EV_CORRUPT = 8
EV_CLEAR_FAULTS = 9
EV_RXC_STOP = 12
EV_RXC_START = 13
EV_LINK = 14
EV_CRC_ERRORS = 15
EV_ARP = 17
EV_PPM = 18
EV_PLL_UNLOCK = 19
EV_RX_FAULT = 20
EV_RX_FIRST = 21

# first-cycle requests of the core testbench resets
FIRST_REGISTER = 1
FIRST_RX = 2

# PLLs whose lock can drop
PLL_CORE = 1
PLL_CTRL = 2

# receive faults, as the testbench flags them
FAULT_RUNT = 2
FAULT_TRUNCATE = 3
FAULT_RX_ER = 4

BOTH_BANKS = 3

FRAME_BYTES = 1472
MAX_RECORDS = 255


@dataclass
class Expected(search.Result):
    """A read's predicted record. words holds bytes 32 to 47 of a long record,
    None for a 32-byte one, and retries the retries the read starts."""
    words: tuple = None
    retries: int = 0
    outcomes: tuple = ()


def expected_of(result, retries=0):
    if isinstance(result, Expected):
        return result
    words = (0, 0, 0, 0) if retries else None
    return Expected(result.status, result.lines, list(result.slots), words)


def words_of(payload):
    if len(payload) % 4:
        raise ValueError("payload is not a multiple of four bytes")
    return list(struct.unpack(f">{len(payload) // 4}I", payload))


class Script:
    """Host script and everything the checker expects from it."""

    def __init__(self):
        self.lines = []
        self.seq = 0
        self.calls = {}
        self.reads = {}
        self.untracked_ids = set()
        self.counter_checks = []
        self.notes = []
        self.no_reply = set()

    def next_seq(self):
        self.seq = (self.seq + 1) & 0x7FFF
        return self.seq

    def _op(self, op, a=0, b=0, c=0, d=0, words=()):
        self.lines.append(f"{op} {a & 0xFFFFFFFF:x} {b & 0xFFFFFFFF:x} "
                          f"{c & 0xFFFFFFFF:x} {d & 0xFFFFFFFF:x}")
        self.lines.extend(f"{word:08x}" for word in words)

    # acknowledged frames
    def call(self, payload, expect_status=0, timeout=400_000, label="", value=None, retry=0):
        words = words_of(payload)
        seq = words[0] & 0xFFFF
        self.calls[seq] = {"status": expect_status, "label": label, "value": value,
                           "type": words[0] >> 24}
        self._op(OP_CALL, len(words), timeout, retry, words=words)
        return seq

    def reg_write(self, address, value, expect_status=0, label=""):
        seq = self.next_seq()
        return self.call(frames.reg_write(seq, address, value), expect_status,
                         label=label or f"write {address:#x}")

    def reg_read(self, address, expect_status=0, value=None, label="", timeout=400_000):
        seq = self.next_seq()
        return self.call(frames.reg_read(seq, address), expect_status, value=value,
                         label=label or f"read {address:#x}", timeout=timeout)

    def send(self, payload, expect_status=None, value=None, label="", reply=True):
        """Send a frame once. A reply, when one is expected, is checked."""
        words = words_of(payload)
        seq = words[0] & 0xFFFF
        if expect_status is not None:
            self.calls[seq] = {"status": expect_status, "label": label or f"frame {seq}",
                               "value": value, "type": words[0] >> 24}
        elif not reply:
            self.no_reply.add(seq)
        self._op(OP_SEND, len(words), words=words)
        return seq

    def poll(self, address, mask, value, timeout=2_000_000):
        self._op(OP_POLL, address, mask, value, timeout)

    # reads
    def read(self, read_id, record, expected):
        if read_id in self.reads:
            raise ValueError(f"read id {read_id} used twice")
        self.reads[read_id] = expected_of(expected)
        self._op(OP_READ, read_id, len(record) // 4, words=words_of(record))

    def flush(self, timeout=4_000_000):
        self._op(OP_FLUSH, self.next_seq(), timeout)

    def untracked(self, ids, records):
        body = b"".join(records)
        payload = frames.read_batch(self.next_seq(), 0, records)
        self.untracked_ids.update(ids)
        self._op(OP_UNTRACKED, len(payload) // 4, len(body) // 4, words=words_of(payload))

    def wait_all(self, timeout=4_000_000):
        self._op(OP_WAIT_ALL, timeout)

    def wait_results(self, count, timeout=4_000_000):
        """Wait until the host has received count results in all."""
        self._op(OP_WAIT_RESULTS, count, timeout)

    def delay(self, cycles):
        self._op(OP_DELAY, cycles)

    def event(self, code, a=0, b=0, c=0):
        self._op(OP_EVENT, code, a, b, c)

    def config(self, probe_cycles, loss_cycles, call_cycles):
        self._op(OP_CONFIG, probe_cycles, loss_cycles, call_cycles)

    def resync(self):
        self._op(OP_RESYNC)

    def probe(self):
        self._op(OP_PROBE)

    def end(self):
        self._op(OP_END)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


class Reads:
    """Read records with their predictions, packed into batches."""

    def __init__(self, script, first_id=0):
        self.script = script
        self.next_id = first_id

    def add(self, index, bases, rep_limit, bad_lines=frozenset(), positions=None,
            length=None, expected=None, retries=0):
        read_id = self.next_id
        self.next_id += 1
        record = frames.read_record(read_id, bases, positions, length)
        if expected is None:
            expected = predict(index, [bases], rep_limit, retries, bad_lines)[0]
        return read_id, record, expected_of(expected, retries)

    def send(self, items, per_batch=None, flush_timeout=4_000_000):
        """Queue reads and flush them in batches of one frame at most."""
        size = 8
        count = 0
        for read_id, record, expected in items:
            full = per_batch is not None and count >= per_batch
            if count and (full or size + len(record) > FRAME_BYTES or count >= MAX_RECORDS):
                self.script.flush(flush_timeout)
                size, count = 8, 0
            self.script.read(read_id, record, expected)
            size += len(record)
            count += 1
        if count:
            self.script.flush(flush_timeout)


# Bytes 0 to 31 as in the golden image, lines with the retry steps, and the
# long record words when the read is admitted with R above zero.
def predict(index, bases_list, rep_limit, retries, bad_lines=frozenset()):
    if not bases_list:
        return []
    status, lines, slots, reseeds = reseed.reseed_batch(index, bases_list, rep_limit, retries,
                                                        bad_lines)
    words = reseed.words_of(reseeds)
    out = []
    for n in range(len(bases_list)):
        out.append(Expected(
            int(status[n]), int(lines[n]),
            [(int(slots[n, s, 0]), int(slots[n, s, 1])) for s in range(3)],
            tuple(int(word) for word in words[n]) if retries else None,
            int(reseeds.retries[n].sum()),
            tuple(int(code) for code in reseeds.outcome[n]) if retries else ()))
    return out
