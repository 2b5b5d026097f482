# ============================================================================
# tb_long.mk : twenty-slot rate run and back-to-back 1-PRB run
# ============================================================================

LONG_BUILD := $(BUILD)/long
LONG_GEN   := PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tb/long/gen_long.py
LONG_CHECK := $(PYTHON) tools/check_records.py

LONG_BENCH := tb/top/tb_top_pkg.sv tb/top/demapper_board.sv tb/top/decoder_board.sv \
              tb/top/usb_host.sv tb/top/tb_top.sv tb/long/tb_long.sv
LONG_SUB   := rtl/pkg/uci_pkg.sv $(shell grep -v '^\s*\(#\|$$\)' rtl/subsystem/files.f)
LONG_SHELL := $(shell grep -v '^\s*\(#\|$$\)' rtl/shell/files.f)
LONG_SHELL += $(filter-out $(LONG_SHELL),rtl/shell/usb_bridge.sv)
LONG_ECP5  := $(wildcard tb/ecp5/*.sv)
LONG_WRAP  := $(wildcard rtl/wrappers/fpga/*.sv)

LONG_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                  --timescale 1ns/1ps -j 2 --top-module tb_long

.PHONY: long-build twenty-slot back-to-back long-selftest

RELEASE_TARGETS += long-selftest twenty-slot back-to-back

# ----------------------------------------------------------------------------
# Build, FPGA wrapper view
# ----------------------------------------------------------------------------
$(LONG_BUILD)/fpga/Vtb_long: $(LONG_BENCH) $(LONG_SUB) $(LONG_SHELL) $(LONG_ECP5) $(LONG_WRAP)
	mkdir -p $(LONG_BUILD)/fpga
	$(LONG_VERILATOR) --Mdir $(LONG_BUILD)/fpga $(LONG_ECP5) $(LONG_SUB) $(LONG_WRAP) \
	  $(LONG_SHELL) $(LONG_BENCH) > $(LONG_BUILD)/fpga/build.log 2>&1 \
	  || { tail -40 $(LONG_BUILD)/fpga/build.log; exit 1; }

long-build: $(LONG_BUILD)/fpga/Vtb_long

# One run: the records against the model, then both verdicts from the log.
# The record check runs even when a verdict fails, so a rate miss still
# reports whether the records were exact.
# $(1) case folder, $(2) run name, $(3) plusargs
define long_run
	mkdir -p $(LONG_BUILD)/runs
	start=$$(date +%s); \
	$(LONG_BUILD)/fpga/Vtb_long +case=$(1) +out=$(LONG_BUILD)/runs/$(2).hex $(3) \
	  > $(LONG_BUILD)/runs/$(2).log 2>&1; \
	echo "wall time $$(( $$(date +%s) - start )) s" | tee $(LONG_BUILD)/runs/$(2).wall
	grep -E "^(ERROR|NOTE)" $(LONG_BUILD)/runs/$(2).log | head -60
	sed -n '/^Link figures/,/worst net latency/p' $(LONG_BUILD)/runs/$(2).log
	sed -n '/^Ingress per slot/,/^  idle, nothing queued/p' $(LONG_BUILD)/runs/$(2).log
	grep -h "walltime" $(LONG_BUILD)/runs/$(2).log
	$(LONG_CHECK) $(1)/records.hex $(LONG_BUILD)/runs/$(2).hex > $(LONG_BUILD)/runs/$(2).check; \
	  records=$$?; tail -20 $(LONG_BUILD)/runs/$(2).check; \
	  grep -q "^PASS tb_top" $(LONG_BUILD)/runs/$(2).log && \
	  grep -q "^PASS tb_long" $(LONG_BUILD)/runs/$(2).log && test $$records -eq 0
endef

# ----------------------------------------------------------------------------
# Twenty slots of 20 to 100 PRBs at the link rate, decoder credits prompt
# ----------------------------------------------------------------------------
LONG_TWENTY := $(LONG_BUILD)/cases/twenty

twenty-slot: long-build
	$(LONG_GEN) --preset twenty --seed 41 --uci-share 0.1 --out $(LONG_TWENTY)
	$(call long_run,$(LONG_TWENTY),twenty,+seed=21 +long_mode=rate +batches=2 +timeout_us=20000)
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
	$(call long_run,$(LONG_SMALL),small_clean,+seed=21 +long_mode=rate)
	$(call long_must_fail,bad_rate,$(LONG_SMALL),+seed=21 +long_mode=rate +rate_min=700,below the bound)
	$(call long_must_fail,held_in_rate,$(LONG_SMALL),+seed=21 +long_mode=rate +hold_first_us=200,held back [0-9]* beats in slots inside)
	$(call long_must_fail,never_held,$(LONG_SMALL),+seed=21 +long_mode=held +hold_timeout_us=100,never held back)
	rm -rf $(LONG_SMALL)_bad && cp -r $(LONG_SMALL) $(LONG_SMALL)_bad
	sed -i '$$s/$$/ 0/' $(LONG_SMALL)_bad/envelope.txt
	$(call long_must_fail,bad_envelope,$(LONG_SMALL)_bad,+seed=21 +long_mode=rate,cannot parse)
	@echo "long-selftest: PASS, every planted fault caught"
