# ============================================================================
# scenarios_coverage.py : flash, boot, MDIO and register bridge at the pins
# ============================================================================
import struct
import zlib

import numpy as np

from fmimodel import frames

from scenarios import (BOOT_BUSY, BOOT_CONTROL, BOOT_HANDED, BOOT_MASK, BOOT_STATUS,
                       CORE_STATUS, DEVICE_ID, DEVICE_ID_REGISTER, IMAGE_REGISTER as IMAGE,
                       KEY_REBOOT, KEY_RETRY, LOG_BASE, REP_LIMIT, RESET, RESET_CORE, RESET_RX,
                       image_expectation,
                       RESET_TX, STATUS_INDEX_VALID, finish, load_index, make_reads,
                       mixed_bases, reset_global, resync)
from script import EV_PLL_UNLOCK, PLL_CORE

# ------------------------------------------------------ control registers ----
STATUS = 0x008
MAC_HIGH = 0x010
MAC_LOW = 0x014
IP = 0x018
UDP_PORT = 0x01C
MDIO_COMMAND = 0x020
MDIO_STATUS = 0x024
MDIO_CONFIG = 0x028
MDIO_SPEED = 0x02C
PHY_STATUS = 0x030
RXC_RATE = 0x034
BOOT_LENGTH = 0x048
BOOT_CRC = 0x04C
FLASH_CONFIG = 0x050
RX_FRAMES = 0x080

RESET_PHY = 1 << 4

# link, RXC present and stable, PLLs locked; the receiver may still be
# training after a PHY reset
STATUS_UP = 0x03F
STATUS_PHY_RESET = 1 << 9

MDIO_CONFIG_DEFAULT = 0x00010141
MDIO_SPEED_DEFAULT = 0x88000800
MDIO_BUSY = 1 << 31
MDIO_NO_TURNAROUND = 1 << 30
MDIO_WRITE = 1 << 26

BOOT_HEADER = 1 << 1
BOOT_CRC_GOOD = 1 << 2
BOOT_CONFIRMED = 1 << 3
BOOT_WITHHELD = 1 << 5

# ------------------------------------------------------------------ flash ----
FLASH_READ = 0
FLASH_PROGRAM = 1
FLASH_ERASE_SECTOR = 2
FLASH_ERASE_BLOCK = 3
FLASH_READ_ID = 4

UPDATE_BASE = 0x400000
HEADER_BASE = 0x7FE000
JUMP_SECTOR = 0x7FF000
MAGIC = 0x464D4955
PAGE = 256

STATUS_REFUSED = 1
STATUS_BAD = 2


def attempts(count):
    return count << 8


def flash_frame(seq, op, address, count, body=b"", arg=None):
    if arg is None:
        arg = (op << 24) | address
    return frames.header(frames.FLASH, count, seq, arg) + body


# Accepted writes go into the host's mirror of the flash, and reads expect
# the mirror's bytes.
def flash(ctx, op, address, count=0, body=b"", expect_status=0, label="", arg=None):
    seq = ctx.script.next_seq()
    mirror = ctx.flash
    value = None
    if expect_status == 0:
        if op == FLASH_READ:
            value = mirror.read(address, 4 * count)
        elif op == FLASH_READ_ID:
            value = mirror.read_id()
        elif op == FLASH_PROGRAM:
            mirror.program(address, body)
        elif op in (FLASH_ERASE_SECTOR, FLASH_ERASE_BLOCK):
            mirror.erase(address, 0x1000 if op == FLASH_ERASE_SECTOR else 0x10000)
    ctx.script.call(flash_frame(seq, op, address, count, body, arg), expect_status,
                    label=label or f"flash op {op} at {address:#08x}", value=value)
    ctx.script.calls[seq]["flash_op"] = op
    return seq


def program(ctx, address, data, label):
    """Program data from a page-aligned address, one frame per page."""
    for offset in range(0, len(data), PAGE):
        chunk = data[offset:offset + PAGE]
        flash(ctx, FLASH_PROGRAM, address + offset, len(chunk) // 4, chunk,
              label=f"{label}, bytes {offset} to {offset + len(chunk) - 1}")


def update_header(length, crc):
    head = struct.pack(">III", MAGIC, length, crc)
    return head + struct.pack(">I", zlib.crc32(head))


def boot_done(ctx, value, label):
    ctx.script.poll(BOOT_STATUS, BOOT_BUSY | BOOT_HANDED, value & (BOOT_BUSY | BOOT_HANDED))
    ctx.script.reg_read(BOOT_STATUS, value=(value, BOOT_MASK), label=label)


