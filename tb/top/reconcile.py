#!/usr/bin/env python3
# ============================================================================
# reconcile.py : account for every lost read, frame and reset
# ============================================================================
import argparse
import glob
import json
import os
import re
import sys
from dataclasses import dataclass, field

READ_BATCH = 0x30
RESULT_BATCH = 0xB0
RESULT_RESEED = 0xB1
RESULT_TYPES = (RESULT_BATCH, RESULT_RESEED)
ARP = 0xFF
INPUT_WORDS = 16384

# wire flags set by the top testbench
WIRE_OK = 0
WIRE_FCS = 1
WIRE_RUNT = 2
WIRE_TRUNCATE = 3
WIRE_RX_ER = 4
WIRE_CABLE = 5
WIRE_INJECT = 6
WIRE_CUT = 7
WIRE_LOST = {WIRE_FCS, WIRE_RUNT, WIRE_TRUNCATE, WIRE_RX_ER, WIRE_CABLE, WIRE_CUT}

# Host cycles around an rx reset in which a frame may go either way: the
# receive pipeline commits a frame some cycles after its last byte, and a
# frame whose preamble meets the end of the reset may still be taken.
RX_COMMIT_CYCLES = 16
RX_START_CYCLES = 4

DOMAINS = ("core", "core_global", "ctrl", "rx", "tx")


# ---------------------------------------------------------- testbench lines ----
NOTE_FORMS = {
    "reset": re.compile(r"^NOTE reset (\w+) (\d+) (\d+) (\d+)$"),
    "core_in": re.compile(r"^NOTE core_in (\d+) (\d+) (\d+) (\d+) (\d+) ([012])$"),
    "core_out": re.compile(r"^NOTE core_out (\d+) (\d+) (\d+) (\d+) (\d+) ([012])$"),
    "ctrl_out": re.compile(r"^NOTE ctrl_out (\d+) (\d+) (\d+) (\d+) (\d+) ([012])$"),
    "wire": re.compile(r"^NOTE wire (\d+) (\d+) (\d+) (\d+) ([0-7])$"),
    "cable": re.compile(r"^NOTE cable (\d+) (\d+) (\d+)$"),
    "first rx": re.compile(r"^NOTE first rx (\d+)$"),
    "first tx": re.compile(r"^NOTE first tx (core|ctrl) (\d+) (\d+)$"),
}
FIRST_ACCESS = re.compile(r"^NOTE (\d+) first access after reset status (\d+) value ([0-9a-f]{8})$")


@dataclass
class Bench:
    resets: dict = field(default_factory=lambda: {name: [] for name in DOMAINS})
    core_in: list = field(default_factory=list)
    core_out: list = field(default_factory=list)
    ctrl_out: list = field(default_factory=list)
    wire: list = field(default_factory=list)
    cable: list = field(default_factory=list)
    first_rx: list = field(default_factory=list)
    first_tx: list = field(default_factory=list)
    first_access: list = field(default_factory=list)


def parse_bench(lines, failures):
    """Structured NOTE lines of the testbench. A malformed one fails the run."""
    bench = Bench()
    for line in lines:
        if not line.startswith("NOTE "):
            continue
        match = FIRST_ACCESS.match(line)
        if match:
            bench.first_access.append((int(match.group(2)), int(match.group(3), 16)))
            continue
        if " first access after reset" in line:
            failures.append(f"unparsed testbench line: {line}")
            continue
        for key, form in NOTE_FORMS.items():
            if not line.startswith(f"NOTE {key} "):
                continue
            match = form.match(line)
            if not match:
                failures.append(f"unparsed testbench line: {line}")
                break
            values = match.groups()
            if key == "reset":
                if values[0] not in bench.resets:
                    failures.append(f"unknown reset domain: {line}")
                else:
                    bench.resets[values[0]].append(tuple(int(v) for v in values[1:]))
            elif key == "first tx":
                bench.first_tx.append((values[0], int(values[1]), int(values[2])))
            else:
                target = {"core_in": bench.core_in, "core_out": bench.core_out,
                          "ctrl_out": bench.ctrl_out, "wire": bench.wire, "cable": bench.cable,
                          "first rx": bench.first_rx}[key]
                target.append(tuple(int(v) for v in values))
            break
    return bench


