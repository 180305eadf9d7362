# ============================================================================
# scenarios_boot.py : update image boot log at the pins
# ============================================================================
from scenarios import (BOOT_BUSY, BOOT_MASK, BOOT_STATUS, KEY_RETRY, LOG_BASE,
                       image_expectation, reset_global)
from scenarios_coverage import (BOOT_CONFIRMED, BOOT_CONTROL, FLASH_READ, FLASH_READ_ID,
                                STATUS_REFUSED, flash, global_resets)


def sc_boot_log(ctx, p):
    """Power-on log handling of the update image, confirmed once after its first reply."""
    script = ctx.script
    want = image_expectation(ctx, p)
    status = int(want["boot_status"], 0)
    global_resets(ctx, 1)

    # confirmation after the first reply
    script.poll(BOOT_STATUS, BOOT_BUSY | BOOT_CONFIRMED, BOOT_CONFIRMED)
    script.reg_read(BOOT_STATUS, value=(status, BOOT_MASK), label="BOOT_STATUS confirmed")
    flash(ctx, FLASH_READ, LOG_BASE, 3, label="log after the confirmation")
    flash(ctx, FLASH_READ, 0x000000, 4, label="golden region")
    flash(ctx, FLASH_READ_ID, 0, 1, label="READ_ID")
    script.reg_write(BOOT_CONTROL, KEY_RETRY, expect_status=STATUS_REFUSED,
                     label="RETRY in the update image")

    # a confirmed log costs no write at the next power-up
    reset_global(ctx)
    script.poll(BOOT_STATUS, BOOT_BUSY, 0)
    script.reg_read(BOOT_STATUS, value=(status, BOOT_MASK),
                    label="BOOT_STATUS after the global reset")
    flash(ctx, FLASH_READ, LOG_BASE, 3, label="log after the global reset")


BUILDERS = {
    "boot_log": sc_boot_log,
}
