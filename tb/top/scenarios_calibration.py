# ============================================================================
# scenarios_calibration.py : read loop drift and a loop beyond the budget
# ============================================================================
from scenarios import (CORE, check_counter, clear_counters, finish, load_index, make_reads,
                       mixed_bases, total_lines)

CALIBRATION = CORE + 0x48
CALIBRATION_DONE = 1 << 0
CALIBRATION_FAIL = 1 << 1
BANK_B_FIELDS = 16

# bench events
EV_LOOP_DRIFT = 22
EV_PERIOD_DUE = 23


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


def sc_loop_drift(ctx, p):
    """Read loop of one bank drifts with reads in flight, a periodic calibration follows."""
    load_index(ctx, ctx.index)
    clear_counters(ctx)
    items = make_reads(ctx, mixed_bases(ctx, p["reads"], p["seed"]))
    third = len(items) // 3
    banks = p.get("banks", 2)

    ctx.reads.send(items[:third])
    ctx.script.wait_results(p.get("flowing", 20))
    ctx.script.event(EV_LOOP_DRIFT, banks, p["drift_ps"])
    ctx.reads.send(items[third:2 * third])

    # the drift climbs 25 ps a microsecond
    ctx.script.delay(p.get("drift_cycles", 5000))
    ctx.script.event(EV_PERIOD_DUE, banks, p.get("due_cycles", 200))
    ctx.reads.send(items[2 * third:])
    finish(ctx)

    ctx.script.reg_read(CALIBRATION, value=calibration_value(),
                        label="CALIBRATION passed on both banks after the drift")
    check_counter(ctx, "read_released", len(items))
    ctx.expected_counters["corrected"] = 0
    ctx.expected_counters["uncorrectable"] = 0
    ctx.expected_counters["lines"] = total_lines(items)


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
