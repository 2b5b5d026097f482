# ============================================================================
# link_clocks.py : OOC clock targets, a third above each clock
# ============================================================================

targets = {
    "clk":       66.7,
    "rx_sclk":   200.0,
    "rx_eclk":   400.0,
    "tx_sclk":   200.0,
    "tx_eclk":   400.0,
    "tx_eclk90": 400.0,
}

for net, mhz in targets.items():
    if net in ctx.nets:
        ctx.addClock(net, mhz)
