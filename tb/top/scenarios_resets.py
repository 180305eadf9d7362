# ============================================================================
# scenarios_resets.py : RESET writes answered before their resets
# ============================================================================
import re

from fmimodel import frames

import reconcile
from scenarios import (C_REGISTERS, CORE_STATUS, DEVICE_ID, DEVICE_ID_REGISTER, RESET,
                       RESET_TX, STATUS_KEPT, TX_DISCARD_RESET, TX_DROP_LINK, enter_load_mode,
                       finish, leave_load_mode, load_close, load_index, make_reads,
                       mixed_bases, reset_global, resync, write_settings)
from scenarios_coverage import (FLASH_CONFIG, MDIO_BUSY, MDIO_COMMAND, MDIO_STATUS, RESET_PHY,
                                STATUS, STATUS_PHY_RESET, STATUS_UP)
from scenarios_faults import HOST_CYCLES_PER_CTRL

# The tx, global and PHY resets start about 256 ctrl cycles after the
# transmitter has sent the reply, which reaches the host a few cycles after
# its last byte. A start from half to twice that margin after the reply is
# taken as the margin. Anything else is a reset that came early or fell
# back to the time-out.
RESET_MARGIN = 256
EARLIEST = RESET_MARGIN // 2
LATEST = 2 * RESET_MARGIN

PHY_RESET_FELL = re.compile(r"^NOTE phy_reset_n fell (\d+)$")
REG_WRITE_REPLY = frames.REG_WRITE | frames.REPLY


def reset_order(requests):
    """Each request's resets start once, after its reply, at the margin."""
    def check(lines, host, results, notes):
        failures = []
        bench = reconcile.parse_bench(lines, failures)
        ready = host.first_reply or 0
        starts = {name: [rise for rise, _, _ in bench.resets[name] if rise > ready]
                  for name in reconcile.DOMAINS}
        starts["phy"] = [int(match.group(1)) for match in map(PHY_RESET_FELL.match, lines)
                         if match and int(match.group(1)) > ready]
        answered = {}
        for frame_type, seq, cycle in host.replies:
            if frame_type == REG_WRITE_REPLY:
                answered.setdefault(seq, cycle)

        # every start belongs to exactly one request
        wanted = {}
        for _, _, domains in requests:
            for name in domains:
                wanted[name] = wanted.get(name, 0) + 1
        for name, count in sorted(wanted.items()):
            if len(starts[name]) != count:
                failures.append(f"{len(starts[name])} {name} resets after power-up, "
                                f"{count} requested")

        for seq, label, domains in requests:
            reply = answered.get(seq)
            if reply is None:
                failures.append(f"{label}: no reply, so its resets cannot follow one")
                continue
            for name in domains:
                late = reply + LATEST * HOST_CYCLES_PER_CTRL
                found = [start for start in starts[name] if reply < start <= late]
                if len(found) != 1:
                    failures.append(f"{label}: {len(found)} {name} resets within {LATEST} "
                                    f"ctrl cycles after the reply at {reply}")
                    continue
                delay = (found[0] - reply) / HOST_CYCLES_PER_CTRL
                if delay < EARLIEST:
                    failures.append(f"{label}: {name} reset {delay:.0f} ctrl cycles after "
                                    f"the reply, expected {EARLIEST} to {LATEST}")
                else:
                    notes.append(f"{label}: {name} reset {delay:.0f} ctrl cycles after "
                                 f"the reply")
        return failures
    return check


def sc_reset_replies(ctx, p):
    """tx, PHY and global reset requests, each answered before its reset."""
    script = ctx.script
    tx_writes = p.get("tx_writes", 4)
    ctx.expected_resets = {"core": 1, "core_global": 1, "ctrl": 1,
                           "rx": tuple(p["rx_resets"]), "tx": tx_writes + 1}
    ctx.in_flight = ("core",)
    ctx.tx_accounting = False
    ctx.allow_duplicates = True
    requests = []

    # tx resets with the link up and nothing else to send
    script.reg_read(TX_DISCARD_RESET, value=0, label="TX_DISCARD_RESET before the tx resets")
    for n in range(tx_writes):
        label = f"tx reset request {n + 1}"
        seq = script.send(frames.reg_write(script.next_seq(), RESET, RESET_TX),
                          expect_status=0, label=label)
        requests.append((seq, label, ("tx",)))
        script.delay(p.get("spacing_cycles", 1500))
    script.reg_read(TX_DISCARD_RESET, value=0, label="no reply discarded by the tx resets")

    # PHY reset, the link back after it
    label = "PHY reset request"
    seq = script.send(frames.reg_write(script.next_seq(), RESET, RESET_PHY),
                      expect_status=0, label=label)
    requests.append((seq, label, ("phy",)))
    script.delay(p.get("down_cycles", 10000))
    script.reg_read(DEVICE_ID_REGISTER, value=DEVICE_ID, timeout=4_000_000,
                    label="card answers after the PHY reset")
    script.reg_read(STATUS, value=(STATUS_UP, STATUS_UP | STATUS_PHY_RESET),
                    label="PHY out of reset, link up")
    script.reg_read(TX_DROP_LINK, value=0, label="no reply dropped by the PHY reset")

    # registers away from their reset values
    mdio_read = (1 << 21) | (2 << 16)
    script.reg_write(FLASH_CONFIG, 0, label="FLASH_CONFIG 0")
    script.reg_write(MDIO_COMMAND, mdio_read, label="MDIO read of PHY register 2")
    script.poll(MDIO_STATUS, MDIO_BUSY, 0)
    script.reg_read(FLASH_CONFIG, value=0, label="FLASH_CONFIG written")
    script.reg_read(MDIO_COMMAND, value=mdio_read, label="MDIO_COMMAND written")
    load_index(ctx, ctx.index)
    script.reg_read(C_REGISTERS[1], value=ctx.index.settings()["C"][1], label="C(C) written")

    # global reset with reads in flight
    first = make_reads(ctx, mixed_bases(ctx, p["reads"], p["seed"]))
    ctx.reads.send(first)
    script.wait_results(p.get("flowing", 10))
    seq = reset_global(ctx)
    requests.append((seq, "global reset request", ("ctrl", "tx", "phy")))
    resync(ctx)
    script.reg_read(FLASH_CONFIG, value=1, label="FLASH_CONFIG after the global reset")
    script.reg_read(MDIO_COMMAND, value=0, label="MDIO_COMMAND after the global reset")
    script.reg_read(C_REGISTERS[1], value=0, label="C(C) after the global reset")
    script.reg_read(CORE_STATUS, value=(0, STATUS_KEPT),
                    label="index invalid after the global reset")

    # lines and tables kept, so the settings and a close make the index valid
    enter_load_mode(ctx)
    write_settings(ctx, ctx.index)
    load_close(ctx, ctx.index)
    leave_load_mode(ctx)
    finish(ctx)
    ctx.output_checks.append(reset_order(requests))


BUILDERS = {
    "reset_replies": sc_reset_replies,
}
