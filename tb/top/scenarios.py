# ============================================================================
# scenarios.py : named testbench scenarios built from the reference model
# ============================================================================
from collections import Counter

import numpy as np

from fmimodel import frames, search, workload
from fmimodel.genome import codes_of

from script import (BOTH_BANKS, EV_ARP, EV_BRIDGE, EV_CLEAR_FAULTS, EV_CORE_RESET, EV_CORRUPT,
                    EV_CRC_ERRORS, EV_DATA_FAULT, EV_GLOBAL_RESET, EV_LINK, EV_MARK,
                    EV_PLL_UNLOCK, EV_PPM, EV_RX_FAULT, EV_RX_FIRST, EV_RXC_START, EV_RXC_STOP,
                    EV_STUCK, EV_TX_BACKPRESSURE, EV_TX_STALL, FAULT_RUNT, FAULT_RX_ER,
                    FAULT_TRUNCATE, FIRST_REGISTER, FIRST_RX, PLL_CORE, PLL_CTRL, Reads,
                    predict)

# ---------------------------------------------------------------- registers ----
CORE = 0x100
CORE_STATUS = CORE + 0x00
MODE_REQUEST = CORE + 0x04
CONTROL = CORE + 0x08
C_REGISTERS = [CORE + 0x10, CORE + 0x14, CORE + 0x18, CORE + 0x1C]
SENTINEL = CORE + 0x20
TEXT_LENGTH = CORE + 0x24
REP_LIMIT = CORE + 0x28
RESEED = CORE + 0x2C
COUNTERS = CORE + 0x80
RESEED_STEP = 5 << 8

DEVICE_ID_REGISTER = 0x000
DEVICE_ID = 0x464D4931
RESET = 0x00C
RX_CRC_ERRORS = 0x084
RX_DROP_FIFO = 0x088
RX_DROP_OTHER = 0x08C
TX_DISCARD_RESET = 0x094
TX_DROP_LINK = 0x098
CTRL_COUNTERS = {"rx_crc_errors": RX_CRC_ERRORS, "rx_drop_fifo": RX_DROP_FIFO,
                 "rx_drop_other": RX_DROP_OTHER, "tx_discard_reset": TX_DISCARD_RESET,
                 "tx_drop_link": TX_DROP_LINK}
IMAGE_REGISTER = 0x004
BOOT_STATUS = 0x040
BOOT_CONTROL = 0x044
KEY_RETRY = 0x52455452
KEY_REBOOT = 0x5245424F
BOOT_BUSY = 1 << 0
BOOT_HANDED = 1 << 4
BOOT_MASK = 0x80007F7F
RESET_CORE = 1 << 0
RESET_RX = 1 << 1
RESET_TX = 1 << 2
RESET_GLOBAL = 1 << 3

STATUS_LOAD_MODE = 1 << 0
STATUS_INDEX_VALID = 1 << 1
STATUS_SELFTEST_DONE = 1 << 6
STATUS_KEPT = 0x1F7

COUNTER_NAMES = (
    "corrected_a", "corrected_b", "uncorrectable_a", "uncorrectable_b",
    "lines_a", "lines_b", "batch_drop_load", "batch_drop_invalid", "batch_drop_full",
    "frame_unknown", "record_invalid", "read_admitted", "read_released",
    "result_frame", "reply_frame", "load_refused",
)


# counters after the golden sixteen, read only by the cases that use them
LATER_COUNTERS = ("steps_whole_a", "steps_seed_a", "steps_whole_b", "steps_seed_b",
                  "reseeds_a", "reseeds_b")
LATER_BASE = COUNTERS + 0x40


def counter_address(name):
    if name in LATER_COUNTERS:
        return LATER_BASE + 4 * LATER_COUNTERS.index(name)
    return COUNTERS + 4 * COUNTER_NAMES.index(name)


# ------------------------------------------------------------------- images ----
# The update image starts on the log that the golden image leaves when it
# hands over an unconfirmed update: confirm bytes blank, attempt bit 0 spent.
LOG_BASE = 0x7FE100
LOG_BYTES = 12
LOG_BLANK = bytes([0xFF] * LOG_BYTES)
LOG_UNCONFIRMED_ATTEMPT = bytes([0xFF] * 4 + [0xFE] + [0xFF] * 7)

IMAGES = {
    "golden": {"value": 0, "boot_log": LOG_BLANK},
    "update": {"value": 1, "boot_log": LOG_UNCONFIRMED_ATTEMPT},
}

FLASH_ID = bytes([0xEF, 0x40, 0x17])


class FlashMirror:
    """Flash content as the host expects it, with every write it predicts."""

    def __init__(self, image):
        self.image = image
        self.bytes = {}
        self.programs = 0
        self.erases = 0
        self.log_history = []
        self.program(LOG_BASE, IMAGES[image]["boot_log"], count=False)

    def read(self, address, length):
        return bytes(self.bytes.get(address + n, 0xFF) for n in range(length))

    def read_id(self):
        return bytes(FLASH_ID[n % 3] for n in range(4))

    def _log_changed(self, before, after_reply, erased=False):
        after = self.read(LOG_BASE, LOG_BYTES)
        if after != before:
            self.log_history.append((after, after_reply, erased))

    def program(self, address, data, after_reply=False, count=True):
        before = self.read(LOG_BASE, LOG_BYTES)
        for n, value in enumerate(data):
            self.bytes[address + n] = self.bytes.get(address + n, 0xFF) & value
        self.programs += count
        if count:
            self._log_changed(before, after_reply)

    def erase(self, address, size):
        before = self.read(LOG_BASE, LOG_BYTES)
        base = address & ~(size - 1)
        for n in range(base, base + size):
            self.bytes.pop(n, None)
        self.erases += 1
        self._log_changed(before, False, erased=True)

    def confirmed(self):
        return self.read(LOG_BASE, 4) != bytes([0xFF] * 4)

    def first_reply(self):
        """The update image confirms an unconfirmed log after its first reply."""
        if self.image == "update" and not self.confirmed():
            self.program(LOG_BASE, bytes([0x00]), after_reply=True)


def image_expectation(ctx, p):
    """The case file's expectations for the image under test, which it must give."""
    table = p.get("images", {})
    if ctx.image not in table:
        raise SystemExit(f"case {ctx.case_name}: no expectations for the {ctx.image} image")
    return table[ctx.image]


