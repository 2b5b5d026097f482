# ============================================================================
# trace.mk : trace capture bench, quota check and out-of-context timing
# ============================================================================

TRACE_BUILD     = $(BUILD)/trace
TRACE_OOC       = $(TRACE_BUILD)/ooc
TRACE_OOC_SEEDS ?= 1 2 3
TRACE_OOC_LIMIT ?= 1200

# ----------------------------------------------------------------------------
# Out-of-context timing
# ----------------------------------------------------------------------------
# The static placer usually finishes this unit in a few minutes, but one
# run went 27 minutes without converging (RAM overlap stayed at 44.4%). Each
# seed is therefore stopped after TRACE_OOC_LIMIT seconds, and a stopped
# seed fails because its log has no finish line.
.PHONY: trace-ooc
trace-ooc:
	@mkdir -p $(TRACE_OOC)
	TRACE_OOC=$(TRACE_OOC) yosys -c flow/ooc/trace/trace_synth.tcl > $(TRACE_OOC)/synth.log 2>&1 \
	  || { tail -20 $(TRACE_OOC)/synth.log; exit 1; }
	@rm -f $(TRACE_OOC)/pnr*.log
	@for seed in $(TRACE_OOC_SEEDS); do echo $$seed; done | \
	  xargs -P 2 -I {} timeout $(TRACE_OOC_LIMIT) nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --pre-pack flow/ooc/trace/trace_clocks.py --seed {} \
	    --json $(TRACE_OOC)/trace_capture.json --report $(TRACE_OOC)/report{}.json \
	    --log $(TRACE_OOC)/pnr{}.log > /dev/null 2>&1 || true
	@bash flow/ooc/trace/trace_timing.sh $(TRACE_OOC) $(TRACE_OOC_SEEDS)

# ----------------------------------------------------------------------------
# Quota divider and unit bench
# ----------------------------------------------------------------------------
# Each check also runs once on a wrong input, which must fail: the divider
# without its remainder step, and the bench with its model's quota one LLR
# too high.
TRACE_SOURCES   = rtl/shell/trace_capture.sv tb/smoke/trace/tb_trace_capture.sv
TRACE_FILL_ARGS = +seed=9 +heavy=1 +slots=900 +stall=25000

.PHONY: trace-quota trace-smoke trace-fill

trace-quota:
	$(PYTHON) tb/smoke/trace/quota_check.py
	! $(PYTHON) tb/smoke/trace/quota_check.py --broken > /dev/null
	@echo "trace-quota: PASS, broken divider caught"

$(TRACE_BUILD)/obj/Vtb_trace_capture: $(TRACE_SOURCES)
	@mkdir -p $(TRACE_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module tb_trace_capture -Mdir $(TRACE_BUILD)/obj $(TRACE_SOURCES) \
	  > $(TRACE_BUILD)/build.log 2>&1 || { tail -40 $(TRACE_BUILD)/build.log; exit 1; }

# The dense runs fill all 16 lanes with UCI, half of their slots with
# HARQ-ACK on reserved REs over CSI part 2 (32 field input LLRs a cycle),
# and start slots at least 32 cycles apart, as the planner does. Their input
# FIFO never fills, so any lost entry fails them.
trace-smoke: $(TRACE_BUILD)/obj/Vtb_trace_capture
	@set -e; run() { \
	  name=$$1; shift; \
	  $(TRACE_BUILD)/obj/Vtb_trace_capture "$$@" > $(TRACE_BUILD)/$$name.log; \
	  grep -q '^PASS' $(TRACE_BUILD)/$$name.log || { grep -E 'ERROR|FAIL' $(TRACE_BUILD)/$$name.log | head; exit 1; }; \
	  echo "trace-smoke $$name: $$(grep '^entries' $(TRACE_BUILD)/$$name.log)"; \
	}; \
	for seed in 1 2 3 4; do run plain$$seed +seed=$$seed; done; \
	run slow +seed=5 +read=3 +heavy=1 +slots=200; \
	run outage +seed=6 +outage=300 +outage_len=3000 +slots=100; \
	run fill $(TRACE_FILL_ARGS); \
	run dense_long +seed=7 +dense=448 +slots=300 +read=25; \
	run dense_short +seed=8 +dense=40 +slots=600 +read=25; \
	if $(TRACE_BUILD)/obj/Vtb_trace_capture +seed=1 +quota_skew=1 > $(TRACE_BUILD)/skew.log; \
	  then :; fi; \
	grep -q '^FAIL' $(TRACE_BUILD)/skew.log || { echo "trace-smoke: skewed quota not caught"; exit 1; }; \
	echo "trace-smoke: PASS, skewed quota caught"

# Dense inputs with the reader stopped for the first 25,000 core cycles, so
# the input FIFO fills and its space flag decides. trace-smoke runs it too.
trace-fill: $(TRACE_BUILD)/obj/Vtb_trace_capture
	$(TRACE_BUILD)/obj/Vtb_trace_capture $(TRACE_FILL_ARGS) > $(TRACE_BUILD)/fill.log
	@grep -E '^(ERROR|input|entries)' $(TRACE_BUILD)/fill.log
	grep -q '^PASS' $(TRACE_BUILD)/fill.log
	@echo "trace-fill: PASS"
