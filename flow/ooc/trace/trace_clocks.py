# ============================================================================
# trace_clocks.py : clock targets a third above the design clocks
# ============================================================================

ctx.addClock("clk_core", 66.7)
ctx.addClock("clk_sdram", 166.7)