class Context:
    def __init__(self, level, index, genome, repeats, script, extra_index=None, image="golden"):
        self.level = level
        self.image = image
        self.case_name = ""
        self.flash = FlashMirror(image)
        self.flash_report = False
        self.handovers = 0
        self.index = index
        self.genome = genome
        self.repeats = repeats
        self.script = script
        self.extra_index = extra_index
        # first load of the index by backdoor images (top-level cases that
        # do not test the load path)
        self.backdoor_index = False
        self.reads = Reads(script)
        self.rep_limit = index.rep_limit
        self.retries = 0
        self.case_rep_limit = None
        self.read_kind = None
        self.rewrite_reseed = False
        self.pending_reseed = 0
        self.resent = {}
        self.sent_bases = {}
        self.required_outcomes = ()
        self.retries_in_flight = ()
        self.empty_after_long = False
        self.later_counters = ()
        self.allow_loss = False
        self.allow_duplicates = False
        self.expected_counters = {}
        self.plusargs = []
        self.pair_checks = []
        self.bound_checks = []
        self.sum_checks = []
        self.output_checks = []
        self.phases = []
        self.allow_bad_fcs = False
        self.alternatives = {}
        self.drop_check = None
        self.discard_check = None
        self.arp_requests = 0
        self.index_folder = None
        self.notes = []
        self.extra_genome = None

        # What the checker reconciles: resets after power-up by domain, the
        # domains whose resets must meet reads in flight, frames checked
        # against the transmit counters, and first-cycle transfers.
        self.expected_resets = {}
        self.in_flight = ()
        self.tx_accounting = level == "top"
        self.first_rx = 0
        self.first_tx = 0
        self.first_accesses = []
        self.rx_counters = False


# ------------------------------------------------------------------ helpers ----
def enter_load_mode(ctx):
    ctx.script.reg_write(MODE_REQUEST, 1, label="mode request load")
    ctx.script.poll(CORE_STATUS, STATUS_LOAD_MODE, STATUS_LOAD_MODE)


def leave_load_mode(ctx, expect_valid=True):
    ctx.script.reg_write(MODE_REQUEST, 0, label="mode request search")
    valid = STATUS_INDEX_VALID if expect_valid else 0
    ctx.script.poll(CORE_STATUS, STATUS_LOAD_MODE | STATUS_INDEX_VALID, valid)


def write_settings(ctx, index, rep_limit=None):
    settings = index.settings()
    for register, value in zip(C_REGISTERS, settings["C"]):
        ctx.script.reg_write(register, value, label="C")
    ctx.script.reg_write(SENTINEL, settings["sentinel"], label="SENTINEL")
    ctx.script.reg_write(TEXT_LENGTH, settings["text_length"], label="TEXT_LENGTH")
    if rep_limit is None:
        rep_limit = settings["rep_limit"] if ctx.case_rep_limit is None else ctx.case_rep_limit
    limit = rep_limit
    ctx.script.reg_write(REP_LIMIT, limit, label="REP_LIMIT")
    ctx.rep_limit = limit


def load_frames(ctx, index, stop_after=None):
    payloads = frames.index_load_frames(index, first_seq=0, close=False)
    if stop_after is not None:
        payloads = payloads[:stop_after]
    for payload in payloads:
        seq = ctx.script.next_seq()
        payload = payload[:2] + seq.to_bytes(2, "big") + payload[4:]
        ctx.script.call(payload, label=f"load {payload[0]:#x}")


def load_close(ctx, index, checksum=None, expect_status=0):
    good = index.checksum()
    seq = ctx.script.next_seq()
    value = (good, good) if expect_status in (0, 3) else None
    # the scan of both banks and tables outlasts the usual repeat interval
    retry = 4 * (index.nlines + 18432) + 20000
    ctx.script.call(frames.load_close(seq, good if checksum is None else checksum),
                    expect_status=expect_status, value=value, label="LOAD_CLOSE",
                    timeout=max(400_000, 4 * retry), retry=retry)


def load_body(ctx, index):
    """The index lines and tables, by load frames, or for a case that does
    not test the load path, its first load by backdoor images put in place
    at power-up; settings and the LOAD_CLOSE scan stay real either way."""
    if ctx.backdoor_index and index is ctx.index:
        folder = ctx.index_folder
        ctx.plusargs += [f"+sram_image={folder}/sram.hex", f"+jump_image={folder}/jump.hex",
                         f"+super_image={folder}/super.hex"]
        ctx.backdoor_index = False
    else:
        load_frames(ctx, index)


def load_index(ctx, index, rep_limit=None):
    enter_load_mode(ctx)
    write_settings(ctx, index, rep_limit)
    load_body(ctx, index)
    load_close(ctx, index)
    leave_load_mode(ctx)


def clear_counters(ctx):
    ctx.script.reg_write(CONTROL, 2, label="clear counters")


def check_counter(ctx, name, value):
    ctx.script.reg_read(counter_address(name), value=value, label=f"counter {name}")


def mixed_bases(ctx, count, seed):
    kind = ctx.read_kind or "mixed"
    return [read.bases for read in
            workload.make_workload(kind, ctx.genome, ctx.repeats, count, seed)]


def kind_bases(ctx, kind, count, seed):
    return [read.bases for read in
            workload.make_workload(kind, ctx.genome, ctx.repeats, count, seed)]


def make_reads(ctx, bases_list, index=None, bad_lines=frozenset(), rep_limit=None,
               retries=None):
    index = ctx.index if index is None else index
    limit = ctx.rep_limit if rep_limit is None else rep_limit
    retries = ctx.retries if retries is None else retries
    items = []
    for bases, expected in zip(bases_list, predict(index, bases_list, limit, retries,
                                                   bad_lines)):
        items.append(ctx.reads.add(index, bases, limit, expected=expected, retries=retries))
        ctx.sent_bases[items[-1][0]] = (index, bases, limit, bad_lines)
    return items


# RESEED takes effect for reads parsed after the write is answered.
def set_reseed(ctx, value, expect_status=0, label=None):
    ctx.script.reg_write(RESEED, value, expect_status=expect_status,
                         label=label or f"RESEED {value}")
    if expect_status == 0:
        ctx.retries = value


def reseed_after_global_reset(ctx, setting):
    """RESEED is 0 after a global reset. A host that reseeds writes it again,
    else a read sent again after the reset gets a 32-byte record."""
    ctx.retries = 0
    if not setting:
        return
    if ctx.rewrite_reseed:
        ctx.pending_reseed = setting
        return
    expect_short_if_resent(ctx, [read_id for read_id in ctx.sent_bases
                                 if ctx.script.reads[read_id].words is not None])


