# ============================================================================
# hb_clocks.py : clock targets a third above the design clocks
# ============================================================================

import os

TARGETS = {
    "registers": {"clk": 66.7},
    "bridge":    {"clk_bridge": 133.3, "clk_core": 66.7},
    "writer":    {"clk_sdram": 166.7, "clk_core": 66.7},
}

for net, mhz in TARGETS[os.environ["HB_UNIT"]].items():
    ctx.addClock(net, mhz)
