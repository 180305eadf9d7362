# ============================================================================
# scenarios_reseed.py : reseeding cases of the update image
# ============================================================================
import numpy as np

from fmimodel import reseed, search
from fmimodel.genome import codes_of

from scenarios import (CORE_STATUS, MODE_REQUEST, REP_LIMIT, RESEED, RESEED_STEP,
                       STATUS_INDEX_VALID, STATUS_KEPT, STATUS_LOAD_MODE, check_counter,
                       clear_counters, counter_address, enter_load_mode, finish, index_kept,
                       expect_short_if_resent, kind_bases, learn_limit, leave_load_mode,
                       line_reads, load_close, load_index, make_reads, read_line_trace,
                       reset_core, set_reseed, total_lines)
from script import BOTH_BANKS, EV_CLEAR_FAULTS, EV_DATA_FAULT, EV_TX_STALL

RESEEDS = ("reseeds_a", "reseeds_b")
STEP_COUNTERS = ("steps_whole_a", "steps_seed_a", "steps_whole_b", "steps_seed_b")


# ------------------------------------------------------------------ helpers ----
def workload_bases(ctx, p):
    bases = kind_bases(ctx, "mixed", p.get("mixed", 0), p["seed"])
    return bases + kind_bases(ctx, "repeats", p.get("repeats", 0), p["seed"] + 1)


def read_steps(ctx, bases_list, items):
    """Whole-read and seed lane steps of the reads, retry steps included.
    The line trace must give the model's lines, or the steps are not used."""
    _, _, _, reseeds = reseed.reseed_batch(ctx.index, bases_list, ctx.rep_limit, ctx.retries)
    whole = 0
    seed = int(reseeds.steps.sum())
    for row, (bases, (read_id, _, expected)) in enumerate(zip(bases_list, items)):
        whole_steps, seeds = read_line_trace(ctx.index, bases)
        lines = sum(1 if top == bot else 2 for steps in [whole_steps] + seeds
                    for top, bot in steps)
        if lines + int(reseeds.lines[row].sum()) != expected.lines:
            raise SystemExit(f"case {ctx.case_name}: line trace of read {read_id} gives "
                             f"{lines} lines and {int(reseeds.lines[row].sum())} retry lines, "
                             f"model {expected.lines}")
        whole += len(whole_steps)
        seed += sum(len(steps) for steps in seeds)
    return whole, seed


def expect_counts(ctx, items, bases_list=None):
    ctx.later_counters = STEP_COUNTERS + RESEEDS
    ctx.expected_counters["lines"] = total_lines(items)
    ctx.expected_counters["reseeds"] = sum(expected.retries for _, _, expected in items)
    if bases_list is not None:
        whole, seed = read_steps(ctx, bases_list, items)
        ctx.expected_counters["steps_whole"] = whole
        ctx.expected_counters["steps_seed"] = seed


def stall(ctx, cycles):
    # result back-pressure, which only the core testbench has
    if ctx.level == "core":
        ctx.script.event(EV_TX_STALL, cycles)


# ---------------------------------------------------------------- scenarios ----
def sc_reseed_mixed(ctx, p):
    """Mixed and repeats reads with retries, long records, line, step and retry counters."""
    load_index(ctx, ctx.index)
    clear_counters(ctx)
    bases_list = workload_bases(ctx, p)
    items = make_reads(ctx, bases_list)
    ctx.reads.send(items)
    finish(ctx)
    check_counter(ctx, "read_admitted", len(items))
    check_counter(ctx, "read_released", len(items))
    expect_counts(ctx, items, bases_list)
    ctx.notes.append(f"model: {sum(e.retries for _, _, e in items)} retries in "
                     f"{sum(1 for _, _, e in items if e.retries)} of {len(items)} reads")