def expect_short_if_resent(ctx, ids):
    """Reads that a reset may clear, sent again once RESEED is 0."""
    groups = {}
    for read_id in ids:
        index, bases, limit, bad_lines = ctx.sent_bases[read_id]
        groups.setdefault((id(index), limit, bad_lines), (index, []))[1].append((read_id, bases))
    for (_, limit, bad_lines), (index, reads) in groups.items():
        results = predict(index, [bases for _, bases in reads], limit, 0, bad_lines)
        for (read_id, _), result in zip(reads, results):
            ctx.resent[read_id] = result


# Resets of one domain. The core testbench drives the core resets itself,
# with a register read and a held rx frame in the first cycle after the
# reset. At the pins every reset is a write to the control unit's RESET
# register or a PLL losing lock.
def reset_core(ctx, cycles=20):
    if ctx.level == "core":
        ctx.script.event(EV_CORE_RESET, cycles, FIRST_REGISTER | FIRST_RX, CORE_STATUS - CORE)
        ctx.first_accesses.append((0, STATUS_INDEX_VALID, STATUS_KEPT))
        ctx.first_rx += 1
    else:
        ctx.script.reg_write(RESET, RESET_CORE, label="core reset request")


def reset_global(ctx, cycles=20):
    setting = ctx.retries
    if ctx.level == "core":
        ctx.script.event(EV_GLOBAL_RESET, cycles, FIRST_REGISTER | FIRST_RX, CORE_STATUS - CORE)
        ctx.first_accesses.append((0, 0, STATUS_KEPT))
        ctx.first_rx += 1
        seq = None
    else:
        # The reply leaves before the reset starts. The global reset also
        # resets the PHY, so the card answers again only after the PHY reset,
        # the RXC stable time and a link poll.
        seq = ctx.script.send(frames.reg_write(ctx.script.next_seq(), RESET, RESET_GLOBAL),
                              expect_status=0, label="global reset request")
        ctx.script.delay(20000)
        ctx.script.reg_read(DEVICE_ID_REGISTER, value=DEVICE_ID, timeout=4_000_000,
                            label="card answers after the global reset")
        ctx.flash.first_reply()
    reseed_after_global_reset(ctx, setting)
    return seq


# The host's probe after a global reset, then RESEED again where the case
# reseeds. The probe comes first, because the core testbench holds it for
# the first rx cycle after the reset.
def resync(ctx):
    ctx.script.resync()
    if ctx.pending_reseed:
        set_reseed(ctx, ctx.pending_reseed, label="RESEED written again after the global reset")
        ctx.pending_reseed = 0


def traffic_then(ctx, p, event):
    """Send half the reads, and once results flow, the event, then the rest."""
    items = make_reads(ctx, mixed_bases(ctx, p["reads"], p["seed"]))
    half = len(items) // 2
    ctx.reads.send(items[:half])
    ctx.script.wait_results(p.get("flowing", 20))
    event()
    ctx.reads.send(items[half:])
    finish(ctx)


def index_kept(ctx):
    ctx.script.reg_read(CORE_STATUS, value=(STATUS_INDEX_VALID, STATUS_KEPT),
                        label="index kept without a reload")


def learn_limit(ctx):
    # the host needs one RESULT_BATCH before results are held back
    ctx.script.probe()
    ctx.script.delay(500)


def finish(ctx, timeout=4_000_000):
    ctx.script.wait_all(timeout)
    ctx.script.probe()
    ctx.script.delay(2000)


def total_lines(items):
    return sum(expected.lines for _, _, expected in items)


# Lines read by the search of one read, step by step, as in the specification:
# the whole-read search, then seeds 0 and 1 when the whole read has no match.
def read_line_trace(index, bases):
    codes = codes_of(bases)
    length = codes.size
    k = length // 3
    n_mask = codes > 3
    clean = np.where(n_mask, 0, codes)

    def string_lines(a, b):
        top, bot, steps = search.trace_string(index, clean, a, b)
        return top < bot, [(top_line, bot_line) for _, top_line, bot_line in steps]

    whole_steps = []
    matched = False
    if not n_mask[2 * k:].any():
        start = 2 * k if n_mask.any() else 0
        found, whole_steps = string_lines(start, length)
        matched = found and not n_mask.any()
    seeds = []
    if not matched:
        for s in range(2):
            if not n_mask[s * k:(s + 1) * k].any():
                seeds.append(string_lines(s * k, (s + 1) * k)[1])
    return whole_steps, seeds


def line_reads(index, bases_list):
    usage = Counter()
    for bases in bases_list:
        whole_steps, seeds = read_line_trace(index, bases)
        for steps in [whole_steps] + seeds:
            for top_line, bot_line in steps:
                usage[top_line] += 1
                if bot_line != top_line:
                    usage[bot_line] += 1
    return usage


def bad_line_events(index, bases_list, bad_lines):
    """Uncorrectable line reads when every search stops at its first bad step."""
    def first_hit(steps):
        for top_line, bot_line in steps:
            hits = (top_line in bad_lines) + (bot_line != top_line and bot_line in bad_lines)
            if hits:
                return hits
        return 0

    events = 0
    for bases in bases_list:
        whole_steps, seeds = read_line_trace(index, bases)
        hits = first_hit(whole_steps)
        events += hits
        if not hits:
            events += sum(first_hit(steps) for steps in seeds)
    return events


# Address seen by the SRAM for a loaded word address under each fault.
def stuck_map(mask, value):
    return lambda a: (a & ~mask) | (value & mask)


def bridge_map(low, high):
    def mapped(a):
        both = (a >> low) & (a >> high) & 1
        a &= ~((1 << low) | (1 << high))
        return a | (both << low) | (both << high)
    return mapped


def corrupt_map(flip, match):
    return lambda a: a ^ flip if match is None or a == match else a


def faulted_lines(index, mapping):
    return frozenset(j for j in range(index.nlines) if mapping(2 * j) != 2 * j)


# ---------------------------------------------------------------- scenarios ----
def sc_load_mixed(ctx, p):
    """Index through load frames, then the mixed workload."""
    load_index(ctx, ctx.index)
    clear_counters(ctx)
    items = make_reads(ctx, mixed_bases(ctx, p["reads"], p["seed"]))
    ctx.reads.send(items)
    finish(ctx)
    check_counter(ctx, "read_admitted", len(items))
    check_counter(ctx, "read_released", len(items))
    check_counter(ctx, "corrected_a", 0)
    check_counter(ctx, "uncorrectable_a", 0)
    ctx.expected_counters["lines"] = total_lines(items)


