# ============================================================================
# long_trace.mk : trace capture into the full SDRAM ring at rate
# ============================================================================

LONG_TRACE_BUILD := $(BUILD)/long_trace
LONG_TRACE_CASE  := $(LONG_TRACE_BUILD)/case
LONG_TRACE_RTL   := rtl/shell/link_sync.sv rtl/shell/link_reset_sync.sv rtl/shell/link_pulse_sync.sv \
                    rtl/shell/link_handshake.sv rtl/shell/trace_capture.sv rtl/shell/trace_writer.sv \
                    rtl/shell/sdram_timer.sv rtl/shell/sdram_dq_pin.sv rtl/shell/sdram_ctrl.sv \
                    tb/ecp5/ODDRX1F.sv tb/ecp5/BB.sv
LONG_TRACE_TB    := tb/sdram/sdram_model_pkg.sv tb/sdram/sdram_model.sv tb/long_trace/tb_long_trace.sv
LONG_TRACE_SIM   := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
                    --timescale 1ns/1ps -MAKEFLAGS OPT_FAST=-O2 --top-module tb_long_trace

.PHONY: long-trace long-trace-short

# ----------------------------------------------------------------------------
# Case and replay
# ----------------------------------------------------------------------------
$(LONG_TRACE_CASE)/replay.hex: model/gen_vectors.py model/ucimodel/trace.py tb/long_trace/gen_replay.py
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_vectors.py --seed 71 --slots 16 --uci-share 0.1 \
	  --trace on --out $(LONG_TRACE_CASE) > /dev/null
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tb/long_trace/gen_replay.py $(LONG_TRACE_CASE) $@

# ----------------------------------------------------------------------------
# Builds, full ring and small ring
# ----------------------------------------------------------------------------
# $(1) build name, $(2) ring words
define long_trace_build
$(LONG_TRACE_BUILD)/$(1)/Vtb_long_trace: $(LONG_TRACE_RTL) $(LONG_TRACE_TB)
	@mkdir -p $(LONG_TRACE_BUILD)/$(1)
	$(LONG_TRACE_SIM) -GRING_WORDS=$(2) --Mdir $(LONG_TRACE_BUILD)/$(1) $(LONG_TRACE_RTL) $(LONG_TRACE_TB) \
	  > $(LONG_TRACE_BUILD)/$(1)/build.log 2>&1 || { tail -30 $(LONG_TRACE_BUILD)/$(1)/build.log; exit 1; }
endef

$(eval $(call long_trace_build,full,16777216))
$(eval $(call long_trace_build,short,131072))

# One run and its check. $(1) build, $(2) run name, $(3) plusargs
define long_trace_run
	@mkdir -p $(LONG_TRACE_BUILD)/runs
	@start=$$(date +%s); \
	$(LONG_TRACE_BUILD)/$(1)/Vtb_long_trace +replay=$(LONG_TRACE_CASE)/replay.hex \
	  +dump=$(LONG_TRACE_BUILD)/runs/$(2).dump +info=$(LONG_TRACE_BUILD)/runs/$(2).info $(3) \
	  > $(LONG_TRACE_BUILD)/runs/$(2).log 2>&1; \
	echo "$(2): simulation wall time $$(( $$(date +%s) - start )) s"; \
	grep -E "^(long trace|sdram_model|ERROR)" $(LONG_TRACE_BUILD)/runs/$(2).log | head -40; \
	start=$$(date +%s); \
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tb/long_trace/check_long_trace.py $(LONG_TRACE_CASE) \
	  $(LONG_TRACE_BUILD)/runs/$(2).dump $(LONG_TRACE_BUILD)/runs/$(2).info \
	  > $(LONG_TRACE_BUILD)/runs/$(2).check 2>&1; checked=$$?; \
	cat $(LONG_TRACE_BUILD)/runs/$(2).check; \
	echo "$(2): check wall time $$(( $$(date +%s) - start )) s"; \
	grep -q "^PASS tb_long_trace" $(LONG_TRACE_BUILD)/runs/$(2).log && test $$checked -eq 0
endef

# ----------------------------------------------------------------------------
# Full ring of 16 M words, filled 1.1 times, outside CI
# ----------------------------------------------------------------------------
# Entries leave in bursts of LONG_TRACE_BURST, one per core cycle.
LONG_TRACE_BURST ?= 16

long-trace: $(LONG_TRACE_BUILD)/full/Vtb_long_trace $(LONG_TRACE_CASE)/replay.hex
	$(call long_trace_run,full,full_burst$(LONG_TRACE_BURST),+fill=1.1 +live_reads=8 +burst=$(LONG_TRACE_BURST))
	@echo "long-trace: PASS"

# ----------------------------------------------------------------------------
# Ring of 128 K words, filled 1.5 times
# ----------------------------------------------------------------------------
# Planted faults: a live read compared against a wrong word must fail the
# bench, and a dump with one bit flipped in an entry must fail the check.
long-trace-short: $(LONG_TRACE_BUILD)/short/Vtb_long_trace $(LONG_TRACE_CASE)/replay.hex
	$(call long_trace_run,short,short,+fill=1.5 +live_reads=8)
	$(LONG_TRACE_BUILD)/short/Vtb_long_trace +replay=$(LONG_TRACE_CASE)/replay.hex +fill=1.5 \
	  +dump=$(LONG_TRACE_BUILD)/runs/short_live.dump +info=$(LONG_TRACE_BUILD)/runs/short_live.info \
	  +corrupt_live=100 > $(LONG_TRACE_BUILD)/runs/short_live.log 2>&1 || true
	grep -q "^FAIL tb_long_trace" $(LONG_TRACE_BUILD)/runs/short_live.log
	grep -q "^ERROR .* memory read of .* the part holds" $(LONG_TRACE_BUILD)/runs/short_live.log
	$(PYTHON) -c "import sys; lines = open(sys.argv[1]).readlines(); \
	  address, word = lines[70000].split(); lines[70000] = f'{address} {int(word, 16) ^ 256:08x}\n'; \
	  open(sys.argv[2], 'w').writelines(lines)" \
	  $(LONG_TRACE_BUILD)/runs/short.dump $(LONG_TRACE_BUILD)/runs/short_flip.dump
	! cmp -s $(LONG_TRACE_BUILD)/runs/short.dump $(LONG_TRACE_BUILD)/runs/short_flip.dump
	! PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tb/long_trace/check_long_trace.py $(LONG_TRACE_CASE) \
	  $(LONG_TRACE_BUILD)/runs/short_flip.dump $(LONG_TRACE_BUILD)/runs/short.info \
	  > $(LONG_TRACE_BUILD)/runs/short_flip.check 2>&1
	grep -q "^FAIL check_long_trace" $(LONG_TRACE_BUILD)/runs/short_flip.check
	@grep -m2 "check_long_trace: " $(LONG_TRACE_BUILD)/runs/short_flip.check
	@echo "long-trace-short: PASS, and the wrong live word and the flipped dump bit are caught"
