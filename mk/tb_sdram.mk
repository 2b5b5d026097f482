# ============================================================================
# tb_sdram.mk : SDRAM model self-test and SDRAM controller bench
# ============================================================================

SDRAM_BUILD     = $(BUILD)/sdram
SDRAM_MODEL     = tb/sdram/sdram_model_pkg.sv tb/sdram/sdram_model.sv
SDRAM_WAIVERS   = -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-UNUSEDSIGNAL -Wno-ZERODLY -Wno-DECLFILENAME
SDRAM_VERILATOR = verilator --binary --timing -j 3 -MAKEFLAGS OPT_FAST=-O1 -Wall $(SDRAM_WAIVERS) \
                  --x-assign unique --x-initial unique --timescale 1ns/1ps
SDRAM_TIMEOUT  ?= 300

.PHONY: sdram-model-lint sdram-model-selftest

# ----------------------------------------------------------------------------
# Model self-test
# ----------------------------------------------------------------------------
sdram-model-lint:
	verilator --lint-only -Wall --timing $(SDRAM_WAIVERS) $(SDRAM_MODEL) --top-module sdram_model

$(SDRAM_BUILD)/model.vvp: $(SDRAM_MODEL) tb/sdram/tb_sdram_model.sv
	@mkdir -p $(SDRAM_BUILD)
	iverilog -g2012 -o $@ -s tb_sdram_model $^

$(SDRAM_BUILD)/model_obj/Vtb_sdram_model: $(SDRAM_MODEL) tb/sdram/tb_sdram_model.sv
	@mkdir -p $(SDRAM_BUILD)
	$(SDRAM_VERILATOR) --Mdir $(SDRAM_BUILD)/model_obj --top-module tb_sdram_model $^ \
	  > $(SDRAM_BUILD)/model_build.log 2>&1 || { tail -30 $(SDRAM_BUILD)/model_build.log; exit 1; }

# Each simulator runs every sequence once with all checks and once with the
# tRCD check switched off in the model, which the self-test must report.
sdram-model-selftest: sdram-model-lint $(SDRAM_BUILD)/model.vvp $(SDRAM_BUILD)/model_obj/Vtb_sdram_model
	@set -o pipefail; status=0; \
	for simulator in icarus verilator; do \
	  if [ $$simulator = icarus ]; then run="vvp -n $(SDRAM_BUILD)/model.vvp"; \
	  else run="$(SDRAM_BUILD)/model_obj/Vtb_sdram_model"; fi; \
	  log=$(SDRAM_BUILD)/model_$$simulator.log; \
	  timeout $(SDRAM_TIMEOUT) $$run > $$log 2>&1; \
	  grep -E '^(ok|FAIL|SKIP|PASS)' $$log | sed "s/^/$$simulator: /"; \
	  grep -q '^PASS tb_sdram_model' $$log || { echo "$$simulator: self-test failed"; status=1; }; \
	  log=$(SDRAM_BUILD)/model_$$simulator.blind.log; \
	  timeout $(SDRAM_TIMEOUT) $$run +sdram_model_ignore=tRCD > $$log 2>&1; \
	  if grep -q '^FAIL write before tRCD ' $$log && grep -q '^FAIL tb_sdram_model' $$log; then \
	    echo "$$simulator: model without its tRCD check is rejected"; \
	  else echo "$$simulator: model without its tRCD check was not rejected"; status=1; fi; \
	done; \
	test $$status -eq 0 && echo "sdram-model-selftest: PASS" || { echo "sdram-model-selftest: FAIL"; exit 1; }