def global_resets(ctx, count):
    ctx.expected_resets = {"core": count, "core_global": count, "ctrl": count,
                           "rx": (count, 3 * count), "tx": count}
    ctx.tx_accounting = False


# -------------------------------------------------------------- scenarios ----
def refused_frames(ctx):
    flash(ctx, 5, UPDATE_BASE, 0, expect_status=STATUS_BAD, label="operation 5")
    flash(ctx, FLASH_READ, 0, 1, expect_status=STATUS_BAD, arg=(1 << 27) | UPDATE_BASE,
          label="arg bit 27 set")
    flash(ctx, FLASH_READ, UPDATE_BASE, 0, expect_status=STATUS_BAD, label="READ of 0 words")
    flash(ctx, FLASH_READ, UPDATE_BASE, 65, expect_status=STATUS_BAD, label="READ of 65 words")
    flash(ctx, FLASH_READ, UPDATE_BASE, 1, bytes(4), expect_status=STATUS_BAD,
          label="READ with a body")
    flash(ctx, FLASH_PROGRAM, UPDATE_BASE, 2, bytes(4), expect_status=STATUS_BAD,
          label="PROGRAM with a short body")
    flash(ctx, FLASH_PROGRAM, UPDATE_BASE + 0xF8, 4, bytes(16), expect_status=STATUS_BAD,
          label="PROGRAM across a page")
    flash(ctx, FLASH_PROGRAM, 0x000100, 1, bytes(4), expect_status=STATUS_BAD,
          label="PROGRAM in the golden image")
    flash(ctx, FLASH_ERASE_SECTOR, 0x3FF000, expect_status=STATUS_BAD,
          label="ERASE_SECTOR in the golden image")
    flash(ctx, FLASH_ERASE_SECTOR, JUMP_SECTOR, expect_status=STATUS_BAD,
          label="ERASE_SECTOR of the jump table")
    flash(ctx, FLASH_PROGRAM, JUMP_SECTOR + 0xF00, 1, bytes(4), expect_status=STATUS_BAD,
          label="PROGRAM in the jump table")
    flash(ctx, FLASH_ERASE_BLOCK, 0x7F0000, expect_status=STATUS_BAD,
          label="ERASE_BLOCK reaching the jump table")
    flash(ctx, FLASH_ERASE_BLOCK, UPDATE_BASE, 0, bytes(4), expect_status=STATUS_BAD,
          label="ERASE_BLOCK with a body")


def write_image(ctx, image):
    flash(ctx, FLASH_ERASE_SECTOR, HEADER_BASE, label="erase header sector")
    flash(ctx, FLASH_ERASE_BLOCK, UPDATE_BASE, label="erase image block")
    program(ctx, UPDATE_BASE, image, "image")
    flash(ctx, FLASH_READ, UPDATE_BASE, 64, label="image read back, quad")
    ctx.script.reg_write(FLASH_CONFIG, 0, label="fast reads")
    flash(ctx, FLASH_READ, UPDATE_BASE + PAGE, 16, label="image read back, single line")
    ctx.script.reg_write(FLASH_CONFIG, 1, label="quad reads")


# The update image runs no boot check, refuses RETRY and goes back to the
# golden image on REBOOT, so only its flash frames and keys are checked.
def flash_update_on_update(ctx, p, want, image):
    script = ctx.script
    script.reg_read(IMAGE, value=want["image"], label="update image")
    script.poll(BOOT_STATUS, BOOT_BUSY | BOOT_CONFIRMED, BOOT_CONFIRMED)
    script.reg_read(BOOT_STATUS, value=(int(want["boot_status"], 0), BOOT_MASK),
                    label="BOOT_STATUS confirmed")
    script.reg_read(FLASH_CONFIG, value=1, label="quad reads after reset")
    flash(ctx, FLASH_READ_ID, 0, 1, label="READ_ID")
    flash(ctx, FLASH_READ, HEADER_BASE, 4, label="blank header read")
    refused_frames(ctx)
    write_image(ctx, image)
    flash(ctx, FLASH_PROGRAM, HEADER_BASE, 4, update_header(len(image), zlib.crc32(image)),
          label="good header")
    flash(ctx, FLASH_READ, HEADER_BASE, 4, label="header read back")
    script.reg_write(BOOT_CONTROL, KEY_RETRY, expect_status=want["retry_status"],
                     label="RETRY in the update image")
    script.reg_write(BOOT_CONTROL, 0x12345678, expect_status=STATUS_BAD, label="unknown key")
    script.reg_write(BOOT_CONTROL, KEY_REBOOT, label="REBOOT to the golden image")
    ctx.handovers += 1
    boot_done(ctx, int(want["boot_status_after"], 0), "hand-over after REBOOT")


