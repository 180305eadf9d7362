# ============================================================================
# ooc_clocks.py : nextpnr clock targets for the control unit
# ============================================================================
targets = {"clk_ctrl": 67.0, "clk_core": 89.0, "clk_rx": 167.0, "clk_tx": 167.0,
           "rxc_raw": 167.0}
for name, mhz in targets.items():
    if name in ctx.nets:
        ctx.addClock(name, mhz)
