# ============================================================================
# sdram_clocks.py : OOC clock targets, a third above each clock
# ============================================================================

import os

targets = {
    "sdram_ctrl":     {"clk_sdram": 166.7, "clk_sdram_ext": 166.7},
    "trigger_buffer": {"clk_core": 66.7},
}

for net, mhz in targets[os.environ["SDRAM_UNIT"]].items():
    ctx.addClock(net, mhz)
