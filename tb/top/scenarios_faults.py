# ============================================================================
# scenarios_faults.py : settings checksum, self-test counts, link watchdog
# ============================================================================
from fmimodel import frames

from scenarios import (CONTROL, CORE, CORE_STATUS, DEVICE_ID, DEVICE_ID_REGISTER,
                       STATUS_LOAD_MODE, STATUS_SELFTEST_DONE, TEXT_LENGTH, check_counter,
                       clear_counters, enter_load_mode, finish, index_kept, leave_load_mode,
                       load_close, load_index, make_reads, mixed_bases, reset_global,
                       resync, write_settings)
from script import BOTH_BANKS, EV_CLEAR_FAULTS, EV_DATA_FAULT

SELFTEST_FAIL_ADDR_A = CORE + 0x40
SELFTEST_ERRORS_A = CORE + 0x50
SELFTEST_ERRORS_B = CORE + 0x54
STATUS_SELFTEST_FAIL_A = 1 << 7
SELFTEST_ELEMENTS_READ = 5
BANK_A = 1

STATUS = 0x008
MDIO_CONFIG = 0x028
MDIO_CONFIG_DEFAULT = 0x00010141
PHY_ADDRESS_MASK = 0x1F
STATUS_LINK_UP = 1 << 0
STATUS_INDEX_VALID = 1 << 7
STATUS_PHY_RESET = 1 << 9
HOST_CYCLES_PER_CTRL = 2.5


def sc_settings_close(ctx, p):
    """A close after a global reset with only TEXT_LENGTH rewritten must not match."""
    load_index(ctx, ctx.index)
    bases_list = mixed_bases(ctx, 3 * p["reads"], p["seed"])
    items = make_reads(ctx, bases_list[:p["reads"]])
    ctx.reads.send(items)
    ctx.script.wait_all()

    # Lines and tables survive the global reset, C(x) and SENTINEL do not.
    # Result frame numbers start again from zero after it.
    ctx.allow_loss = True
    if ctx.level == "core":
        ctx.expected_resets = {"core": 1, "core_global": 1}
    else:
        ctx.expected_resets = {"core": 1, "core_global": 1, "ctrl": 1, "rx": (1, 3), "tx": 1}
        ctx.tx_accounting = False
    reset_global(ctx)
    resync(ctx)
    enter_load_mode(ctx)
    ctx.script.reg_write(TEXT_LENGTH, ctx.index.n, label="TEXT_LENGTH alone")
    seq = ctx.script.next_seq()
    retry = 4 * (ctx.index.nlines + 18432) + 20000
    ctx.script.call(frames.load_close(seq, ctx.index.checksum()), expect_status=3,
                    label="LOAD_CLOSE with C(x) and SENTINEL lost",
                    timeout=max(400_000, 4 * retry), retry=retry)
    leave_load_mode(ctx, expect_valid=False)

    # Reads are dropped, not answered from a wrong index.
    clear_counters(ctx)
    dropped = make_reads(ctx, bases_list[p["reads"]:p["reads"] + 8])
    ctx.script.untracked([i for i, _, _ in dropped], [r for _, r, _ in dropped])
    ctx.script.delay(3000)
    check_counter(ctx, "batch_drop_invalid", 1)

    # With every setting written the same close matches.
    enter_load_mode(ctx)
    write_settings(ctx, ctx.index)
    load_close(ctx, ctx.index)
    leave_load_mode(ctx)
    items = make_reads(ctx, bases_list[2 * p["reads"]:])
    ctx.reads.send(items)
    finish(ctx)