def sc_reseed_change(ctx, p):
    """RESEED 0, 4, 2, 0 and REP_LIMIT changed with reads admitted. Results are
    held back while each change is made, so a change of kind must hold the
    next reads, seen on READ_ADMITTED, and a change between two non-zero
    values must not."""
    script = ctx.script
    load_index(ctx, ctx.index)
    clear_counters(ctx)
    learn_limit(ctx)
    bases_list = workload_bases(ctx, p)
    groups = [bases_list[n::6] for n in range(6)]
    first_limit, second_limit = p["first_limit"], p["second_limit"]
    changes = [(4, first_limit, True), (2, second_limit, False), (0, first_limit, True)]
    admitted = 0
    for number, (retries, limit, held) in enumerate(changes):
        stall(ctx, 10_000_000)
        before = make_reads(ctx, groups[2 * number])
        ctx.reads.send(before)
        admitted += len(before)

        # every earlier read is admitted before the writes, so each read's R
        # and REP_LIMIT are known exactly
        script.poll(counter_address("read_admitted"), 0xFFFFFFFF, admitted)
        set_reseed(ctx, retries)
        if limit != ctx.rep_limit:
            script.reg_write(REP_LIMIT, limit, label=f"REP_LIMIT {limit} in search mode")
            ctx.rep_limit = limit
        after = make_reads(ctx, groups[2 * number + 1])
        ctx.reads.send(after)
        if held:
            script.delay(p.get("held_cycles", 5000))
            script.reg_read(counter_address("read_admitted"), value=admitted,
                            label=f"reads with R {retries} held at a change of kind")
        else:
            script.poll(counter_address("read_admitted"), 0xFFFFFFFF, admitted + len(after))
        admitted += len(after)
        stall(ctx, 0)
        script.wait_all()

        # a probe with the long kind in force and no record ready
        if retries == 4:
            script.delay(2000)
            script.probe()
            script.delay(2000)
    finish(ctx)
    ctx.empty_after_long = True
    check_counter(ctx, "read_admitted", admitted)
    check_counter(ctx, "read_released", admitted)
    script.reg_read(RESEED, value=RESEED_STEP, label="RESEED 0 at the end")


def retry_lines(ctx, bases_list):
    """Lines read by retry steps, and by the original searches."""
    codes = [np.where(codes_of(bases) > 3, 0, codes_of(bases)) for bases in bases_list]
    status, _, slots, reseeds = reseed.reseed_batch(ctx.index, bases_list, ctx.rep_limit,
                                                    ctx.retries)
    usage = {}
    for row, bases in enumerate(bases_list):
        k = len(bases) // 3
        for column, seed in enumerate((1, 2)):
            retries = int(reseeds.retries[row, column])
            if not retries:
                continue
            top, bot = int(slots[row, seed, 0]), int(slots[row, seed, 1])
            high = seed * k - 1
            low = seed * k - reseed.STEP * retries
            for _, top_line, bot_line in reseed.trace_extension(ctx.index, codes[row], top, bot,
                                                                high, low):
                for line in {top_line, bot_line}:
                    usage[line] = usage.get(line, 0) + 1
    original = line_reads(ctx.index, bases_list)
    return {line: count for line, count in usage.items() if line not in original}


def retry_ecc_events(ctx, bases_list, items, bad):
    """Uncorrectable line reads of the failing step of each RETRY_ECC seed."""
    events = 0
    for bases, (_, _, expected) in zip(bases_list, items):
        codes = np.where(codes_of(bases) > 3, 0, codes_of(bases))
        k = len(bases) // 3
        for column, seed in enumerate((1, 2)):
            top_word, bot_word = expected.words[2 * column], expected.words[2 * column + 1]
            if top_word >> 26 != reseed.RETRY_ECC:
                continue
            extension = bot_word >> 26
            if extension:
                top, bot = top_word & reseed.BOUND_MASK, bot_word & reseed.BOUND_MASK
            else:
                top, bot = expected.slots[seed]
            high = seed * k - extension - 1
            for _, top_line, bot_line in reseed.trace_extension(
                    ctx.index, codes, top, bot, high, high - reseed.STEP + 1):
                hits = (top_line in bad) + (bot_line != top_line and bot_line in bad)
                if hits:
                    events += hits
                    break
    return events


def sc_reseed_ecc(ctx, p):
    """Double errors in lines that only retry steps read: RETRY_ECC, interval kept.
    An N in the last base keeps the whole-read search, which would read the same
    lines as the retries of seed 1, off these reads."""
    load_index(ctx, ctx.index)
    bases_list = [bases[:-1] + "N" for bases in workload_bases(ctx, p)]
    usage = retry_lines(ctx, bases_list)
    ranked = sorted(usage, key=lambda line: (-usage[line], line))
    lines = ranked[:p.get("lines", 4)]
    if not lines:
        raise SystemExit(f"case {ctx.case_name}: no line is read by retry steps alone")
    pairs = [(9, 40), (3, 64), (66, 71), (17, 70)]
    for n, line in enumerate(lines):
        first, second = pairs[n % len(pairs)]
        ctx.script.event(EV_DATA_FAULT, BOTH_BANKS, 2 * line + (n & 1), (second << 8) | first)
    bad = frozenset(lines)
    clear_counters(ctx)
    items = make_reads(ctx, bases_list, bad_lines=bad)
    clean = search.search_batch(ctx.index, bases_list, ctx.rep_limit)[0]
    changed = sum(1 for (_, _, e), status in zip(items, clean) if e.status != int(status))
    if changed:
        raise SystemExit(f"case {ctx.case_name}: {changed} reads change status under the faults")
    ctx.reads.send(items)
    finish(ctx)
    ctx.script.event(EV_CLEAR_FAULTS, BOTH_BANKS)
    expect_counts(ctx, items)
    ctx.expected_counters["uncorrectable"] = retry_ecc_events(ctx, bases_list, items, bad)
    ctx.notes.append(f"{len(lines)} lines read by retry steps alone made uncorrectable, "
                     f"{ctx.expected_counters['uncorrectable']} reads of them predicted")


