# ============================================================================
# scenarios_calibration.py : read loop drift and a loop beyond the budget
# ============================================================================
import re

from scenarios import (CORE, check_counter, clear_counters, finish, load_index, make_reads,
                       mixed_bases, total_lines)

CALIBRATION = CORE + 0x48
CALIBRATION_DONE = 1 << 0
CALIBRATION_FAIL = 1 << 1
BANK_B_FIELDS = 16

# bench events
EV_LOOP_DRIFT = 22

CORE_PS = 15000
HOST_PS = {"core": 15000, "top": 8000}
PERIODIC_START = re.compile(r"^NOTE calibration ([ab]) periodic start (\d+) after \d+ cycles$")


def calibration_value(fail_a=False, fail_b=False):
    """CALIBRATION DONE and FAIL of both banks, as (value, mask)."""
    field = CALIBRATION_DONE | CALIBRATION_FAIL
    mask = field | field << BANK_B_FIELDS
    value = CALIBRATION_DONE | CALIBRATION_DONE << BANK_B_FIELDS
    if fail_a:
        value |= CALIBRATION_FAIL
    if fail_b:
        value |= CALIBRATION_FAIL << BANK_B_FIELDS
    return value, mask


def host_cycles(ctx, core_cycles):
    return core_cycles * CORE_PS // HOST_PS[ctx.level]


def reads_in_flight(host, results, stamp):
    """Reads sent before a host cycle whose result came after it."""
    sent = {read_id for batch in host.batches if batch["cycle"] < stamp
            for read_id in batch["ids"]}
    back = {record.id for record, cycle in results if cycle <= stamp}
    return len(sent - back)


def sc_loop_drift(ctx, p):
    """Read loop of one bank drifts over several periods of the calibration timer."""
    load_index(ctx, ctx.index)
    clear_counters(ctx)
    items = make_reads(ctx, mixed_bases(ctx, p["reads"], p["seed"]))
    period = p["recalibration_cycles"]
    periods = p["periods"]
    step = p["period_drift_ps"]

    # Each period of the timer sees the same share of the drift.
    spacing_ns = period * CORE_PS * 25 // (step * 1000)
    ctx.script.event(EV_LOOP_DRIFT, p["banks"], periods * step, spacing_ns)

    # Small batches keep reads in flight through the drift and for one more
    # period, whose calibration then sees the final loop.
    groups = p["groups"]
    gap = host_cycles(ctx, (periods + 1) * period // groups)
    for number in range(groups):
        ctx.reads.send(items[number * len(items) // groups:(number + 1) * len(items) // groups])
        ctx.script.delay(gap)
    finish(ctx)

    # A periodic calibration may be running, with DONE low, so the host
    # polls until both banks show a pass.
    value, mask = calibration_value()
    ctx.script.poll(CALIBRATION, mask, value, timeout=host_cycles(ctx, 2 * period))
    check_counter(ctx, "read_released", len(items))
    ctx.expected_counters["corrected"] = 0
    ctx.expected_counters["uncorrectable"] = 0
    ctx.expected_counters["lines"] = total_lines(items)

    # The bench checks the start of every calibration against the timer and
    # each one's phase against the loop. It must see the calibration at the
    # end of load mode and one per period, which here must meet reads in
    # flight, through the drift and one period after it.
    wanted = periods + 1
    ctx.plusargs.append(f"+periodic_calibrations={wanted + 1}")

    def busy_calibrations(lines, host, results, notes):
        starts = {"a": [], "b": []}
        for line in lines:
            match = PERIODIC_START.match(line)
            if match:
                starts[match.group(1)].append(int(match.group(2)))
        failures = []
        for bank, stamps in sorted(starts.items()):
            busy = [reads_in_flight(host, results, stamp) for stamp in stamps]
            met = sum(1 for count in busy if count)
            notes.append(f"bank {bank}: {len(stamps)} periodic calibrations, reads in flight "
                         f"{busy}")
            if met < wanted:
                failures.append(f"bank {bank}: {met} periodic calibrations met reads in "
                                f"flight, the case needs {wanted}")
        return failures

    ctx.output_checks.append(busy_calibrations)


def sc_loop_outside(ctx, p):
    """Read loop of bank A beyond the budget, so that its calibration finds no window."""
    ctx.plusargs.append(f"+read_delay_a={p['extra_ps']}")
    ctx.script.delay(p.get("wait_cycles", 8000))
    ctx.script.reg_read(CALIBRATION, value=calibration_value(fail_a=True),
                        label="CALIBRATION of bank A failed")


BUILDERS = {
    "loop_drift": sc_loop_drift,
    "loop_outside": sc_loop_outside,
}