def sc_short_frames(ctx, p):
    """Batches of one to three records with gaps in the input stream."""
    load_index(ctx, ctx.index)
    items = make_reads(ctx, mixed_bases(ctx, p["reads"], p["seed"]))
    rng = np.random.default_rng(p["seed"])
    first = 0
    while first < len(items):
        size = int(rng.integers(1, 4))
        ctx.reads.send(items[first:first + size])
        first += size
    finish(ctx)
    ctx.plusargs.append(f"+gap={p.get('gap', 30)}")


def sc_stalls(ctx, p):
    """Result back-pressure and bank contention from a full workload."""
    load_index(ctx, ctx.index)
    items = make_reads(ctx, mixed_bases(ctx, p["reads"], p["seed"]))
    half = len(items) // 2
    ctx.script.event(EV_TX_BACKPRESSURE, p.get("backpressure", 60))
    ctx.reads.send(items[:half])
    ctx.script.event(EV_TX_STALL, p.get("stall_cycles", 20000))
    ctx.reads.send(items[half:])
    ctx.script.wait_all()
    ctx.script.event(EV_TX_BACKPRESSURE, 0)
    finish(ctx)


def sc_ecc_single(ctx, p):
    """Single errors in data and check bits, corrected and counted."""
    load_index(ctx, ctx.index)
    bases_list = mixed_bases(ctx, p["reads"], p["seed"])
    usage = line_reads(ctx.index, bases_list)
    lines = [line for line, _ in usage.most_common(p.get("lines", 8))]
    bits = [0, 17, 40, 63, 64, 71, 5, 66]
    for n, line in enumerate(lines):
        word = 2 * line + (n & 1)
        ctx.script.event(EV_DATA_FAULT, BOTH_BANKS, word, 0xFF00 | bits[n % len(bits)])
    clear_counters(ctx)
    items = make_reads(ctx, bases_list)
    ctx.reads.send(items)
    finish(ctx)
    corrected = sum(usage[line] for line in lines)
    ctx.expected_counters["corrected"] = corrected
    ctx.expected_counters["uncorrectable"] = 0
    ctx.expected_counters["lines"] = total_lines(items)
    ctx.script.event(EV_CLEAR_FAULTS, BOTH_BANKS)


def sc_ecc_double(ctx, p):
    """Double errors flag the read or seed and give no interval."""
    load_index(ctx, ctx.index)
    bases_list = mixed_bases(ctx, p["reads"], p["seed"])
    usage = line_reads(ctx.index, bases_list)
    ranked = [line for line, _ in usage.most_common()]
    lines = ranked[3:3 + p.get("lines", 6)]
    # data with data, data with a check bit, and two check bits
    pairs = [(9, 40), (3, 64), (66, 71), (17, 70), (64, 65), (63, 68)]
    for n, line in enumerate(lines):
        word = 2 * line + (n & 1)
        first, second = pairs[n % len(pairs)]
        ctx.script.event(EV_DATA_FAULT, BOTH_BANKS, word, (second << 8) | first)
    bad = frozenset(lines)
    clear_counters(ctx)
    items = make_reads(ctx, bases_list, bad_lines=bad)
    ctx.reads.send(items)
    finish(ctx)
    ctx.expected_counters["uncorrectable"] = bad_line_events(ctx.index, bases_list, bad)
    ctx.expected_counters["lines"] = total_lines(items)
    ctx.script.event(EV_CLEAR_FAULTS, BOTH_BANKS)
    ctx.script.reg_read(CONTROL, value=0, label="CONTROL reads as zero with counters running")


