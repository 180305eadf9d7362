# ============================================================================
# post_route.py : routed delays for the interface budgets
# ============================================================================
# Prints the route delay of every PLL reference input, which the RGMII
# receive budget needs for RXC, and the worst routed delay from the capture
# registers into the core clock domain, which the SRAM budget bounds.

worst_capture = 0.0
for name, net in ctx.nets:
    driver = net.driver.cell
    for user in net.users:
        if user.cell is None:
            continue
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        if user.cell.type == "EHXPLLL" and user.port == "CLKI":
            print("post_route: PLL %s CLKI from %s route %.3f ns" % (user.cell.name, name, delay))
        if driver is not None and driver.type == "IOLOGIC" and ".bank.io." in driver.name:
            worst_capture = max(worst_capture, delay)

print("post_route: worst capture-cell to fabric route %.3f ns" % worst_capture)