def sc_flash_update(ctx, p):
    """Field update through flash frames, the boot check and the hand-over."""
    script = ctx.script
    want = image_expectation(ctx, p)
    rng = np.random.default_rng(p["seed"])
    image = bytes(rng.integers(0, 256, p.get("image_bytes", 600), dtype=np.uint8))
    crc = zlib.crc32(image)
    if ctx.image != "golden":
        flash_update_on_update(ctx, p, want, image)
        return
    global_resets(ctx, 3)

    # power-up on a blank flash
    script.reg_read(IMAGE, value=want["image"], label="golden image")
    boot_done(ctx, 0, "blank flash, no header")
    script.reg_read(BOOT_LENGTH, value=0xFFFFFFFF, label="length of a blank header")
    script.reg_read(FLASH_CONFIG, value=1, label="quad reads after reset")
    flash(ctx, FLASH_READ_ID, 0, 1, label="READ_ID")
    flash(ctx, FLASH_READ, HEADER_BASE, 4, label="blank header read")

    # refused frames
    refused_frames(ctx)

    # update in the order of the field update, first with a wrong image CRC
    write_image(ctx, image)
    flash(ctx, FLASH_PROGRAM, HEADER_BASE, 4, update_header(len(image), crc ^ 1),
          label="header with a wrong image CRC")
    script.reg_write(BOOT_CONTROL, KEY_RETRY, label="RETRY")
    boot_done(ctx, BOOT_HEADER | BOOT_WITHHELD, "image CRC mismatch withheld")
    script.reg_read(BOOT_LENGTH, value=len(image), label="BOOT_LENGTH")
    script.reg_read(BOOT_CRC, value=crc, label="BOOT_CRC of the image as programmed")

    # good header with three attempts already spent
    flash(ctx, FLASH_ERASE_SECTOR, HEADER_BASE, label="erase header sector again")
    flash(ctx, FLASH_PROGRAM, HEADER_BASE, 4, update_header(len(image), crc),
          label="good header")
    flash(ctx, FLASH_PROGRAM, LOG_BASE + 4, 1, bytes([0xF8, 0xFF, 0xFF, 0xFF]),
          label="three attempt bits")
    reset_global(ctx)
    boot_done(ctx, BOOT_HEADER | BOOT_CRC_GOOD | BOOT_WITHHELD | attempts(3),
              "attempt limit reached at power-up")
    script.reg_write(BOOT_CONTROL, KEY_REBOOT, expect_status=STATUS_REFUSED,
                     label="REBOOT in the golden image")
    script.reg_write(BOOT_CONTROL, 0x12345678, expect_status=STATUS_BAD, label="unknown key")

    # RETRY lifts the limit, spends a fourth bit and hands over
    script.reg_write(BOOT_CONTROL, KEY_RETRY, label="RETRY with the limit lifted")
    ctx.flash.program(LOG_BASE + 4, bytes([0xF7]), after_reply=True)
    ctx.handovers += 1
    flash(ctx, FLASH_READ, UPDATE_BASE, 1, expect_status=STATUS_REFUSED,
          label="flash read while the boot logic owns the flash")
    boot_done(ctx, BOOT_BUSY | BOOT_HEADER | BOOT_CRC_GOOD | BOOT_HANDED | attempts(4),
              "hand-over after RETRY")
    script.reg_write(BOOT_CONTROL, KEY_RETRY, expect_status=STATUS_REFUSED,
                     label="RETRY after the hand-over")
    flash(ctx, FLASH_ERASE_SECTOR, HEADER_BASE, expect_status=STATUS_REFUSED,
          label="erase after the hand-over")

    # confirmed by the host, handed over at power-up without a flash write
    reset_global(ctx)
    boot_done(ctx, BOOT_HEADER | BOOT_CRC_GOOD | BOOT_WITHHELD | attempts(4),
              "four attempts withheld at power-up")
    flash(ctx, FLASH_PROGRAM, LOG_BASE, 1, bytes([0x00, 0xFF, 0xFF, 0xFF]), label="confirm")
    flash(ctx, FLASH_READ, LOG_BASE, 3, label="log read back")
    reset_global(ctx)
    boot_done(ctx, BOOT_BUSY | BOOT_HEADER | BOOT_CRC_GOOD | BOOT_CONFIRMED | BOOT_HANDED |
              attempts(4), "confirmed image handed over at power-up")
    ctx.handovers += 1