def sc_reseed_core_reset(ctx, p):
    """Core reset with retries in flight, then with admission held at a change of
    kind, each met by an access in its first cycle, RESEED kept."""
    script = ctx.script
    load_index(ctx, ctx.index)
    ctx.expected_resets = {"core": 2}
    ctx.in_flight = ("core",)
    bases_list = workload_bases(ctx, p)
    half = len(bases_list) // 2

    # retries in flight
    first = make_reads(ctx, bases_list[:half // 2])
    ctx.reads.send(first)
    script.wait_results(p.get("flowing", 10))
    reset_core(ctx, p.get("reset_cycles", 20))
    second = make_reads(ctx, bases_list[half // 2:half])
    ctx.reads.send(second)
    script.wait_all()
    script.reg_read(RESEED, value=RESEED_STEP | 4, label="RESEED kept over the core reset")

    # R = 4 reads admitted, then RESEED 0 with the next reads held behind them
    clear_counters(ctx)
    learn_limit(ctx)
    long_reads = make_reads(ctx, bases_list[half:half + half // 2])
    stall(ctx, 10_000_000)
    ctx.reads.send(long_reads)
    script.poll(counter_address("read_admitted"), 0xFFFFFFFF, len(long_reads))
    expect_short_if_resent(ctx, [read_id for read_id, _, _ in long_reads])
    set_reseed(ctx, 0)
    short_reads = make_reads(ctx, bases_list[half + half // 2:])
    ctx.reads.send(short_reads[:len(short_reads) // 2])
    script.delay(p.get("held_cycles", 1000))
    # At the pins nothing holds the results back, so the hold may be over.
    if ctx.level == "core":
        script.reg_read(counter_address("read_admitted"), value=len(long_reads),
                        label="reads with R 0 held behind R 4")
    reset_core(ctx, p.get("reset_cycles", 20))
    ctx.reads.send(short_reads[len(short_reads) // 2:])
    stall(ctx, 0)
    finish(ctx)
    script.reg_read(RESEED, value=RESEED_STEP, label="RESEED 0 kept over the core reset")
    index_kept(ctx)


def sc_reseed_load_drain(ctx, p):
    """Load mode requested with retries in flight, every read released before it
    is in force, then the index scanned again and reads with retries served."""
    script = ctx.script
    load_index(ctx, ctx.index)
    clear_counters(ctx)
    ctx.later_counters = STEP_COUNTERS + RESEEDS
    bases_list = workload_bases(ctx, p)
    half = len(bases_list) // 2
    items = make_reads(ctx, bases_list[:half])
    retries = sum(expected.retries for _, _, expected in items)
    ctx.reads.send(items)
    script.poll(counter_address("read_admitted"), 0xFFFFFFFF, len(items))
    script.reg_write(MODE_REQUEST, 1, label="mode request load with retries in flight")
    released = script.reg_read(counter_address("read_released"),
                               label="released when load mode is asked for")
    started = [script.reg_read(counter_address(name), label=f"{name} when load mode is asked for")
               for name in RESEEDS]
    ctx.bound_checks.append((released, 0, len(items) - 1, "reads in flight at the load request"))
    ctx.sum_checks.append((started, 0, retries - 1, "retries still to start at the load request"))
    script.poll(CORE_STATUS, STATUS_LOAD_MODE, STATUS_LOAD_MODE)
    check_counter(ctx, "read_released", len(items))
    ctx.sum_checks.append(([script.reg_read(counter_address(name), label=f"{name} in load mode")
                            for name in RESEEDS], retries, retries,
                           "every retry started before load mode"))
    load_close(ctx, ctx.index)
    leave_load_mode(ctx)
    clear_counters(ctx)
    rest = make_reads(ctx, bases_list[half:])
    ctx.reads.send(rest)
    finish(ctx)
    expect_counts(ctx, rest)
    script.reg_read(CORE_STATUS, value=(STATUS_INDEX_VALID, STATUS_KEPT),
                    label="index valid after the drain and scan")


BUILDERS = {
    "reseed_mixed": sc_reseed_mixed,
    "reseed_change": sc_reseed_change,
    "reseed_ecc": sc_reseed_ecc,
    "reseed_core_reset": sc_reseed_core_reset,
    "reseed_load_drain": sc_reseed_load_drain,
}
