# ============================================================================
# tb_long.mk : twenty-slot rate run and back-to-back 1-PRB run
# ============================================================================

LONG_BUILD := $(BUILD)/long
LONG_GEN   := PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tb/long/gen_long.py
LONG_CHECK := $(PYTHON) tools/check_records.py

LONG_SDRAM := tb/sdram/sdram_model_pkg.sv tb/sdram/sdram_model.sv
LONG_BENCH := tb/top/tb_top_pkg.sv tb/top/demapper_board.sv tb/top/decoder_board.sv \
              tb/top/usb_host.sv $(LONG_SDRAM) tb/top/tb_top.sv tb/long/tb_long.sv \
              tb/top/port_reset_checks.sv
LONG_SUB   := rtl/pkg/uci_pkg.sv $(shell grep -v '^\s*\(#\|$$\)' rtl/subsystem/files.f)
LONG_SHELL := $(shell grep -v '^\s*\(#\|$$\)' rtl/shell/files.f)
LONG_SHELL += $(filter-out $(LONG_SHELL),rtl/shell/usb_bridge.sv)
LONG_ECP5  := $(wildcard tb/ecp5/*.sv)
LONG_WRAP  := $(wildcard rtl/wrappers/fpga/*.sv)

LONG_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                  --timescale 1ns/1ps -j 2 --top-module tb_long -Itb/top

.PHONY: long-build twenty-slot back-to-back long-selftest

RELEASE_TARGETS += long-selftest twenty-slot back-to-back

# ----------------------------------------------------------------------------
# Build, FPGA wrapper view
# ----------------------------------------------------------------------------
$(LONG_BUILD)/fpga/Vtb_long: $(LONG_BENCH) $(wildcard tb/top/*.svh) $(LONG_SUB) $(LONG_SHELL) $(LONG_ECP5) $(LONG_WRAP)
	mkdir -p $(LONG_BUILD)/fpga
	$(LONG_VERILATOR) --Mdir $(LONG_BUILD)/fpga $(LONG_ECP5) $(LONG_SUB) $(LONG_WRAP) \
	  $(LONG_SHELL) $(LONG_BENCH) > $(LONG_BUILD)/fpga/build.log 2>&1 \
	  || { tail -40 $(LONG_BUILD)/fpga/build.log; exit 1; }

long-build: $(LONG_BUILD)/fpga/Vtb_long

# One run: the records against the model, then both verdicts from the log.
# The record check runs even when a verdict fails, so a rate miss still
# reports whether the records were exact. A fourth argument is one more
# check whose status counts.
# $(1) case folder, $(2) run name, $(3) plusargs, $(4) extra check
define long_run
	mkdir -p $(LONG_BUILD)/runs
	start=$$(date +%s); \
	$(LONG_BUILD)/fpga/Vtb_long +case=$(1) +out=$(LONG_BUILD)/runs/$(2).hex $(3) \
	  > $(LONG_BUILD)/runs/$(2).log 2>&1; \
	echo "wall time $$(( $$(date +%s) - start )) s" | tee $(LONG_BUILD)/runs/$(2).wall
	grep -E "^(ERROR|NOTE)" $(LONG_BUILD)/runs/$(2).log | head -60
	sed -n '/^Link figures/,/worst net latency/p' $(LONG_BUILD)/runs/$(2).log
	sed -n '/^Ingress per slot/,/^  idle, nothing queued/p' $(LONG_BUILD)/runs/$(2).log
	sed -n '/^Trace capture/,/^  TRACE_DROPPED/p' $(LONG_BUILD)/runs/$(2).log
	grep -h "walltime" $(LONG_BUILD)/runs/$(2).log
	$(LONG_CHECK) $(1)/records.hex $(LONG_BUILD)/runs/$(2).hex > $(LONG_BUILD)/runs/$(2).check; \
	  records=$$?; tail -20 $(LONG_BUILD)/runs/$(2).check; extra=0; \
	  $(if $(4),$(4) || extra=1;) \
	  grep -q "^PASS tb_top" $(LONG_BUILD)/runs/$(2).log && \
	  grep -q "^PASS tb_long" $(LONG_BUILD)/runs/$(2).log && test $$records -eq 0 && test $$extra -eq 0
endef

# Trace dump of a run against the model's trace of its case. Field records
# of one type leave in the order their slots finish, which in a long run is
# not slot order, so the output streams are compared slot by slot.
# $(1) case folder, $(2) run name
long_trace_check = $(PYTHON) tools/check_trace.py $(1) $(LONG_BUILD)/runs/$(2).dump \
  --dropped $(LONG_BUILD)/runs/$(2).dump.dropped > $(LONG_BUILD)/runs/$(2).trace; \
  status=$$?; tail -12 $(LONG_BUILD)/runs/$(2).trace; test $$status -eq 0

# The ring is dumped from the part model's storage and checked against the
# model, so tb_top's own read-back over the bridge is skipped.
LONG_TRACE = +trace_smoke +trace_no_readback +trace_dump=$(LONG_BUILD)/runs/$(1).dump

# ----------------------------------------------------------------------------
# Twenty slots at the size of the product, trace capture on
# ----------------------------------------------------------------------------
# Five slots of 273 PRBs, 256QAM and four layers, the 20-PRB pi/2-BPSK and
# QPSK slots and five slots of the largest polar expansion, every slot with
# UCI at the stated share. Decoder credits are prompt.
LONG_TWENTY := $(LONG_BUILD)/cases/twenty

twenty-slot: long-build
	$(LONG_GEN) --preset fullsize --seed 41 --out $(LONG_TWENTY)
	$(call long_run,$(LONG_TWENTY),twenty,+seed=21 +long_mode=rate +batches=2 \
	  $(call LONG_TRACE,twenty) +timeout_us=30000,$(call long_trace_check,$(LONG_TWENTY),twenty))
	@echo "twenty-slot: PASS"

# ----------------------------------------------------------------------------
# 32 back-to-back 1-PRB slots, sender held back by credits
# ----------------------------------------------------------------------------
LONG_B2B := $(LONG_BUILD)/cases/back_to_back

back-to-back: long-build
	$(LONG_GEN) --preset back_to_back --seed 43 --out $(LONG_B2B)
	$(call long_run,$(LONG_B2B),back_to_back,+seed=23 +long_mode=held +batches=2 +timeout_us=20000)
	@echo "back-to-back: PASS"

# ----------------------------------------------------------------------------
# Self-test: each check of tb_long fails once on a bad input
# ----------------------------------------------------------------------------
LONG_SMALL := $(LONG_BUILD)/cases/small

# $(1) run name, $(2) case folder, $(3) plusargs, $(4) line the log must hold
define long_must_fail
	$(LONG_BUILD)/fpga/Vtb_long +case=$(2) +out=$(LONG_BUILD)/runs/$(1).hex $(3) \
	  > $(LONG_BUILD)/runs/$(1).log 2>&1 || true
	! grep -q "^PASS tb_long" $(LONG_BUILD)/runs/$(1).log
	grep -q "$(4)" $(LONG_BUILD)/runs/$(1).log
	@echo "long-selftest: $(1) caught"
endef

long-selftest: long-build
	mkdir -p $(LONG_BUILD)/runs
	$(LONG_GEN) --preset twenty --slots 4 --seed 41 --uci-share 0.1 --out $(LONG_SMALL)
	$(call long_run,$(LONG_SMALL),small_clean,+seed=21 +long_mode=rate $(call LONG_TRACE,small_clean),$(call long_trace_check,$(LONG_SMALL),small_clean))
	awk 'NR == 3 { $$2 = ($$2 == "00000000") ? "00000001" : "00000000" } 1' \
	  $(LONG_BUILD)/runs/small_clean.dump > $(LONG_BUILD)/runs/bad_dump.dump
	cp $(LONG_BUILD)/runs/small_clean.dump.dropped $(LONG_BUILD)/runs/bad_dump.dump.dropped
	! { $(call long_trace_check,$(LONG_SMALL),bad_dump); }
	grep -q "DIFFER\|not 0\|no entry A\|crosses" $(LONG_BUILD)/runs/bad_dump.trace
	@echo "long-selftest: bad_dump caught"
	cp $(LONG_BUILD)/runs/small_clean.dump $(LONG_BUILD)/runs/bad_dropped.dump
	sed 's/^1 00000000$$/1 00000010/' $(LONG_BUILD)/runs/small_clean.dump.dropped \
	  > $(LONG_BUILD)/runs/bad_dropped.dump.dropped
	! { $(call long_trace_check,$(LONG_SMALL),bad_dropped); }
	grep -q "TRACE_DROPPED\[1\]" $(LONG_BUILD)/runs/bad_dropped.trace
	@echo "long-selftest: bad_dropped caught"
	$(call long_must_fail,bad_rate,$(LONG_SMALL),+seed=21 +long_mode=rate +rate_min=700,below the bound)
	$(call long_must_fail,held_in_rate,$(LONG_SMALL),+seed=21 +long_mode=rate +hold_first_us=200,held back [0-9]* beats in slots inside)
	$(call long_must_fail,never_held,$(LONG_SMALL),+seed=21 +long_mode=held +hold_timeout_us=100,never held back)
	rm -rf $(LONG_SMALL)_bad && cp -r $(LONG_SMALL) $(LONG_SMALL)_bad
	sed -i '$$s/$$/ 0/' $(LONG_SMALL)_bad/envelope.txt
	$(call long_must_fail,bad_envelope,$(LONG_SMALL)_bad,+seed=21 +long_mode=rate,cannot parse)
	@echo "long-selftest: PASS, every planted fault caught"