def sc_selftest_counters(ctx, p):
    """Self-test errors are counted in their own registers, never as ECC events."""
    load_index(ctx, ctx.index)
    enter_load_mode(ctx)
    clear_counters(ctx)

    # One data bit flips on every read of one word of bank A.
    word = 2 * p.get("fault_line", 1000) + 1
    ctx.script.event(EV_DATA_FAULT, BANK_A, word, 0xFF00 | p.get("fault_bit", 5))
    ctx.script.reg_write(CONTROL, 1, label="self-test start")
    ctx.script.poll(CORE_STATUS, STATUS_SELFTEST_DONE, STATUS_SELFTEST_DONE,
                    timeout=p.get("selftest_cycles", 4_000_000))
    ctx.script.reg_read(CORE_STATUS,
                        value=(STATUS_LOAD_MODE | STATUS_SELFTEST_DONE | STATUS_SELFTEST_FAIL_A,
                               0x1C3),
                        label="self-test found bank A only")
    ctx.script.reg_read(SELFTEST_FAIL_ADDR_A, value=word, label="first failing word of bank A")
    ctx.script.reg_read(SELFTEST_ERRORS_A, value=SELFTEST_ELEMENTS_READ,
                        label="failing line reads in bank A")
    ctx.script.reg_read(SELFTEST_ERRORS_B, value=0, label="failing line reads in bank B")
    for name in ("corrected_a", "corrected_b", "uncorrectable_a", "uncorrectable_b",
                 "lines_a", "lines_b"):
        check_counter(ctx, name, 0)

    # The index is loaded again and searched with the counters running.
    ctx.script.event(EV_CLEAR_FAULTS, BOTH_BANKS)
    leave_load_mode(ctx, expect_valid=False)
    load_index(ctx, ctx.index)
    items = make_reads(ctx, mixed_bases(ctx, p["reads"], p["seed"]))
    ctx.reads.send(items)
    finish(ctx)
    check_counter(ctx, "uncorrectable_a", 0)
    check_counter(ctx, "uncorrectable_b", 0)


def sc_link_watch(ctx, p):
    """A wrong PHY address cuts the card off until the link watchdog restores it."""
    from run import SHORT_TIMERS
    script = ctx.script
    ctx.expected_resets = {"rx": 1}

    def host_cycles(ctrl_cycles):
        return int(ctrl_cycles * HOST_CYCLES_PER_CTRL)

    poll = SHORT_TIMERS["MDIO_POLL_CYCLES"]
    watch = SHORT_TIMERS["LINK_WATCH_CYCLES"]
    load_index(ctx, ctx.index)
    script.reg_read(MDIO_CONFIG, value=MDIO_CONFIG_DEFAULT, label="MDIO_CONFIG before")

    # The reply to the write can be lost if a poll ends right behind it.
    wrong = (MDIO_CONFIG_DEFAULT & ~PHY_ADDRESS_MASK) | p.get("phy_address", 7)
    script.send(frames.reg_write(script.next_seq(), MDIO_CONFIG, wrong))

    # No frame is answered from the first poll that misses the PHY until
    # shortly before the watchdog runs out.
    lost_by = 5 * poll
    last = watch - 2 * poll
    probes = p.get("probes", 4)
    script.delay(host_cycles(lost_by))
    for number in range(probes):
        script.send(frames.reg_read(script.next_seq(), DEVICE_ID_REGISTER), reply=False)
        if number < probes - 1:
            script.delay(host_cycles((last - lost_by) // (probes - 1)))

    # The watchdog restores MDIO_CONFIG and resets the PHY, then a poll finds it.
    script.reg_read(DEVICE_ID_REGISTER, value=DEVICE_ID, timeout=4_000_000,
                    label="card answers after the link watchdog")
    script.reg_read(MDIO_CONFIG, value=MDIO_CONFIG_DEFAULT, label="MDIO_CONFIG restored")
    script.reg_read(STATUS, value=(STATUS_LINK_UP | STATUS_INDEX_VALID,
                                   STATUS_LINK_UP | STATUS_INDEX_VALID | STATUS_PHY_RESET),
                    label="link up, PHY out of reset, index kept")
    index_kept(ctx)
    items = make_reads(ctx, mixed_bases(ctx, p["reads"], p["seed"]))
    ctx.reads.send(items)
    finish(ctx)


BUILDERS = {
    "settings_close": sc_settings_close,
    "selftest_counters": sc_selftest_counters,
    "link_watch": sc_link_watch,
}