def sc_mdio_bridge(ctx, p):
    """Control registers, MDIO, PHY reset and core accesses that meet resets."""
    script = ctx.script
    ctx.expected_resets = {"core": 2, "core_global": 1, "rx": (1, 3)}

    # control registers
    script.reg_read(STATUS, value=(STATUS_UP, STATUS_UP | STATUS_PHY_RESET),
                    label="STATUS with the link up")
    script.reg_read(RXC_RATE, label="RXC_RATE")
    for address, value in ((MAC_HIGH, 0x0246), (MAC_LOW, 0x4D490001), (IP, 0xC0A8010A),
                           (UDP_PORT, 7400)):
        script.reg_read(address, value=value, label=f"address register {address:#x}")
        script.reg_write(address, value, label=f"address register {address:#x} rewritten")
    script.reg_read(RX_FRAMES, label="RX_FRAMES")
    script.reg_write(RX_FRAMES, 0, label="RX_FRAMES cleared")
    script.reg_read(0x03C, expect_status=STATUS_BAD, label="read of unassigned 0x03c")
    script.reg_write(0x03C, 1, expect_status=STATUS_BAD, label="write to unassigned 0x03c")
    script.reg_write(DEVICE_ID_REGISTER, 1, expect_status=STATUS_BAD, label="write to ID")
    script.reg_read(0x002, expect_status=STATUS_BAD, label="unaligned read")
    script.reg_read(0x200, expect_status=STATUS_BAD, label="read above 0x1ff")
    seq = script.next_seq()
    script.call(frames.reg_read(seq, IMAGE) + bytes(4), STATUS_BAD, label="REG_READ with a body")
    seq = script.next_seq()
    script.call(frames.header(frames.REG_WRITE, 0, seq, IMAGE), STATUS_BAD,
                label="REG_WRITE without a body")

    # MDIO accesses by the host
    read_id = (1 << 21) | (2 << 16)
    script.reg_write(MDIO_COMMAND, read_id, label="MDIO read of PHY register 2")
    script.reg_write(MDIO_COMMAND, read_id, expect_status=STATUS_REFUSED,
                     label="MDIO command while busy")
    script.poll(MDIO_STATUS, MDIO_BUSY, 0)
    script.reg_read(MDIO_STATUS, value=(0x0022, 0xC000FFFF), label="PHY identifier 1")
    script.reg_read(MDIO_COMMAND, value=read_id, label="MDIO_COMMAND read back")
    script.reg_write(MDIO_COMMAND, MDIO_WRITE | (1 << 21) | (16 << 16) | 0x1234,
                     label="MDIO write of PHY register 16")
    script.poll(MDIO_STATUS, MDIO_BUSY, 0)
    script.reg_write(MDIO_COMMAND, (1 << 21) | (16 << 16), label="MDIO read of PHY register 16")
    script.poll(MDIO_STATUS, MDIO_BUSY, 0)
    script.reg_read(MDIO_STATUS, value=(0x1234, 0xC000FFFF), label="PHY register 16")
    script.reg_write(MDIO_COMMAND, (7 << 21) | (1 << 16), label="MDIO read of absent PHY 7")
    script.poll(MDIO_STATUS, MDIO_BUSY, 0)
    script.reg_read(MDIO_STATUS, value=(MDIO_NO_TURNAROUND | 0xFFFF, 0xC000FFFF),
                    label="absent PHY reads as all ones without turnaround")

    # A vendor speed register, written before the poll is moved to it. The
    # mask accepts register 10 as well, so the link never drops.
    script.reg_write(MDIO_COMMAND, MDIO_WRITE | (1 << 21) | (17 << 16) | 0x0820,
                     label="MDIO write of PHY register 17")
    script.poll(MDIO_STATUS, MDIO_BUSY, 0)
    script.reg_write(MDIO_SPEED, 0x08000800, label="speed mask and match of bit 11")
    script.reg_write(MDIO_CONFIG, (1 << 16) | (17 << 5) | 1, label="speed register 17")
    script.poll(PHY_STATUS, 0xFFFF, 0x0820)
    script.reg_read(MDIO_CONFIG, value=(1 << 16) | (17 << 5) | 1, label="MDIO_CONFIG")
    script.reg_read(STATUS, value=(1, 1), label="link up on the vendor register")
    script.reg_write(MDIO_CONFIG, MDIO_CONFIG_DEFAULT, label="MDIO_CONFIG default")
    script.reg_write(MDIO_SPEED, MDIO_SPEED_DEFAULT, label="MDIO_SPEED default")
    script.poll(PHY_STATUS, 0xFFFF, 0x0800)
    script.reg_read(MDIO_SPEED, value=MDIO_SPEED_DEFAULT, label="MDIO_SPEED")

    # PHY reset by request, answered before the link drops
    script.send(frames.reg_write(script.next_seq(), RESET, RESET_PHY), expect_status=0,
                label="PHY reset request")
    script.delay(20000)
    script.reg_read(DEVICE_ID_REGISTER, value=DEVICE_ID, timeout=4_000_000,
                    label="card answers after the PHY reset")
    script.reg_read(STATUS, value=(STATUS_UP, STATUS_UP | STATUS_PHY_RESET),
                    label="PHY out of reset, link up")

    # Core accesses while the core PLL is unlocked are refused, the write
    # not executed. Neither is repeated by the host, since a repeat could
    # be answered once the lock is back.
    script.event(EV_PLL_UNLOCK, PLL_CORE, p.get("unlock_ns", 200_000))
    script.delay(200)
    seq = script.next_seq()
    script.call(frames.reg_read(seq, CORE_STATUS), STATUS_REFUSED, value=0,
                label="core read, core PLL unlocked", timeout=2_000_000, retry=2_000_000)
    seq = script.next_seq()
    script.call(frames.reg_write(seq, REP_LIMIT, 40), STATUS_REFUSED,
                label="core write, core PLL unlocked", timeout=2_000_000, retry=2_000_000)
    script.poll(REP_LIMIT, 0xFFFFFFFF, 64)

    # reads, then a core reset met by the next access
    load_index(ctx, ctx.index)
    items = make_reads(ctx, mixed_bases(ctx, p["reads"], p["seed"]))
    half = len(items) // 2
    ctx.reads.send(items[:half])
    script.wait_all()
    script.send(frames.reg_write(script.next_seq(), RESET, RESET_CORE), expect_status=0,
                label="core reset request")
    script.reg_read(REP_LIMIT, expect_status=STATUS_REFUSED, value=0,
                    label="core read during the core reset")
    script.reg_read(CORE_STATUS, value=(STATUS_INDEX_VALID, STATUS_INDEX_VALID),
                    label="index kept over the core reset")
    ctx.reads.send(items[half:])
    finish(ctx)