# --------------------------------------------------------------- host view ----
@dataclass
class Host:
    batches: list = field(default_factory=list)      # seq, cycle, total, ids
    frames: list = field(default_factory=list)       # seq, limit, ids, cycle, total
    replies: list = field(default_factory=list)      # type, seq, cycle
    first_reply: int = None


@dataclass
class Settings:
    level: str = "core"
    expected_resets: dict = field(default_factory=dict)
    in_flight: tuple = ()
    load_drops: bool = False
    tx_accounting: bool = False
    first_rx: int = 0
    first_tx: int = 0
    first_access: list = field(default_factory=list)
    no_reply: set = field(default_factory=set)
    rx_counters: bool = False


def signed(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


# ------------------------------------------------------------ reconciliation ----
class Reconciler:
    def __init__(self, host, bench, settings, counters):
        self.host = host
        self.bench = bench
        self.settings = settings
        self.counters = counters
        self.failures = []
        self.notes = []

        # send positions in order, one per read of every batch
        self.positions = []
        self.batch_of_seq = {}
        for number, batch in enumerate(host.batches):
            self.batch_of_seq[batch["seq"]] = number
            for read_id in batch["ids"]:
                self.positions.append((read_id, number))
        ready = host.first_reply if host.first_reply is not None else 0
        self.windows = {name: [w for w in bench.resets[name] if w[0] > ready]
                        for name in DOMAINS}

        # Only a core reset that the scenario makes may explain lost reads or
        # frame numbers that start again.
        expected = settings.expected_resets
        wanted = expected is None or expected.get("core", 0) not in (0, (0, 0), [0, 0])
        self.core_windows = self.windows["core"] if wanted else []

    def fail(self, message):
        self.failures.append(message)

    # Results against send positions, in admission order. A result can only
    # come from a batch that reached the core port before its frame was
    # committed there, with no core reset in between, so a read sent twice
    # is credited to the send that really produced it.
    def match(self):
        accepted = {}
        for frame_type, seq, _, first, last, flag in self.bench.core_in:
            if frame_type == READ_BATCH and seq in self.batch_of_seq and flag == 0:
                accepted.setdefault(self.batch_of_seq[seq], last)
        stamps = self.commit_stamps() if self.bench.core_out else []
        rises = [w[0] for w in self.windows["core"]]

        def possible(position, stamp):
            if not self.bench.core_in:
                return True
            taken = accepted.get(self.positions[position][1])
            if taken is None or stamp is None:
                return taken is not None
            return taken < stamp and not any(taken < rise <= stamp for rise in rises)

        # Of the sends still possible, the latest one sent before the frame
        # arrived is credited, because the host sends a read again only
        # after its earlier send is known to be lost.
        by_read = {}
        for position, (read_id, _) in enumerate(self.positions):
            by_read.setdefault(read_id, []).append(position)
        self.accepted_last = accepted
        self.matched = {}
        self.record_positions = []
        self.stamps = stamps
        last = -1
        answered = set()
        for number, frame in enumerate(self.host.frames):
            stamp = stamps[number] if number < len(stamps) else None
            for read_id in frame["ids"]:
                later = [p for p in by_read.get(read_id, [])
                         if p > last and p not in self.matched and possible(p, stamp)
                         and self.host.batches[self.positions[p][1]]["cycle"] < frame["cycle"]]
                if not later:
                    self.record_positions.append(None)
                    if read_id not in answered and read_id in by_read:
                        self.unmatched(read_id, frame, stamp, accepted, rises)
                    continue
                answered.add(read_id)
                last = later[-1]
                self.matched[last] = number
                self.record_positions.append(last)

    def unmatched(self, read_id, frame, stamp, accepted, rises):
        for position, (other, number) in enumerate(self.positions):
            taken = accepted.get(number)
            if other == read_id and taken is not None and stamp is not None and any(
                    taken < rise <= stamp for rise in rises):
                self.fail(f"read {read_id} taken at cycle {taken} survived a core reset "
                          f"into RESULT_BATCH {frame['seq']}")
                return
        self.fail(f"read {read_id} in RESULT_BATCH {frame['seq']} at cycle {frame['cycle']} "
                  f"matches no send that could give it in order")

    # wire fate of each batch: kept, lost or either
    def wire_fate(self):
        fate = {}
        rx = self.windows["rx"]
        for frame_type, seq, start, end, flag in self.bench.wire:
            if frame_type != READ_BATCH or seq not in self.batch_of_seq:
                continue
            if flag in WIRE_LOST:
                verdict = "lost"
            elif flag == WIRE_INJECT:
                verdict = "kept"
            else:
                verdict = "kept"
                for rise, fall, _ in rx:
                    if end + RX_COMMIT_CYCLES < rise or start > fall + RX_START_CYCLES:
                        continue
                    if start >= rise and end <= fall:
                        verdict = "lost"
                        break
                    verdict = "either"
            fate[self.batch_of_seq[seq]] = verdict
        if self.settings.level == "top":
            for number, batch in enumerate(self.host.batches):
                if number not in fate:
                    self.fail(f"batch {batch['seq']} never left the PHY")
                    fate[number] = "either"
        return fate

    # core resets: what the core took before each one is lost unless its
    # result frame was committed before the reset rose
    def core_fate(self):
        accepted = {}
        for frame_type, seq, _, first, last, flag in self.bench.core_in:
            if frame_type == READ_BATCH and seq in self.batch_of_seq and flag != 2:
                accepted.setdefault(self.batch_of_seq[seq], (first, last))
        # A batch still on its way when the reset rose is one that no later
        # batch overtook, since the path keeps the send order.
        fate = []
        for rise, fall, _ in self.core_windows:
            reached = set()
            overtaken = False
            for number in range(len(self.host.batches) - 1, -1, -1):
                taken = accepted.get(number)
                if taken is not None and taken[0] < rise:
                    reached.add(number)
                    overtaken = True
                elif taken is None and not overtaken and self.host.batches[number]["cycle"] < fall:
                    reached.add(number)
            fate.append((rise, reached))
        return accepted, fate

    def commit_stamps(self):
        """Match the host's result frames to the frames seen at the core port."""
        stamps = []
        committed = [entry for entry in self.bench.core_out
                     if entry[0] in RESULT_TYPES and entry[5] == 0]
        cursor = 0
        for frame in self.host.frames:
            start = cursor
            while cursor < len(committed) and (committed[cursor][1] != frame["seq"] or
                                               committed[cursor][0] != frame.get("type",
                                                                                 RESULT_BATCH)):
                cursor += 1
            if cursor == len(committed):
                self.fail(f"RESULT_BATCH {frame['seq']} at cycle {frame['cycle']} "
                          f"was never committed at the core port")
                stamps.append(None)
                cursor = start
                continue
            stamps.append(committed[cursor][4])
            cursor += 1
        return stamps

    # Frame numbers count up from zero after each core reset and nowhere
    # else, one sequence across both result frame types.
    def frame_numbers(self):
        # commit stamps at the core port where known, else arrival at the host
        times = [stamp if stamp is not None else frame["cycle"]
                 for stamp, frame in zip(self.stamps or [None] * len(self.host.frames),
                                         self.host.frames)]
        for number in range(1, len(self.host.frames)):
            previous, frame = self.host.frames[number - 1], self.host.frames[number]
            if frame["seq"] == 0 and previous["seq"] != 0xFFFF and not any(
                    times[number - 1] < rise < times[number] for rise, _, _ in self.core_windows):
                self.fail(f"RESULT_BATCH numbers start again at cycle {frame['cycle']} "
                          f"without a core reset")
        windows = self.windows["core"] + [w for w in self.bench.resets["core"] if w[0] == 0]
        windows.sort()
        expected = None
        epoch_start = 0
        frames = [entry for entry in self.bench.core_out if entry[0] in RESULT_TYPES]
        for frame_type, seq, count, first, last, flag in frames:
            after = [w for w in windows if epoch_start <= w[1] <= first]
            if after:
                expected = 0
                epoch_start = first
            if expected is not None and seq != expected:
                self.fail(f"result frame number {seq} (type {frame_type:#x}) at the core port "
                          f"at cycle {first}, expected {expected}")
            expected = (seq + 1) & 0xFFFF

    def gap_positions(self):
        """Positions whose results went out in frames the host never got."""
        explained = set()
        previous_last = -1
        gaps = 0
        for number, frame in enumerate(self.host.frames):
            mine = sorted(p for p, n in self.matched.items() if n == number)
            if number > 0:
                before = self.host.frames[number - 1]["seq"]
                step = (frame["seq"] - before - 1) & 0xFFFF
                if frame["seq"] != 0 and step:
                    gaps += step
                    upper = mine[0] if mine else len(self.positions)
                    stamp = self.stamps[number] if number < len(self.stamps) else None
                    for position in range(previous_last + 1, upper):
                        taken = self.accepted_last.get(self.positions[position][1])
                        if position in self.matched:
                            continue
                        if stamp is None or (taken is not None and taken < stamp):
                            explained.add(position)
            if mine:
                previous_last = mine[-1]
        return gaps, explained

    def losses(self):
        wire = self.wire_fate()
        accepted, core = self.core_fate()
        gaps, in_gap = self.gap_positions()
        stamps = self.stamps

        # A core reset loses a run of reads that follows every read whose
        # result frame was committed before it rose.
        reset_floor = []
        for rise, reached in core:
            floor = -1
            for position, frame in self.matched.items():
                stamp = stamps[frame] if frame < len(stamps) else None
                if stamp is not None and stamp < rise:
                    floor = max(floor, position)
            reset_floor.append((floor, reached))

        reset_counts = [0] * len(reset_floor)

        def reset_lost(position, number):
            found = False
            for index, (floor, reached) in enumerate(reset_floor):
                if position > floor and number in reached:
                    reset_counts[index] += 1
                    found = True
            return found

        lost_by_batch = {}
        by_reset = set()
        unexplained = []
        for position, (read_id, number) in enumerate(self.positions):
            delivered = position in self.matched
            if delivered:
                if wire.get(number) == "lost":
                    self.fail(f"read {read_id} answered from batch {self.host.batches[number]['seq']}, "
                              f"which the wire lost")
                continue
            lost_by_batch.setdefault(number, []).append(read_id)
            if reset_lost(position, number):
                by_reset.add(number)
                continue
            if wire.get(number) in ("lost", "either") or position in in_gap:
                continue
            if self.settings.load_drops and number in accepted:
                continue
            unexplained.append((read_id, number))
        for read_id, number in unexplained[:10]:
            batch = self.host.batches[number]
            self.fail(f"read {read_id} of batch {batch['seq']} sent at cycle {batch['cycle']} "
                      f"lost with no cause")
        if len(unexplained) > 10:
            self.fail(f"{len(unexplained) - 10} further reads lost with no cause")
        # every read admitted and unreleased when a core reset rose is lost
        for (rise, _, flight), count in zip(self.core_windows, reset_counts):
            if count < flight:
                self.fail(f"core reset at {rise} met {flight} reads in flight, but only "
                          f"{count} were lost")
        for number, verdict in wire.items():
            if verdict == "lost" and number in accepted:
                self.fail(f"batch {self.host.batches[number]['seq']} reached the core "
                          f"although the wire lost it")
        causes = {
            "wire": sum(1 for n in lost_by_batch if wire.get(n) in ("lost", "either")),
            "core reset": len(by_reset),
        }
        self.notes.append(f"lost reads {sum(len(v) for v in lost_by_batch.values())} in "
                          f"{len(lost_by_batch)} batches, {causes['wire']} batches on the wire, "
                          f"{causes['core reset']} by a core reset, {gaps} result frames "
                          f"missing, {len(in_gap)} reads in them")
        return gaps

    # frames queued for transmit against frames the host got
    def transmit(self, gaps):
        if self.settings.level == "core":
            queued = sum(1 for entry in self.bench.core_out if entry[5] == 0)
            got = len(self.host.frames) + sum(1 for r in self.host.replies
                                              if 0x90 <= r[0] <= 0x93)
            if queued != got:
                self.fail(f"{queued} frames committed at the core port, {got} at the host")
            return
        if not self.settings.tx_accounting:
            return
        queued = [(entry[0], entry[1]) for entry in self.bench.core_out if entry[5] == 0]
        queued += [(entry[0], entry[1]) for entry in self.bench.ctrl_out if entry[5] == 0]
        got = [(frame.get("type", RESULT_BATCH), frame["seq"]) for frame in self.host.frames]
        got += [(frame_type, seq) for frame_type, seq, _ in self.host.replies]
        missing = len(queued) - len(got)
        on_cable = sum(1 for entry in self.bench.cable if entry[0] != ARP)
        counted = 0
        for name in ("tx_drop_link", "tx_discard_reset"):
            if self.counters.get(name) is None:
                self.fail(f"counter {name} not read")
            else:
                counted += self.counters[name]
        self.notes.append(f"transmit: {len(queued)} frames queued, {len(got)} received, "
                          f"{on_cable} lost on the cable, {counted} dropped or discarded")
        if missing != on_cable + counted:
            self.fail(f"{missing} frames missing at the host, but {on_cable} lost on the cable "
                      f"and {counted} counted by TX_DROP_LINK and TX_DISCARD_RESET")
        lost_results = sum(1 for entry in self.bench.cable if entry[0] in RESULT_TYPES)
        if gaps > lost_results + counted:
            self.fail(f"{gaps} result frames missing, more than the {lost_results + counted} "
                      f"accounted for")

    # every RESULT_BATCH limit, not only the last
    def limits(self):
        global_rises = sorted(w[0] for w in self.windows["core_global"])
        previous = None
        highest_taken = None
        for number, frame in enumerate(self.host.frames):
            if any(previous is not None and previous[1] < rise <= frame["cycle"]
                   for rise in global_rises):
                previous = None
                highest_taken = None
            limit = frame["limit"]
            if signed(limit - frame["total"]) > INPUT_WORDS:
                self.fail(f"RESULT_BATCH {frame['seq']} limit {limit} above the host total "
                          f"{frame['total']} + {INPUT_WORDS}")
            if previous is not None and signed(limit - previous[0]) < 0:
                self.fail(f"RESULT_BATCH {frame['seq']} limit {limit} below the previous "
                          f"{previous[0]}")
            for position, frame_number in self.matched.items():
                if frame_number == number:
                    total = self.host.batches[self.positions[position][1]]["total"]
                    if highest_taken is None or signed(total - highest_taken) > 0:
                        highest_taken = total
            if highest_taken is not None and signed(limit - highest_taken) < 0:
                self.fail(f"RESULT_BATCH {frame['seq']} limit {limit} below the total "
                          f"{highest_taken} of a batch already answered")
            previous = (limit, frame["cycle"])

    # frames dropped at the pins against the receive counters
    def receive(self):
        if not self.settings.rx_counters:
            return
        flags = [entry[4] for entry in self.bench.wire]
        want = {"rx_crc_errors": flags.count(WIRE_FCS) + flags.count(WIRE_RX_ER),
                "rx_drop_other": flags.count(WIRE_RUNT) + flags.count(WIRE_TRUNCATE)}
        for name, count in want.items():
            got = self.counters.get(name)
            if got != count:
                self.fail(f"counter {name} {got}, but {count} such frames sent")
            else:
                self.notes.append(f"counter {name} {got} as sent")

    def resets(self):
        if self.settings.expected_resets is None:
            return
        for name in DOMAINS:
            want = self.settings.expected_resets.get(name, 0)
            got = len(self.windows[name])
            low, high = want if isinstance(want, (list, tuple)) else (want, want)
            if not low <= got <= high:
                self.fail(f"{got} {name} resets after power-up, expected "
                          f"{low if low == high else f'{low} to {high}'}")
        for name in self.settings.in_flight:
            for rise, _, flight in self.windows[name]:
                if flight == 0:
                    self.fail(f"no reads in flight when the {name} reset rose at {rise}")
                else:
                    self.notes.append(f"{name} reset at {rise} met {flight} reads in flight")

    def first_cycle(self):
        if len(self.bench.first_rx) != self.settings.first_rx:
            self.fail(f"{len(self.bench.first_rx)} rx transfers in the first cycle after a "
                      f"reset, expected {self.settings.first_rx}")
        for (stamp,) in self.bench.first_rx:
            if not any(entry[3] >= stamp for entry in self.bench.core_out):
                self.fail(f"no frame from the core after the transfer at {stamp}")
        if len(self.bench.first_tx) < self.settings.first_tx:
            self.fail(f"{len(self.bench.first_tx)} transfers held across a tx reset, "
                      f"expected {self.settings.first_tx}")
        want = self.settings.first_access
        got = self.bench.first_access
        if len(got) != len(want):
            self.fail(f"{len(got)} register accesses in the first cycle after a reset, "
                      f"expected {len(want)}")
        for (status, value), (want_status, want_value, mask) in zip(got, want):
            if status != want_status or value & mask != want_value:
                self.fail(f"first access after a reset: status {status} value {value:#x}, "
                          f"expected status {want_status} value {want_value:#x} "
                          f"under {mask:#x}")
        for frame_type, seq, _ in self.host.replies:
            if seq in self.settings.no_reply:
                self.fail(f"reply {frame_type:#x} to frame {seq}, which the card must drop")

    def run(self):
        self.match()
        return self.run_after_match()

    def run_after_match(self):
        gaps = self.losses()
        self.frame_numbers()
        self.transmit(gaps)
        self.limits()
        self.receive()
        self.resets()
        self.first_cycle()
        return self.failures, self.notes


def reconcile(host, bench, settings, counters):
    return Reconciler(host, bench, settings, counters).run()


# ---------------------------------------------------------------- self-test ----
def case_from_json(data):
    host = Host(batches=data["host"].get("batches", []), frames=data["host"].get("frames", []),
                replies=[tuple(r) for r in data["host"].get("replies", [])],
                first_reply=data["host"].get("first_reply"))
    failures = []
    bench = parse_bench(data["bench"], failures)
    raw = data.get("settings", {})
    settings = Settings(level=raw.get("level", "core"),
                        expected_resets=raw.get("expected_resets", {}),
                        in_flight=tuple(raw.get("in_flight", ())),
                        tx_accounting=raw.get("tx_accounting", False),
                        first_rx=raw.get("first_rx", 0), first_tx=raw.get("first_tx", 0),
                        first_access=[tuple(a) for a in raw.get("first_access", [])],
                        no_reply=set(raw.get("no_reply", [])),
                        rx_counters=raw.get("rx_counters", False))
    return host, bench, settings, data.get("counters", {}), failures


def self_test(folder):
    paths = sorted(glob.glob(os.path.join(folder, "*.json")))
    if not paths:
        print(f"reconcile: no self-test cases in {folder}")
        return 1
    wrong = 0
    for path in paths:
        with open(path) as handle:
            data = json.load(handle)
        host, bench, settings, counters, failures = case_from_json(data)
        found, _ = reconcile(host, bench, settings, counters)
        failures += found
        want = data["expect"]
        if want == "pass":
            good = not failures
        else:
            good = any(want in failure for failure in failures)
        verdict = "ok" if good else "WRONG"
        shown = failures[0] if failures else "passes"
        print(f"{verdict} {os.path.basename(path)}: expected {want!r}, {shown}")
        wrong += not good
    print(f"reconcile self-test: {len(paths) - wrong} of {len(paths)} as expected")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description="loss and reset reconciliation")
    parser.add_argument("--self-test", metavar="FOLDER", required=True)
    args = parser.parse_args()
    return self_test(args.self_test)


if __name__ == "__main__":
    sys.exit(main())