def sc_address_faults(ctx, p):
    """Stuck, bridged and corrupted address bits, every affected read flagged."""
    load_index(ctx, ctx.index)
    index = ctx.index
    bases_list = mixed_bases(ctx, p["reads"], p["seed"])
    usage = line_reads(index, bases_list)
    busy = [line for line, _ in usage.most_common(40)]
    cases = [
        ("stuck bit 6 at 0", EV_STUCK, 1 << 6, 0, stuck_map(1 << 6, 0)),
        ("stuck bit 11 at 1", EV_STUCK, 1 << 11, 1 << 11, stuck_map(1 << 11, 1 << 11)),
        ("stuck bit 0 at 1", EV_STUCK, 1, 1, stuck_map(1, 1)),
        ("bridge 2 and 9", EV_BRIDGE, 2, 9, bridge_map(2, 9)),
        ("bridge 1 and 3", EV_BRIDGE, 1, 3, bridge_map(1, 3)),
    ]
    flips = [0b00111, 0b10101, 0b11010, (1 << 1) | (1 << 6) | (1 << 15),
             (1 << 18) | (1 << 19) | (1 << 20), (1 << 4) | (1 << 5) | (1 << 8)]
    for n, flip in enumerate(flips):
        word = 2 * busy[n]
        cases.append((f"corrupt {flip:#x} at line {busy[n]}", EV_CORRUPT, flip,
                      (1 << 31) | word, corrupt_map(flip, word)))

    per_case = max(1, len(bases_list) // len(cases))
    for n, (label, code, a, b, mapping) in enumerate(cases):
        bad = faulted_lines(index, mapping)
        ctx.script.event(code, BOTH_BANKS, a, b)
        chunk = bases_list[n * per_case:(n + 1) * per_case]
        items = make_reads(ctx, chunk, bad_lines=bad)
        ctx.reads.send(items)
        ctx.script.wait_all()
        ctx.script.event(EV_CLEAR_FAULTS, BOTH_BANKS)
        ctx.notes.append(f"{label}: {len(bad)} lines faulted, {len(items)} reads")
    finish(ctx)


def sc_lengths(ctx, p):
    """Every read length 75 to 150 with changes at the seed edges."""
    load_index(ctx, ctx.index)
    items = make_reads(ctx, kind_bases(ctx, "lengths", None, p["seed"]))
    ctx.reads.send(items)
    finish(ctx)


def sc_n_and_invalid(ctx, p):
    """Non-ACGT bases at and inside seed edges, and rejected records."""
    load_index(ctx, ctx.index)
    rng = np.random.default_rng(p["seed"])
    bases_list = mixed_bases(ctx, p["reads"], p["seed"])
    special = []
    for n, bases in enumerate(bases_list):
        letters = list(bases)
        length = len(letters)
        k = length // 3
        edges = [0, k - 1, k, 2 * k - 1, 2 * k, length - 1, length - 7, length - 8,
                 k - 7, k - 8, 2 * k - 7, 2 * k - 8]
        for position in rng.choice(edges, int(rng.integers(1, 4)), replace=False):
            letters[int(position)] = "N"
        special.append("".join(letters))
    items = make_reads(ctx, special)

    # records rejected by length or by a position not below L
    base = bases_list[0]
    invalid = []
    for length in (74, 151, 0, 255):
        bases = (base * 3)[:length]
        invalid.append(ctx.reads.add(ctx.index, bases, ctx.rep_limit,
                                     expected=search.invalid_result()))
    read_id, record, _ = ctx.reads.add(ctx.index, base[:100], ctx.rep_limit,
                                       positions=[10, 100],
                                       expected=search.invalid_result())
    invalid.append((read_id, record, search.invalid_result()))
    mixed = items[:len(items) // 2] + invalid + items[len(items) // 2:]
    ctx.reads.send(mixed)
    finish(ctx)
    check_counter(ctx, "record_invalid", len(invalid))


def sc_rep_limit(ctx, p):
    """REP_LIMIT is latched per read at admission."""
    load_index(ctx, ctx.index, rep_limit=p.get("first_limit", 4))
    first = make_reads(ctx, mixed_bases(ctx, p["reads"], p["seed"]), rep_limit=ctx.rep_limit)
    clear_counters(ctx)
    learn_limit(ctx)
    ctx.script.event(EV_TX_STALL, 10_000_000)
    ctx.reads.send(first)
    ctx.script.poll(counter_address("read_admitted"), 0xFFFFFFFF, len(first))
    ctx.script.reg_write(REP_LIMIT, p.get("second_limit", 40), label="REP_LIMIT in search mode")
    ctx.rep_limit = p.get("second_limit", 40)
    ctx.script.event(EV_TX_STALL, 0)
    ctx.script.wait_all()
    second = make_reads(ctx, mixed_bases(ctx, p["reads"], p["seed"] + 1))
    ctx.reads.send(second)
    finish(ctx)


def sc_load_mid_traffic(ctx, p):
    """R5: a load request with reads in flight, early load frames refused."""
    load_index(ctx, ctx.index)
    other = ctx.extra_index
    clear_counters(ctx)
    bases_list = mixed_bases(ctx, p["reads"], p["seed"])
    items = make_reads(ctx, bases_list)

    # A batch still on its way to the intake when the request arrives is
    # dropped whole and counted. The host sends its reads again once the new
    # index is in force, and only those may then return the new index's result.
    status, lines, slots = search.search_batch(other, bases_list, ctx.rep_limit)
    for n, (read_id, _, _) in enumerate(items):
        ctx.alternatives[read_id] = search.Result(
            int(status[n]), int(lines[n]), [(int(slots[n, s, 0]), int(slots[n, s, 1]))
                                            for s in range(3)])

    ctx.script.event(EV_TX_STALL, 3000)
    ctx.reads.send(items)
    ctx.script.reg_write(C_REGISTERS[0], 5, expect_status=1, label="C(A) in search mode")
    ctx.script.reg_write(MODE_REQUEST, 1, label="mode request load")
    seq = ctx.script.next_seq()
    ctx.script.call(frames.load_lines(seq, 0, other.line_words[0:4]), expect_status=1,
                    label="early LOAD_LINES")
    seq = ctx.script.next_seq()
    ctx.script.call(frames.load_jump(seq, 0, other.jump[0:8]), expect_status=1,
                    label="early LOAD_JUMP")
    ctx.script.poll(CORE_STATUS, STATUS_LOAD_MODE, STATUS_LOAD_MODE)
    ctx.drop_check = ctx.script.reg_read(counter_address("batch_drop_load"),
                                         label="batches dropped by the load request")

    write_settings(ctx, other)
    load_frames(ctx, other)
    load_close(ctx, other)
    leave_load_mode(ctx)
    genome_reads = [read.bases for read in workload.make_workload(
        "mixed", ctx.extra_genome, [], p["reads"], p["seed"] + 5)]
    second = make_reads(ctx, genome_reads, index=other)
    ctx.reads.send(second)
    finish(ctx)


def sc_invalid_index(ctx, p):
    """R6: batches dropped and counted with no valid index."""
    bases_list = mixed_bases(ctx, 4 * p["reads"], p["seed"])
    groups = [bases_list[i::4] for i in range(4)]

    def dropped(bases):
        items = make_reads(ctx, bases)
        ctx.script.untracked([i for i, _, _ in items], [r for _, r, _ in items])

    # power-up, no index
    clear_counters(ctx)
    dropped(groups[0][:8])
    ctx.script.delay(3000)
    check_counter(ctx, "batch_drop_invalid", 1)

    # interrupted load
    enter_load_mode(ctx)
    write_settings(ctx, ctx.index)
    load_frames(ctx, ctx.index, stop_after=20)
    leave_load_mode(ctx, expect_valid=False)
    dropped(groups[1][:8])
    ctx.script.delay(3000)
    check_counter(ctx, "batch_drop_invalid", 2)

    # wrong checksum
    enter_load_mode(ctx)
    load_frames(ctx, ctx.index)
    load_close(ctx, ctx.index, checksum=ctx.index.checksum() ^ 1, expect_status=3)
    leave_load_mode(ctx, expect_valid=False)
    dropped(groups[2][:8])
    ctx.script.delay(3000)
    check_counter(ctx, "batch_drop_invalid", 3)

    # good close, then reads are served
    enter_load_mode(ctx)
    load_close(ctx, ctx.index)
    leave_load_mode(ctx)
    items = make_reads(ctx, groups[3])
    ctx.reads.send(items)
    finish(ctx)


def sc_selftest(ctx, p):
    """R6: the self-test clears INDEX_VALID, batches dropped until a reload."""
    load_index(ctx, ctx.index)
    bases_list = mixed_bases(ctx, 2 * p["reads"], p["seed"])
    items = make_reads(ctx, bases_list[:p["reads"]])
    ctx.reads.send(items)
    ctx.script.wait_all()
    enter_load_mode(ctx)
    ctx.script.reg_write(CONTROL, 1, label="self-test start")
    ctx.script.poll(CORE_STATUS, STATUS_SELFTEST_DONE, STATUS_SELFTEST_DONE,
                    timeout=70_000_000)
    ctx.script.reg_read(CORE_STATUS, value=(STATUS_LOAD_MODE | STATUS_SELFTEST_DONE, 0x1C3),
                        label="self-test passed, index invalid")
    leave_load_mode(ctx, expect_valid=False)
    clear_counters(ctx)
    dropped = make_reads(ctx, bases_list[p["reads"]:p["reads"] + 8])
    ctx.script.untracked([i for i, _, _ in dropped], [r for _, r, _ in dropped])
    ctx.script.delay(3000)
    check_counter(ctx, "batch_drop_invalid", 1)
    load_index(ctx, ctx.index)
    items = make_reads(ctx, bases_list[p["reads"] + 8:])
    ctx.reads.send(items)
    finish(ctx)


def sc_core_reset(ctx, p):
    """Core reset with reads in flight, index kept, first access after the reset."""
    load_index(ctx, ctx.index)
    ctx.expected_resets = {"core": 1}
    ctx.in_flight = ("core",)
    traffic_then(ctx, p, lambda: reset_core(ctx, p.get("reset_cycles", 20)))
    index_kept(ctx)


def sc_global_reset(ctx, p):
    """Global reset in mid-traffic, index reloaded, host resynchronized."""
    load_index(ctx, ctx.index)
    ctx.allow_duplicates = True
    ctx.in_flight = ("core",)
    if ctx.level == "core":
        ctx.expected_resets = {"core": 1, "core_global": 1}
    else:
        ctx.expected_resets = {"core": 1, "core_global": 1, "ctrl": 1, "rx": (1, 3), "tx": 1}
        ctx.tx_accounting = False
    first = make_reads(ctx, mixed_bases(ctx, p["reads"], p["seed"]))
    ctx.reads.send(first)
    ctx.script.wait_results(p.get("flowing", 20))
    reseeding = ctx.retries
    reset_global(ctx, p.get("reset_cycles", 20))
    resync(ctx)
    ctx.script.reg_read(CORE_STATUS, value=(0, STATUS_KEPT), label="status after global reset")
    if reseeding:
        ctx.script.reg_read(RESEED, value=RESEED_STEP | ctx.retries,
                            label="RESEED after the global reset")
    load_index(ctx, ctx.index)
    second = make_reads(ctx, mixed_bases(ctx, p["reads"], p["seed"] + 1))
    ctx.reads.send(second)
    finish(ctx)


def sc_occupancy(ctx, p):
    """R11: host at the admission limit, the reorder buffer fills to 256."""
    load_index(ctx, ctx.index)
    clear_counters(ctx)
    learn_limit(ctx)
    ctx.script.event(EV_TX_STALL, p.get("stall_cycles", 150_000))
    items = make_reads(ctx, kind_bases(ctx, "exact75", p["reads"], p["seed"]))
    first = p.get("before_check", 600)
    ctx.reads.send(items[:first])
    ctx.script.delay(20000)
    admitted = ctx.script.reg_read(counter_address("read_admitted"),
                                   label="admitted while results are held")
    released = ctx.script.reg_read(counter_address("read_released"),
                                   label="released while results are held")
    ctx.pair_checks.append((admitted, released, 256, "occupancy with results held"))
    ctx.reads.send(items[first:])
    finish(ctx)
    check_counter(ctx, "batch_drop_full", 0)


def boot_registers(ctx, p):
    """IMAGE, BOOT_STATUS and the boot keys as the case file gives them per image."""
    script = ctx.script
    want = image_expectation(ctx, p)
    script.reg_read(IMAGE_REGISTER, value=want["image"], label="IMAGE")
    script.poll(BOOT_STATUS, BOOT_BUSY, 0)
    script.reg_read(BOOT_STATUS, value=(int(want["boot_status"], 0), BOOT_MASK),
                    label="BOOT_STATUS after power-up")
    script.reg_write(BOOT_CONTROL, KEY_RETRY, expect_status=want["retry_status"],
                     label="RETRY key")
    script.poll(BOOT_STATUS, BOOT_BUSY, 0)
    script.reg_write(BOOT_CONTROL, KEY_REBOOT, expect_status=want["reboot_status"],
                     label="REBOOT key")
    if want["reboot_status"] == 0:
        ctx.handovers += 1
        script.poll(BOOT_STATUS, BOOT_BUSY | BOOT_HANDED, BOOT_BUSY | BOOT_HANDED)
    script.reg_read(BOOT_STATUS, value=(int(want["boot_status_after"], 0), BOOT_MASK),
                    label="BOOT_STATUS after the keys")


def sc_boot_registers(ctx, p):
    """IMAGE, BOOT_STATUS and the boot keys alone, without an index."""
    boot_registers(ctx, p)


def reseeding_built(ctx, p):
    """Whether the image under test has RESEED and its counters, from the case file."""
    return bool(image_expectation(ctx, p).get("reseed", False))


def reseed_register(ctx):
    script = ctx.script
    script.reg_read(RESEED, value=RESEED_STEP, label="RESEED after reset")
    for value in (5, 7):
        script.reg_write(RESEED, value, expect_status=2, label=f"RESEED {value} refused")
    script.reg_read(RESEED, value=RESEED_STEP, label="RESEED unchanged by a refused write")
    script.reg_write(RESEED, 3, label="RESEED 3")
    script.reg_read(RESEED, value=RESEED_STEP | 3, label="RESEED 3, step 5")
    script.reg_write(RESEED, 0, label="RESEED 0")
    script.reg_read(RESEED, value=RESEED_STEP, label="RESEED back to 0")


def sc_registers(ctx, p):
    """Core register reset values and access rules."""
    script = ctx.script
    if ctx.level == "top":
        boot_registers(ctx, p)
    script.reg_read(CORE_STATUS, value=(0, 0x1F7), label="CORE_STATUS after reset")
    script.reg_read(MODE_REQUEST, value=0, label="MODE_REQUEST after reset")
    script.reg_read(CONTROL, value=0, label="CONTROL reads as zero")
    for register in C_REGISTERS + [SENTINEL, TEXT_LENGTH]:
        script.reg_read(register, value=0, label=f"setting {register:#x} after reset")
    script.reg_read(REP_LIMIT, value=64, label="REP_LIMIT after reset")
    for register in C_REGISTERS + [SENTINEL, TEXT_LENGTH]:
        script.reg_write(register, 5, expect_status=1, label=f"setting {register:#x} in search")
    script.reg_write(CONTROL, 1, expect_status=1, label="self-test start in search mode")
    script.reg_write(REP_LIMIT, 17, label="REP_LIMIT in search mode")
    script.reg_read(REP_LIMIT, value=17, label="REP_LIMIT written")
    read_only = [CORE_STATUS, CORE + 0x30, CORE + 0x34, CORE + 0x40, CORE + 0x80, CORE + 0xCC]
    unassigned = [CORE + 0x0C, CORE + 0x4C, CORE + 0x7C, CORE + 0xFC]
    reseed_registers = [RESEED, counter_address("reseeds_a"), counter_address("reseeds_b")]
    if reseeding_built(ctx, p):
        read_only += reseed_registers[1:]
        unassigned.append(counter_address("reseeds_b") + 4)
        reseed_register(ctx)
        for address in reseed_registers[1:]:
            script.reg_read(address, value=0, label=f"retry counter {address:#x} after reset")
    else:
        unassigned += reseed_registers
    for address in read_only:
        script.reg_write(address, 1, expect_status=2, label=f"write to read-only {address:#x}")
    for address in unassigned:
        script.reg_read(address, expect_status=2, label=f"read of unassigned {address:#x}")
        script.reg_write(address, 1, expect_status=2, label=f"write to unassigned {address:#x}")
    enter_load_mode(ctx)
    script.reg_read(CORE_STATUS, value=(STATUS_LOAD_MODE, 0x1F7), label="CORE_STATUS in load")
    write_settings(ctx, ctx.index, rep_limit=64)
    for register, value in zip(C_REGISTERS, ctx.index.C):
        script.reg_read(register, value=value, label=f"C {register:#x} written in load mode")
    script.reg_write(CORE + 0x26, 1, expect_status=2, label="unaligned write")
    load_body(ctx, ctx.index)
    load_close(ctx, ctx.index)
    for offset, part in ((0x30, 0), (0x34, 1), (0x38, 0), (0x3C, 1)):
        script.reg_read(CORE + offset, value=(ctx.index.checksum() >> (32 * part)) & 0xFFFFFFFF,
                        label=f"checksum register {offset:#x}")
    leave_load_mode(ctx)
    items = make_reads(ctx, mixed_bases(ctx, p["reads"], p["seed"]))
    ctx.reads.send(items)
    finish(ctx)


def mark_phase(ctx, name):
    ctx.phases.append({"name": name})
    ctx.script.event(EV_MARK, len(ctx.phases))


def sc_rate(ctx, p):
    """Full-size index by backdoor, line rate of the mixed and exact workloads."""
    folder = ctx.index_folder
    ctx.plusargs += [f"+sram_image={folder}/sram.hex", f"+jump_image={folder}/jump.hex",
                     f"+super_image={folder}/super.hex"]
    enter_load_mode(ctx)
    write_settings(ctx, ctx.index)
    load_close(ctx, ctx.index)
    leave_load_mode(ctx)
    for kind, count in (("mixed", p["reads"]), ("exact150", p["exact150"]),
                        ("exact75", p.get("exact75", 0))):
        if not count:
            continue
        clear_counters(ctx)
        mark_phase(ctx, kind)
        items = make_reads(ctx, kind_bases(ctx, kind, count, p["seed"]))
        ctx.phases[-1]["lines"] = total_lines(items)
        ctx.reads.send(items)
        ctx.script.wait_all(p.get("wait_cycles", 20_000_000))
        ctx.phases[-1]["lines_a"] = ctx.script.reg_read(counter_address("lines_a"),
                                                        label=f"{kind} lines A")
        ctx.phases[-1]["lines_b"] = ctx.script.reg_read(counter_address("lines_b"),
                                                        label=f"{kind} lines B")
    mark_phase(ctx, "end")
    finish(ctx)


def sc_rx_reset(ctx, p):
    """An rx reset alone with reads in flight, a frame in its first cycle after."""
    load_index(ctx, ctx.index)
    ctx.expected_resets = {"rx": 1}
    ctx.in_flight = ("rx",)

    # The register read is held by the testbench and sent with its SFD on
    # the first rising RXC edge after the reset, and must be answered once.
    # Nothing else is sent until then, because the PHY must be idle for it.
    def event():
        ctx.script.event(EV_RX_FIRST)
        ctx.script.send(frames.reg_read(ctx.script.next_seq(), DEVICE_ID_REGISTER),
                        expect_status=0, value=DEVICE_ID, label="read in the first rx cycle")
        ctx.script.send(frames.reg_write(ctx.script.next_seq(), RESET, RESET_RX),
                        expect_status=0, label="rx reset request")
        ctx.script.delay(p.get("quiet_cycles", 2000))

    traffic_then(ctx, p, event)
    index_kept(ctx)


def sc_tx_reset(ctx, p):
    """R15: a tx reset with reads in flight, every discarded frame counted."""
    load_index(ctx, ctx.index)
    ctx.allow_bad_fcs = True
    ctx.expected_resets = {"tx": 2}
    ctx.in_flight = ("tx",)
    ctx.first_tx = 1

    # Each request is answered before its reset starts, and the frames behind
    # it wait until then. The reply to the second request, and that to the
    # read behind it, are therefore offered while tx is in reset and wait at
    # the ctrl queue when the reset ends.
    def event():
        for n in range(2):
            ctx.script.send(frames.reg_write(ctx.script.next_seq(), RESET, RESET_TX),
                            expect_status=0, label=f"tx reset request {n + 1}")
        ctx.script.send(frames.reg_read(ctx.script.next_seq(), DEVICE_ID_REGISTER),
                        expect_status=0, value=DEVICE_ID, label="read across the tx reset")

    traffic_then(ctx, p, event)


def sc_rxc_stop(ctx, p):
    """R4: RXC stopped in mid-frame with reads in flight, then restarted."""
    load_index(ctx, ctx.index)
    ctx.expected_resets = {"rx": 1}
    ctx.in_flight = ("rx",)

    def event():
        ctx.script.event(EV_RXC_STOP)
        ctx.script.delay(p.get("stopped_cycles", 5000))
        ctx.script.event(EV_RXC_START)

    traffic_then(ctx, p, event)
    index_kept(ctx)


def sc_power_up(ctx, p):
    """R4: RXC absent from power-up, then the card comes up and serves reads."""
    ctx.expected_resets = {"rx": (0, 1)}
    ctx.script.event(EV_RXC_STOP)
    ctx.script.delay(p.get("stopped_cycles", 40000))
    ctx.script.event(EV_RXC_START)
    ctx.script.event(EV_PPM, p.get("ppm", -100) & 0xFFFFFFFF)
    load_index(ctx, ctx.index)
    ctx.script.event(EV_ARP)
    ctx.arp_requests += 1
    items = make_reads(ctx, mixed_bases(ctx, p["reads"], p["seed"]))
    ctx.reads.send(items)
    finish(ctx)


def sc_crc_errors(ctx, p):
    """Frames with a bad FCS are dropped, counted and repeated."""
    load_index(ctx, ctx.index)
    ctx.rx_counters = True
    items = make_reads(ctx, mixed_bases(ctx, p["reads"], p["seed"]))
    learn_limit(ctx)
    ctx.script.event(EV_CRC_ERRORS, p.get("frames", 5))
    ctx.reads.send(items, per_batch=p.get("per_batch", 8))
    finish(ctx)


def sc_link_down(ctx, p):
    """The cable is pulled with reads in flight and put back, the index is kept."""
    load_index(ctx, ctx.index)
    ctx.expected_resets = {"rx": 1}
    ctx.in_flight = ("rx",)

    def event():
        ctx.script.event(EV_LINK, 0)
        ctx.script.delay(p.get("down_cycles", 20000))
        ctx.script.event(EV_LINK, 1)

    traffic_then(ctx, p, event)
    index_kept(ctx)


def sc_core_unlock(ctx, p):
    """Core PLL lock lost with reads in flight, settings cleared, index reloaded."""
    load_index(ctx, ctx.index)
    ctx.expected_resets = {"core": 1, "core_global": 1}
    ctx.in_flight = ("core",)
    ctx.allow_duplicates = True
    first = make_reads(ctx, mixed_bases(ctx, p["reads"], p["seed"]))
    ctx.reads.send(first)
    ctx.script.wait_results(p.get("flowing", 20))
    unlocked = p.get("unlock_ns", 10000)
    setting = ctx.retries
    ctx.script.event(EV_PLL_UNLOCK, PLL_CORE, unlocked)
    ctx.script.reg_read(CORE_STATUS, expect_status=1, value=0,
                        label="core register read while the core PLL is unlocked")
    ctx.script.delay(unlocked // 8)
    ctx.script.reg_read(CORE_STATUS, value=(0, STATUS_KEPT), label="status after the unlock")
    ctx.script.reg_read(REP_LIMIT, value=64, label="REP_LIMIT after the unlock")
    if setting:
        ctx.script.reg_read(RESEED, value=RESEED_STEP, label="RESEED after the unlock")
    reseed_after_global_reset(ctx, setting)
    resync(ctx)
    load_index(ctx, ctx.index)
    second = make_reads(ctx, mixed_bases(ctx, p["reads"], p["seed"] + 1))
    ctx.reads.send(second)
    finish(ctx)


def sc_ctrl_unlock(ctx, p):
    """Ctrl PLL lock lost with reads in flight, everything reset and reloaded."""
    load_index(ctx, ctx.index)
    ctx.expected_resets = {"core": 1, "core_global": 1, "ctrl": 1, "rx": (1, 3), "tx": 1}
    ctx.in_flight = ("core",)
    ctx.tx_accounting = False
    ctx.allow_duplicates = True
    first = make_reads(ctx, mixed_bases(ctx, p["reads"], p["seed"]))
    ctx.reads.send(first)
    ctx.script.wait_results(p.get("flowing", 20))
    setting = ctx.retries
    ctx.script.event(EV_PLL_UNLOCK, PLL_CTRL, p.get("unlock_ns", 2000))
    ctx.script.delay(20000)
    ctx.script.reg_read(DEVICE_ID_REGISTER, value=DEVICE_ID, timeout=4_000_000,
                        label="card answers after the ctrl PLL unlock")
    ctx.script.reg_read(CORE_STATUS, value=(0, STATUS_KEPT), label="status after the unlock")
    reseed_after_global_reset(ctx, setting)
    resync(ctx)
    load_index(ctx, ctx.index)
    second = make_reads(ctx, mixed_bases(ctx, p["reads"], p["seed"] + 1))
    ctx.reads.send(second)
    finish(ctx)


def sc_pin_errors(ctx, p):
    """Runt, truncated, RX_ER and bad-FCS frames at the pins, dropped and counted."""
    load_index(ctx, ctx.index)
    ctx.rx_counters = True
    items = make_reads(ctx, mixed_bases(ctx, p["reads"], p["seed"]))
    per_batch = p.get("per_batch", 8)
    chunk = 2 * per_batch
    learn_limit(ctx)
    ctx.reads.send(items[:chunk], per_batch=per_batch)
    ctx.script.wait_results(per_batch)
    faults = [(EV_RX_FAULT, FAULT_TRUNCATE, p.get("truncate_bytes", 100), 1),
              (EV_RX_FAULT, FAULT_RX_ER, p.get("error_byte", 60), 1),
              (EV_CRC_ERRORS, 1, 0, 0)]
    first = chunk
    for code, a, b, c in faults:
        ctx.script.event(code, a, b, c)
        ctx.reads.send(items[first:first + chunk], per_batch=per_batch)
        first += chunk
    for _ in range(p.get("runts", 2)):
        ctx.script.event(EV_RX_FAULT, FAULT_RUNT, 0, 1)
        ctx.script.send(frames.reg_read(ctx.script.next_seq(), DEVICE_ID_REGISTER), reply=False)
    ctx.reads.send(items[first:], per_batch=per_batch)
    finish(ctx)


BUILDERS = {
    "rx_reset": sc_rx_reset,
    "tx_reset": sc_tx_reset,
    "rxc_stop": sc_rxc_stop,
    "power_up": sc_power_up,
    "crc_errors": sc_crc_errors,
    "link_down": sc_link_down,
    "rate": sc_rate,
    "registers": sc_registers,
    "boot_registers": sc_boot_registers,
    "load_mixed": sc_load_mixed,
    "short_frames": sc_short_frames,
    "stalls": sc_stalls,
    "ecc_single": sc_ecc_single,
    "ecc_double": sc_ecc_double,
    "address_faults": sc_address_faults,
    "lengths": sc_lengths,
    "n_and_invalid": sc_n_and_invalid,
    "rep_limit": sc_rep_limit,
    "load_mid_traffic": sc_load_mid_traffic,
    "invalid_index": sc_invalid_index,
    "selftest": sc_selftest,
    "core_reset": sc_core_reset,
    "global_reset": sc_global_reset,
    "occupancy": sc_occupancy,
    "core_unlock": sc_core_unlock,
    "ctrl_unlock": sc_ctrl_unlock,
    "pin_errors": sc_pin_errors,
}


# -------------------------------------------------------------- extensions ----
# Scenario modules beside this one (scenarios_<area>.py) add their builders.
def _load_extensions():
    import glob
    import importlib
    import os
    folder = os.path.dirname(os.path.abspath(__file__))
    for path in sorted(glob.glob(os.path.join(folder, "scenarios_*.py"))):
        module = importlib.import_module(os.path.splitext(os.path.basename(path))[0])
        overlap = set(module.BUILDERS) & set(BUILDERS)
        if overlap:
            raise SystemExit(f"scenarios: {path} redefines {', '.join(sorted(overlap))}")
        BUILDERS.update(module.BUILDERS)


_load_extensions()