def sc_resets_each(ctx, p):
    """A reset of the core, rx and tx domains alone in mid-traffic, then a global reset."""
    script = ctx.script
    ctx.expected_resets = {"core": 2, "core_global": 1, "ctrl": 1, "rx": (2, 4), "tx": (2, 3)}
    ctx.in_flight = ("core", "rx", "tx")
    ctx.tx_accounting = False
    ctx.allow_duplicates = True
    ctx.allow_bad_fcs = True
    load_index(ctx, ctx.index)
    bases_list = mixed_bases(ctx, 4 * p["reads"], p["seed"])
    answered = 0

    # Each request waits for the first result of half its reads, so that it
    # meets the rest of them in the lanes, their results on the wire and the
    # second half on its way. A batch is admitted only once it is in whole,
    # so a request sent right behind it would find no read in flight.
    requests = ((RESET_CORE, "core"), (RESET_RX, "rx"), (RESET_TX, "tx"))
    for phase, (request, domain) in enumerate(requests):
        items = make_reads(ctx, bases_list[phase::4])
        half = len(items) // 2
        ctx.reads.send(items[:half])
        script.wait_results(answered + 1)
        script.send(frames.reg_write(script.next_seq(), RESET, request), expect_status=0,
                    label=f"{domain} reset request")
        ctx.reads.send(items[half:])
        script.wait_all()
        answered += len(items)

    items = make_reads(ctx, bases_list[3::4])
    ctx.reads.send(items)
    script.wait_results(answered + 1)
    reset_global(ctx)
    resync(ctx)
    script.reg_read(CORE_STATUS, value=(0, STATUS_INDEX_VALID),
                    label="index cleared by the global reset")
    load_index(ctx, ctx.index)
    finish(ctx)


BUILDERS = {
    "flash_update": sc_flash_update,
    "mdio_bridge": sc_mdio_bridge,
    "resets_each": sc_resets_each,
}
